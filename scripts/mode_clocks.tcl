# Registers and clock gates that a mode's constraints clock, on one layout, for scripts/mode_clocks.py.
# The clock tree is propagated as in sign-off; wires are not needed to know which pins a clock reaches.
source $::env(FLOW_SETTINGS)

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One line for each clock pin of a register or register file and for each clock gate's clock and gated clock
# pins: the kind, the pin, the cell's master and the latest rising clock arrival at the pin, which the timer
# gives as -INF where no clock edge reaches it.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match "*INF*" $arrival]} {
    return none
  }
  return $arrival
}
set out [open $::env(CLOCKS_OUT) w]
foreach cell [get_cells [all_registers]] {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    puts $out "register [get_full_name $pin] $master [clock_arrival $pin]"
  }
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set master [get_property $cell ref_name]
  foreach name {CLK GCLK} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
    puts $out "gate_[string tolower $name] [get_full_name $pin] $master [clock_arrival $pin]"
  }
}
puts $out "end"
close $out
