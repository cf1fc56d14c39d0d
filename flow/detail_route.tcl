source [file dirname [info script]]/common.tcl

set clock_tree_built 1
open_stage 7_groute

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/8_droute.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1

# ROUTED REPAIR
# Repair runs with scan_en free, as in the other stages, and once more in the func mode. The timer weighs the
# cells' conditional arcs only under case analysis, and with none set it timed the full adders' carry up to
# 10 ps a stage faster than in the func mode.
unset_dont_use [get_lib_cells $hold_cells]
run_hook detail_route
set_case_analysis 0 [get_ports scan_en]
run_hook detail_route
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells $hold_cells]

# REPORTS
annotate_extracted 8_droute
report_stage 8_droute

save_stage 8_droute
