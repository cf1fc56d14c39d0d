source [file dirname [info script]]/common.tcl

open_stage 5_place
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own, apart from their flops.
# Their clock pins are taken off for the build and fed afterwards from the root of their own gated clock.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}

# UNIT GATES
# The gates of one unit clock registers that talk to each other, but the tree builder hung them at different
# levels, so their paths shared only the root buffer. The gates that hang on a clock's own net are therefore
# grouped by unit, placed side by side at the centroid of the registers below them and driven by one buffer
# of their own, so that launch and capture share the tree down to that buffer. Gates behind other gates keep
# their place in the tree.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set unit_gates {}
foreach clock [all_clocks] {
  set net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend unit_gates [list $net [lindex [split [$inst getName] .] 0]] $inst
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_buffer_master [[ord::get_db] findMaster $clock_gate_buffer]
dict for {key gates} $unit_gates {
  lassign $key root unit
  if {[llength $gates] < 2} continue
  set sum_x 0
  set sum_y 0
  set registers [concat {*}[lmap gate $gates { gated_registers $gate }]]
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {[$core xMin] + round(($sum_x / [llength $registers] - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($sum_y / [llength $registers] - [$core yMin]) / double($row_height)) * $row_height}]
  puts [format "UNIT GATES %s: %d gates at (%.2f, %.2f) um, %d registers" $unit [llength $gates] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $registers]]

  set net [odb::dbNet_create $block ${unit}_gate_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $gate_buffer_master ${unit}_gate_clock_buffer]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set x [expr {$x + [[$buffer getMaster] getWidth]}]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    $gate setLocation $x $y
    set x [expr {$x + [[$gate getMaster] getWidth]}]
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size

# MACRO CLOCK BUFFERS
# A macro clock pin loads 25 fF, so each register file gets a buffer of its own at its pin edge, fed from the
# root of its gated clock so that the register file is clocked no later than the flops that drive its inputs.
# Their 50 ps of hold then costs fewer delay buffers, and the read path, whose slack is over 350 ps, can spare
# the earlier edge. The tree below the gate is balanced before these buffers exist, so the gate's net takes only
# one more pin, a buffer beside the gate that drives the line's pin-edge buffers. Their wires hung on the gate
# itself had slowed the gate and every flop of its line by about 40 ps.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set root_buffer_master [[ord::get_db] findMaster $macro_root_buffer]
set line_nets {}
set macro_drivers {}
foreach pair $macro_clock_pins {
  lassign $pair iterm root
  if {![dict exists $line_nets $root]} {
    set gate ""
    foreach driver [$root getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "macro clock net [$root getName] has no driving cell"
    }
    lassign [$gate getLocation] x y
    set buffer [odb::dbInst_create $block $root_buffer_master [$gate getName]_macro_clock_buffer]
    set net [odb::dbNet_create $block [$gate getName]_macro_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    dict set line_nets $root $net
  }

  set inst [$iterm getInst]
  if {![dict exists $macro_drivers $inst]} {
    lassign [$iterm getAvgXY] found x y
    set name [$inst getName]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $line_nets $root]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set macro_drivers $inst $net
  }
  $iterm connect [dict get $macro_drivers $inst]
}
connect_supplies
detailed_placement

set_propagated_clock [all_clocks]
set clock_tree_built 1
read_constraints
report_clock_skew -setup -corner ss > $build_dir/reports/6_cts.skew.txt
report_clock_skew -hold -corner ff >> $build_dir/reports/6_cts.skew.txt

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

report_stage 6_cts
save_stage 6_cts
