source [file dirname [info script]]/settings.tcl

set_thread_count $::env(THREADS)
set source $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# LIBRARIES
# A Liberty view is written with its own corner alone loaded, since with several corners in one session every
# view takes the slow corner's clock-to-output. The SDC views are resolved against both corners, as the flow
# resolves its port budgets.
set corners [dict get {ss ss ff ff func {ss ff} shift {ss ff} abstract {}} $step]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} elseif {[llength $corners] == 1} {
  foreach lib [corner_libs [string toupper $corners]] {
    read_liberty $lib
  }
}
read_db $source.odb

# ABSTRACT AND NETLISTS
# Fill, decap and tap cells have no signal pins, so the plain netlist leaves them out. The netlist with
# supply pins keeps every instance for layout versus schematic at the top.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set physical_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    $master getName
  }]]
  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same parasitics, each in a file of its own.
if {[llength $corners] == 1} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design}_$corners.spef
  read_spef $views_dir/${design}_$corners.spef
} else {
  foreach corner $corners {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
  }
}

# TIMING MODEL
# The port budgets count from the mean clock arrival of the built tree.
set clock_tree_built 1
if {[llength $corners] == 1} {
  read_sdc [file dirname [info script]]/../constraints/cpr_views.sdc
  set_propagated_clock [all_clocks]
  set lib_view $views_dir/${design}_$corners.lib
  write_timing_model -library_name ${design}_$corners -cell_name $design $lib_view

  # The register files have a typical view only, so the model's own comment marks what rests on it.
  set text [open $lib_view]
  set model [read $text]
  close $text
  set note "Estimate: the minimum period and pulse width may rest on the register files' typical-only view"
  if {![regsub {comment : "[^"]*";} $model "comment : \"$note\";" model]} {
    error "$lib_view has no comment attribute"
  }
  set text [open $lib_view w]
  puts -nonewline $text $model
  close $text
  exit
}

# CONSTRAINTS
# The mode's constraints are read on the routed design with the clocks propagated, so the port budgets are
# written against the register clock pin that lies nearest the mean arrival at both corners. The writer names
# the drivers' library, which differs by corner, so that name is taken out and the cell is found at either.
read_sdc [file dirname [info script]]/../constraints/cpr_$step.sdc
set_propagated_clock [all_clocks]
set sdc_view $views_dir/${design}_$step.sdc
write_sdc $sdc_view
set text [open $sdc_view]
set constraints [regsub -all -line {^(set_driving_cell) -library \S+} [read $text] {\1}]
close $text
set text [open $sdc_view w]
puts -nonewline $text $constraints
close $text
