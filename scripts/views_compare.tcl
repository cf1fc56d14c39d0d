source $::env(FLOW_SETTINGS)
set views_dir $::env(VIEWS_DIR)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set slew $::env(COMPARE_SLEW)
set load $::env(COMPARE_LOAD)
set out_file $::env(COMPARE_OUT)

# VIEWS
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef

# CONSTRAINTS
# The models are written without the port drivers, so the mode's SDC view is read without its
# set_driving_cell lines.
set text [open $views_dir/${design}_$mode.sdc]
set constraints [read $text]
close $text
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {!$dropped} {
  error "$views_dir/${design}_$mode.sdc has no set_driving_cell line"
}
set sdc_copy [file rootname $out_file].sdc
set text [open $sdc_copy w]
puts $text $constraints
close $text
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# MEASUREMENT
# The model's arcs count from the clock edge at the clk_core pin and leave out the uncertainty, so the port
# under test is timed from that edge with no delay outside, and the uncertainty is set to zero.
set clock [get_clocks clk_core]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

set ports {}
foreach {direction name} $::env(COMPARE_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name in the netlist"
  }
  lappend ports $direction $port
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc worst_path {direction port delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set path_end [lindex [find_timing_paths $side $port -path_delay $delay] 0]
  set name [get_full_name $port]
  if {$path_end eq ""} {
    error "no $delay path $side $name"
  }
  set slack [get_property $path_end slack]
  if {abs($slack) > 1e6} {
    error "the $delay path $side $name is unconstrained"
  }
  set start [get_property [lindex [get_property $path_end points] 0] arrival]
  if {$direction eq "input" && abs($start) > 1e-6} {
    error "the $delay path from $name starts at $start, not at the clock edge"
  }
  return $path_end
}

proc port_arrival {path_end} {
  set point [lindex [get_property $path_end points] end]
  get_property $point arrival
}

set out [open $out_file w]
foreach derate {derated underated} {
  if {$derate eq "underated"} {
    unset_timing_derate
  }
  foreach {direction port} $ports {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      puts $out "$name setup $derate [expr {$period - [get_property [worst_path input $port max] slack]}]"
      puts $out "$name hold $derate [expr {-[get_property [worst_path input $port min] slack]}]"
    } else {
      puts $out "$name output_max $derate [port_arrival [worst_path output $port max]]"
      puts $out "$name output_min $derate [port_arrival [worst_path output $port min]]"
    }
  }
}

# CONDITIONS
# The model tables are read at the slew that the session gives the clock and the input ports.
foreach name [list clk_core {*}[lmap {direction port} $ports { if {$direction ne "input"} continue; get_full_name $port }]] {
  set port [get_ports $name]
  puts $out "$name slew [get_property $port slew_max] [get_property $port slew_min]"
}
puts $out "end"
close $out
