source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog [file dirname [info script]]/layout_skewed.v
link_design cpr

# FLOORPLAN
initialize_floorplan -die_area {0 0 40 20} -core_area {2.16 2.16 37.8 17.82} -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# PLACEMENT
# The cells stand in one row, 2 um apart, in netlist order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {3 * $dbu}]
foreach inst [$block getInsts] {
  $inst setLocation $x [expr {round(2.16 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr x [expr {2 * $dbu}]
}
write_def $::env(LAYOUT_DEF)
