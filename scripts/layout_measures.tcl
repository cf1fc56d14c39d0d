source $::env(FLOW_SETTINGS)
set out [open $::env(MEASURES_OUT) w]
set corners {ss tt ff}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
source [file dirname [info script]]/extracted_wires.tcl
if {$::env(PARASITICS) eq "extracted"} {
  set unannotated [read_extracted_wires [file dirname $::env(MEASURES_OUT)]/layout.spef $corners]
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set unannotated [unannotated_drivers]
}
puts $out "unannotated_drivers $unannotated"

# UTILIZATION
# Taps and macros count as used core area, fill and decap cells do not.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cell
  }
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
puts $out "core_area_um2 $core_area"
dict for {kind value} $area {
  puts $out "${kind}_area_um2 $value"
}

# CLOCK SINKS
# Flops only: macros and clock gates are left out, as in the port budgets. The timer's is_macro is false for the
# register files, so the database's block masters are asked.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk_core]] {
  set inst [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [string match ICG* [get_property [get_lib_cells -of_objects $inst] name]]} {
    continue
  }
  dict set sinks [get_full_name $inst] $pin
}

# PORT REGISTERS
# A flop is on a port path when a timed path joins it to a port. The scan chain ends count too, because sign-off
# holds every port register to the mean.
proc path_registers {direction ports} {
  global sinks
  set side [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]
  set found {}
  foreach path_end [find_timing_paths $direction $ports -scenes ss -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set inst [get_full_name [get_cells -of_objects [get_property $path_end $side]]]
    if {[dict exists $sinks $inst]} {
      dict set found $inst 1
    }
  }
  if {![dict size $found]} {
    error "no flop on a path $direction [get_full_name [lindex $ports 0]]"
  }
  return [dict keys $found]
}
set port_groups [dict create \
  west [path_registers -from [get_ports {eq_valid eq_sync eq_data[*]}]] \
  east [path_registers -to [get_ports {dm_valid dm_sync dm_data[*] dm_class[*] dm_pilot[*]}]] \
  north_in [path_registers -from [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]] \
  north_out [path_registers -to [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]] \
  scan_in [path_registers -from [get_ports {scan_in[*]}]] \
  scan_out [path_registers -to [get_ports {scan_out[*]}]]]
dict for {group pins} $port_groups {
  puts $out "port_registers_$group [llength $pins]"
}

# CLOCK ARRIVALS
# Each flop's arrival is taken midway between early and late at its rising edge.
foreach corner $corners {
  set arrival {}
  dict for {name pin} $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[scan [string range $text [string first "(clk_core ^) r " $text]+15 end] %f:%f early late] != 2} {
      error "no rising arrival at $name in corner $corner: $text"
    }
    dict set arrival $name [expr {($early + $late) / 2}]
  }
  set values [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out "sinks_$corner [llength $values]"
  puts $out "insertion_min_ps_$corner [tcl::mathfunc::min {*}$values]"
  puts $out "insertion_mean_ps_$corner $mean"
  puts $out "insertion_max_ps_$corner [tcl::mathfunc::max {*}$values]"
  dict for {group pins} $port_groups {
    set worst 0.0
    foreach name $pins {
      if {[dict exists $arrival $name]} {
        set worst [expr {max($worst, abs([dict get $arrival $name] - $mean))}]
      }
    }
    puts $out "port_offset_ps_${group}_$corner $worst"
  }

  # skew between launch and capture as the timer sees it
  foreach check {setup hold} {
    with_output_to_variable text [list report_clock_skew -$check -scenes $corner -digits 3]
    if {![regexp {(-?[\d.]+) +(setup|hold) skew} $text -> skew]} {
      error "no $check skew for corner $corner: $text"
    }
    puts $out "skew_${check}_ps_$corner $skew"
  }
}
close $out
