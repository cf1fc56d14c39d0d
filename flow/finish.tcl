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

# MODES
# The flow times with scan_en free, so the final figures are also taken in sign-off's two modes, each with its
# own constraints on the same extracted wires: setup at SS, hold at SS and FF. The first mode takes over the
# flow's constraints and the corners ss and ff, and the other gets scenes of its own.
read_spef -name extracted $build_dir/9_final.spef
set scenes {}
foreach {mode sdc} $final_modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  set first [expr {![dict size $scenes]}]
  foreach corner {ss ff} {
    if {$first} {
      dict set scenes ${mode}_$corner $corner
      continue
    }
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs [string toupper $corner]] -spef extracted
    dict set scenes ${mode}_$corner ${mode}_$corner
  }
}

# MODE SLACK
# A figure that is missing or not a number fails the stage as negative slack does.
set lines {}
set failures {}
foreach {mode sdc} $final_modes {
  foreach {name delay corner} {setup_wns_ss max ss hold_wns_ss min ss hold_wns_ff min ff} {
    set slack [worst_slack -$delay -scene [dict get $scenes ${mode}_$corner]]
    lappend lines [format "%s %s %.2f" $mode $name $slack]
    if {![string is double -strict $slack] || abs($slack) >= 1e6 || $slack < 0} {
      lappend failures "$mode $name $slack"
    }
  }
  report_checks -path_delay max -scenes [dict get $scenes ${mode}_ss] -group_path_count 5 -digits 1 \
    > $build_dir/reports/9_final.$mode.paths.txt
  report_checks -path_delay min -scenes [dict get $scenes ${mode}_ff] -group_path_count 5 -digits 1 \
    > $build_dir/reports/9_final.$mode.hold_paths.txt
}
set out [open $build_dir/reports/9_final.modes.txt w]
puts $out [join $lines \n]
close $out
puts "MODES 9_final [join $lines {, }]"
if {[llength $failures]} {
  error "final timing below zero or missing: [join $failures {, }]"
}

write_verilog $build_dir/9_final.v
save_stage 9_final
