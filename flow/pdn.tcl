source [file dirname [info script]]/common.tcl

open_stage 2_floorplan

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
  set options [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
  if {[dict exists $strap count]} {
    lappend options -number_of_straps [dict get $strap count]
  }
  add_pdn_stripe -grid $grid -layer $layer {*}$options
}

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps for the cells, and M7 to M9 carrying the supply down from
# the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} $core_straps {
  add_straps core $layer $strap
}

# SOUTH STRIP
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strip_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] / double($dbu) + $macro_halo)}]
  }
}
set strip_pairs [expr {int(floor(($strip_top - $core_bottom - [dict get $south_strip_m6 offset]) \
  / [dict get $south_strip_m6 pitch])) + 1}]
add_straps core M6 [dict replace $south_strip_m6 count $strip_pairs]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# A register file draws about four times the logic's current density through its M4 stripes, so each
# gets close M5 straps over those stripes, M6 straps across and M7 straps up to the M8 straps.
define_pdn_grid -name macros -macro -cells [lmap master $macro_masters { string cat ^ $master $ }] \
  -voltage_domains CORE -halo $macro_strap_halo -grid_over_boundary
foreach {layer strap} $macro_straps {
  add_straps macros $layer $strap
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.txt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
