source [file dirname [info script]]/common.tcl

open_stage 4_scan

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Buffered after stitching, so that the scan ports, which only now reach their chains, get theirs too.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
# The fanout limit of the flow, not of sign-off, also turns the scan enable into a buffer tree.
set_max_fanout $max_fanout [current_design]
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
report_stage 5_place
save_stage 5_place

# CONGESTION
global_route -congestion_report_file $build_dir/reports/5_place.congestion.rpt -allow_congestion
