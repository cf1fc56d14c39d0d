source $::env(FLOW_SETTINGS)
set out_dir $::env(POWER_DIR)

# LIBRARIES
foreach lib [corner_libs TT] {
  read_liberty $lib
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
source [file dirname [info script]]/extracted_wires.tcl
read_extracted_wires $out_dir/layout.spef {}

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(WINDOW_SAIF)
report_activity_annotation > $out_dir/annotation.txt
report_power -digits 6 > $out_dir/power.txt
set scene [sta::cmd_scene]

# NETS
# The pin and wire capacitance of every signal net at TT, for the table of switched capacitance and the wire share
# of each unit's switching power. The drivers that the extraction left without parasitics are listed by name.
set out [open $out_dir/nets.tsv w]
puts $out "net\tpin_cap_f\twire_cap_f"
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
  puts $out [format "%s\t%.6e\t%.6e" [get_full_name $net] [$net pin_capacitance $scene max] \
    [$net wire_capacitance $scene max]]
}
close $out
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set out [open $out_dir/unannotated.txt w]
puts $out $text
close $out

# INSTANCES
# A cell whose output is on the clock network is part of the tree: buffers, inverters and the clock gates.
set cells {}
set registers {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set name [get_full_name $cell]
  set kind logic
  if {[regexp {^fakeregfile} $master]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind register
    lappend registers $cell
  } else {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set kind clock
      }
    }
  }
  lappend cells [list $name $master $kind [sta::instance_power $cell $scene]]
}

# REGISTER CLOCK PINS
# With every pin of the registers but the clock held still, what is left of their internal power is what
# the clock edge alone costs.
set quiet_pins [get_pins -of_objects $registers -filter "name != CLK"]
set_power_activity -pins $quiet_pins -density 0 -duty 0
set clock_only {}
foreach cell $registers {
  dict set clock_only [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 0]
}

set out [open $out_dir/instances.tsv w]
puts $out "instance\tmaster\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
foreach row $cells {
  lassign $row name master kind power
  lassign $power internal switching leakage
  set clock_pin [expr {$kind eq "register" ? [dict get $clock_only $name] : 0}]
  puts $out [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $master $kind $internal $switching $leakage $clock_pin]
}
close $out
puts "POWER BREAKDOWN [llength $cells] instances, [llength $registers] registers"
