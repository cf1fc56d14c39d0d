source [file dirname [info script]]/common.tcl

# NETLIST
read_libraries
read_verilog $::env(NETLIST)
link_design $design
set_wires
read_constraints
run_hook open

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE SIZE
# The outline is fixed in the settings. The starting utilization of this netlist in it is printed, and a
# netlist that no longer fits it stops the stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "FLOORPLAN cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  core [format %.3f $core_width] x [format %.3f $core_height] um, starting utilization\
  [format %.1f [expr {100 * $start_utilization}]]%"
if {$start_utilization > $max_start_utilization} {
  error "the netlist fills [format %.1f [expr {100 * $start_utilization}]]% of the fixed core,\
    above [expr {100 * $max_start_utilization}]%"
}
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# MACROS
# Each line is three register files side by side on the south edge, flush with the core so that no short
# row is left under them. The pin edge carries a routing channel, the other edges a halo.
set m5_grid [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
set m5_origin [expr {[lindex $m5_grid 0] / double($dbu)}]
set m5_step [expr {([lindex $m5_grid 1] - [lindex $m5_grid 0]) / double($dbu)}]
set macro_pin_width 0.024
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
foreach {line plan} $macro_lines {
  set macros [lmap pair [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string first $line [$inst getName]] < 0} continue
    list [$inst getName] $inst
  }]] { lindex $pair 1 }]
  if {[llength $macros] != 3} {
    error "expected three macros in $line, found [llength $macros]"
  }
  set orient [dict get $plan orient]
  set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
  set pitch [expr {$macro_width + $macro_channel + $macro_halo}]
  set group_width [expr {3 * $pitch}]
  set left [expr {$core_left + [dict get $plan centre] * $core_width - $group_width / 2}]

  # A row piece under 14 um beside the group gets no tap, so such a gap is closed instead.
  if {$left - $core_left < 15.0} {
    set left $core_left
  }
  if {$core_right - ($left + $group_width) < 15.0} {
    set left [expr {$core_right - $group_width}]
  }
  set left [expr {round($left / $site_width) * $site_width}]

  foreach inst $macros {
    if {$orient eq "R0"} {
      set x [expr {$left + $macro_channel}]
      set pin_x $x
    } else {
      set x [expr {$left + $macro_halo}]
      set pin_x [expr {$x + $macro_width - $macro_pin_width}]
    }

    # The M4 pins must fall between two M5 tracks. With a track over a pin the router drops a via on it,
    # whose metal ends too close to the macro's M4 supply stripes.
    set shift [expr {fmod($pin_x - $m5_origin - ($m5_step - $macro_pin_width) / 2.0, $m5_step)}]
    if {$shift < 0} {
      set shift [expr {$shift + $m5_step}]
    }
    set x [expr {round(($x - $shift) * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set left [expr {$left + $pitch}]
  }
  dict set line_extent $line [list [expr {$left - $group_width}] $left]
}

# TAPS
# Rows are cut a channel's width beside every macro and a halo's height above, so no cell, tap or endcap
# stands in a pin channel. Row pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_channel -halo_width_y $macro_halo

# PINS
# Data enters on the west and leaves on the east in lane order, the configuration channel sits on the north,
# and the clock enters at the centre of the south edge. Reset and scan use the gaps between the line groups.
set pin_offset 0.5
set west_gap_left [lindex [dict get $line_extent u_anchor_line] 1]
set west_gap_right [lindex [dict get $line_extent u_search_line] 0]
set east_gap_left [lindex [dict get $line_extent u_search_line] 1]
set east_gap_right [lindex [dict get $line_extent u_slip_line] 0]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# Ports in the given order, spread evenly from one end of a stretch of an edge to the other.
proc spread_pins {ports edge from to} {
  global die_width die_height pin_layer_hor pin_layer_ver
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position]; set layer $pin_layer_hor }
      east  { set location [list $die_width $position]; set layer $pin_layer_hor }
      south { set location [list $position 0]; set layer $pin_layer_ver }
      north { set location [list $position $die_height]; set layer $pin_layer_ver }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set core_middle [expr {$core_left + $core_width / 2}]
spread_pins [ports_like {eq_valid eq_sync eq_data[*]}] west $core_bottom $core_top
spread_pins [ports_like {dm_valid dm_sync dm_data[*] dm_class[*] dm_pilot[*]}] east $core_bottom $core_top
spread_pins [ports_like {cfg_in_valid cfg_in_data[*] cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_ready}] \
  north [expr {$core_middle - $core_width / 6}] [expr {$core_middle + $core_width / 6}]
spread_pins clk_core south [expr {$core_middle - 1}] [expr {$core_middle + 1}]
spread_pins [ports_like {rst_n scan_en scan_in[*]}] south \
  [expr {$west_gap_left + $pin_offset}] [expr {$west_gap_right - $pin_offset}]
spread_pins [ports_like {scan_out[*]}] south \
  [expr {$east_gap_left + $pin_offset}] [expr {$east_gap_right - $pin_offset}]

save_stage 2_floorplan
