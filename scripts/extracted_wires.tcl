# The timer keeps nothing of extract_parasitics alone, in a session of one corner or several, so the result is
# written as SPEF and read back. The kit's LEF gives the cuts no resistance, and the platform's via values go on
# the cut layers first, as in sign-off's extraction.
proc read_extracted_wires {spef corners} {
  global platform_dir
  set rc_file [open $platform_dir/setRC.tcl]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
  close $rc_file
  if {![llength $vias]} {
    error "no via resistance in $platform_dir/setRC.tcl"
  }
  foreach {line layer kohm} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
  define_process_corner -ext_model_index 0 extracted
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  set unannotated [unannotated_drivers]
  if {$unannotated > [llength [[ord::get_db_block] getNets]] / 100} {
    error "$unannotated drivers have no extracted parasitics"
  }
  return $unannotated
}

proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation report: $text"
  }
  return $unannotated
}
