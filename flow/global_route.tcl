source [file dirname [info script]]/common.tcl

set clock_tree_built 1
open_stage 6_cts

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/7_groute.congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_groute.congestion_final.rpt

estimate_parasitics -global_routing
report_stage 7_groute
save_stage 7_groute
