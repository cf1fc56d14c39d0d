source [file dirname [info script]]/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Setup is judged at SS and hold at both SS and FF.
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib [corner_libs SS] {
    read_liberty -corner ss $lib
  }
  foreach lib [corner_libs FF] {
    read_liberty -corner ff $lib
  }
  set_dont_use $::dont_use_cells
}

proc set_wires {} {
  global platform_dir m8_rc m9_rc clock_wire_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance [dict get $m8_rc resistance] -capacitance [dict get $m8_rc capacitance]
  set_layer_rc -layer M9 -resistance [dict get $m9_rc resistance] -capacitance [dict get $m9_rc capacitance]
  set_wire_rc -clock -layer $clock_wire_layer
}

proc set_layers {} {
  global signal_layers clock_layers layer_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# The flow times at the functional period with scan_en free, as an input that changes no earlier than the mean
# clock arrival, the minimum of its budget in the shift mode. Hold repair therefore covers the shift paths and
# scan_en's paths into every scan flop's SE pin and every clock gate's test pin as the shift mode of sign-off
# times them, and setup holds scan_en to the functional period, far inside its shift budget.
# After the tree the port budgets count from the mean arrival at the registers, so the constraints are read
# again with the clocks propagated.
proc read_constraints {} {
  global sdc_file clock_tree_built
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set sdc_file $::env(SDC_FILE)
set clock_tree_built 0

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc open_stage {previous} {
  global build_dir
  read_libraries
  read_db $build_dir/$previous.odb
  set_wires
  set_layers
  read_constraints
  run_hook open
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Settings and steps that only one tool has live outside the flow, in a folder that the make include names.
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
  }
}

# Extracted parasitics pass through a SPEF, which reaches timing in every tool, at both corners.
proc annotate_extracted {stage} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_spef -corner ss $build_dir/$stage.spef
  read_spef -corner ff $build_dir/$stage.spef
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage
  file mkdir $build_dir/reports
  set summary [dict create \
    setup_wns_ss [worst_slack -max -corner ss] \
    setup_tns [total_negative_slack -max] \
    hold_wns_ss [worst_slack -min -corner ss] \
    hold_wns_ff [worst_slack -min -corner ff] \
    cell_area [rsz::design_area]]
  set lines [lmap {name value} $summary {
    format "%s %.2f" $name [expr {$name eq "cell_area" ? $value * 1e12 : $value}]
  }]
  set out [open $report.summary.txt w]
  puts $out [join $lines \n]
  close $out
  puts "STAGE $stage [join $lines {, }]"
  report_checks -path_delay max -corner ss -group_path_count 30 -format end > $report.ends.txt
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report.paths.txt
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $report.hold_paths.txt
}
