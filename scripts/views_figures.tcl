source $::env(FLOW_SETTINGS)
set views_dir $::env(VIEWS_DIR)
set corner $::env(FIGURES_CORNER)
set out [open $::env(FIGURES_OUT) w]

# VIEWS
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef
read_sdc $views_dir/${design}_func.sdc

# CLOCK SINKS
# Flops only, as in the port budgets: register files and clock gates are left out.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk_core]] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters || [string match ICG* $master]} {
    continue
  }
  dict set sinks [get_full_name $cell] $pin
}

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

# PORT REGISTERS
# A flop is on a port path when a timed path joins it to a port of the group. Each group's worst setup and
# hold slack is the block's own timing of that interface.
set groups {
  eq_in {-from {eq_valid eq_sync eq_data[*]}}
  dm_out {-to {dm_valid dm_sync dm_data[*] dm_class[*] dm_pilot[*]}}
  cfg_in {-from {cfg_in_valid cfg_in_data[*] cfg_out_ready}}
  cfg_out {-to {cfg_in_ready cfg_out_valid cfg_out_data[*]}}
}
set arrivals {}
dict for {name pin} $sinks {
  dict set arrivals $name [arrival $pin]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts $out "flops [llength $values]"
puts $out "insertion_mean $mean"
puts $out "insertion_min [tcl::mathfunc::min {*}$values]"
puts $out "insertion_max [tcl::mathfunc::max {*}$values]"

dict for {group selection} $groups {
  lassign $selection direction patterns
  set ports [get_ports $patterns]
  set side [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]
  set found {}
  foreach path_end [find_timing_paths $direction $ports -group_path_count 100000 -endpoint_path_count 100 \
                      -unique_paths_to_endpoint] {
    set name [get_full_name [get_cells -of_objects [get_property $path_end $side]]]
    if {[dict exists $arrivals $name]} {
      dict set found $name [dict get $arrivals $name]
    }
  }
  if {![dict size $found]} {
    error "no flop on a path $direction $patterns"
  }
  set times [dict values $found]
  puts $out "${group}_flops [dict size $found]"
  puts $out "${group}_insertion_min [tcl::mathfunc::min {*}$times]"
  puts $out "${group}_insertion_max [tcl::mathfunc::max {*}$times]"
  puts $out "${group}_offset_max [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]"
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths $direction $ports -path_delay $delay -sort_by_slack] 0]
    puts $out "${group}_${check}_slack [get_property $worst slack]"
  }
}

# REFERENCE PIN
# The budgets of the constraints count from the clock arrival at this pin.
set reference [lindex [lindex [regexp -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} \
  [read [open $views_dir/${design}_func.sdc]]] 1] 0]
puts $out "reference_insertion [arrival [get_pins $reference]]"
close $out
