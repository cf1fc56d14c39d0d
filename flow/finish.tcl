source [file dirname [info script]]/common.tcl

set clock_tree_built 1
open_stage 8_droute

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# FINAL TIMING
check_antennas -report_file $build_dir/reports/9_final.antenna.txt
annotate_extracted 9_final
report_stage 9_final
write_verilog $build_dir/9_final.v
save_stage 9_final
