source [file dirname [info script]]/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set report $build_dir/reports/10_eco
set clock_tree_built 1

# LIBRARIES
set corners {tt ss}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# ECO DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/10_eco.odb
read_spef $build_dir/10_eco.spef
read_sdc [lindex $eco_modes 1]
set_propagated_clock [all_clocks]

# ACTIVITY
# Without a workload every input toggles 0.1 times a cycle, which ranks the two netlists alike. The
# workload's power comes from the idle power check and from sign-off.
set_power_activity -input -activity 0.1 -duty 0.5

# Standard cells only: the register files' power is the same in both netlists.
proc cell_power {corner} {
  with_output_to_variable text [list report_power -scene $corner -digits 6]
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      error "no $group row in the power report of $corner"
    }
    dict set power $group [list $leakage $total]
  }
  lassign [dict get $power Total] leakage total
  lassign [dict get $power Macro] macro_leakage macro_total
  return [list [expr {($leakage - $macro_leakage) * 1e3}] [expr {($total - $macro_total) * 1e3}]]
}

proc power_rows {state} {
  global corners
  set rows {}
  foreach corner $corners {
    lassign [cell_power $corner] leakage total
    lappend rows [format "%s\t%s\t%.4f\t%.3f" $state $corner $leakage $total]
  }
  return $rows
}
set eco_rows [power_rows eco]

# FROZEN NETLIST
# The swap list gives each changed instance its frozen master back, on the same wires.
set swaps [open $report.swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line \t] name frozen_master eco_master
  set cell [get_cells $name]
  if {[get_property $cell ref_name] ne $eco_master} {
    error "$name is [get_property $cell ref_name] in the ECO database, not $eco_master"
  }
  replace_cell $cell $frozen_master
  incr count
}
close $swaps
puts "ECO power: $count swaps taken back for the frozen figures"
set frozen_rows [power_rows frozen]

set out [open $report.power.txt w]
puts $out "state\tcorner\tcell_leakage_mw\tcell_total_mw"
puts $out [join [concat $frozen_rows $eco_rows] \n]
close $out
