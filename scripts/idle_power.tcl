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
if {[info exists ::env(LAYOUT_DEF)]} {
  read_def $::env(LAYOUT_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
source [file dirname [info script]]/extracted_wires.tcl
switch $::env(PARASITICS) {
  extracted {
    read_extracted_wires $out_dir/$::env(WINDOW).spef {}
  }
  estimated {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  none {
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}

# POWER
set window $::env(WINDOW)
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(WINDOW_SAIF)
report_activity_annotation > $out_dir/$window.annotation.txt
report_power -digits 6 > $out_dir/$window.power.txt
