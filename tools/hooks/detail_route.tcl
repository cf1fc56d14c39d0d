# ROUTED REPAIR
# Setup, hold and limits are repaired on extracted wires, with only the touched nets routed again.
repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -setup_margin $::routed_setup_margin -hold_margin $::hold_margin

# MARKERS
finish_route
