source [file dirname [info script]]/common.tcl

set clock_tree_built 1
open_stage 7_groute

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/8_droute.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1

# ROUTED REPAIR
run_hook detail_route

# REPORTS
annotate_extracted 8_droute
report_stage 8_droute

save_stage 8_droute
