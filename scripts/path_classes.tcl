# Setup paths at SS of one layout, one path for each endpoint whose slack is under a bound, for
# scripts/path_classes.py. A routed layout is timed with extracted wires, a placed one with wires estimated
# from placement. The layout's own clock tree, if any, is propagated.
source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/extracted_wires.tcl

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC_FILE)
if {$::env(PARASITICS) eq "extracted"} {
  read_extracted_wires $::env(PATHS_DIR)/layout.spef {}
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
# With a tree, the port budgets count from the mean clock arrival at the registers, which the constraints
# measure when they are read with the clock propagated and the wires in place, as in sign-off.
if {$::env(CLOCK_TREE) eq "built"} {
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC_FILE)
}
set period [get_property [get_clocks clk_core] period]
set out [open $::env(PATHS_OUT) w]
puts $out "period $period"
puts $out "worst_slack [worst_slack -max]"
close $out
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX) \
  -format full -digits 2 >> $::env(PATHS_OUT)

# ONE-CYCLE LOOPS
# Registers are grouped by name without their last index, and a group whose registers reach the data pin of
# one of its own in one cycle is a loop. Its worst path is given whatever its slack.
if {$::env(LOOPS) eq "1"} {
  set groups [dict create]
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    regsub {\$.*$} $name {} base
    regsub {\[\d+\]$} $base {} base
    dict lappend groups $base $register
  }
  set out [open $::env(PATHS_OUT) a]
  dict for {base cells} $groups {
    # Into the data pins only: the scan input of the next flop of a chain is no loop.
    set data_pins [get_pins -quiet -of_objects $cells -filter "direction == input && lib_pin_name == D"]
    if {![llength $data_pins]} continue
    set ends [find_timing_paths -from $cells -to $data_pins -path_delay max -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    puts $out [format "loop %s %.2f %s %s %d" $base [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [llength $cells]]
  }
  close $out
}
