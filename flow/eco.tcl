source [file dirname [info script]]/common.tcl

set clock_tree_built 1
set frozen_db $::env(ECO_INPUT)
set report $build_dir/reports/10_eco
file mkdir $build_dir/reports

# FROZEN DATABASE
read_libraries
read_db $frozen_db
set_wires
set_layers
run_hook open

# PARASITICS
# A swap leaves every wire where it was, so one extraction serves the whole ECO.
annotate_extracted 10_eco
read_spef -name extracted $build_dir/10_eco.spef

# MODES
# The first mode takes the corners ss and ff of read_libraries, and every other mode gets its own pair of
# scenes on the same libraries and wires.
set scenes {}
dict for {mode sdc} $eco_modes {
  read_sdc -mode $mode $sdc
  if {![dict size $scenes]} {
    dict set scenes ss [list $mode ss]
    dict set scenes ff [list $mode ff]
    continue
  }
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs [string toupper $corner]] -spef extracted
    dict set scenes ${mode}_$corner [list $mode $corner]
  }
}
set setup_scenes [dict keys [dict filter $scenes script {scene place} { expr {[lindex $place 1] eq "ss"} }]]
set hold_scenes [dict keys $scenes]

proc slack_table {} {
  global scenes
  set rows {}
  dict for {scene place} $scenes {
    lappend rows [list {*}$place \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return $rows
}
set slack_before [slack_table]

# CANDIDATES
# Clock tree cells, clock gates, macros, taps, fill and decap cells keep their masters. So do the port
# registers and the cells between them and the equalizer, demapper and configuration ports, because
# sign-off holds their clock arrival to the mean and their paths to the port budgets.
proc port_path_cells {direction ports} {
  set found {}
  foreach path_end [find_timing_paths $direction $ports -scenes ss -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return $found
}
set kept [dict merge \
  [port_path_cells -from [get_ports -filter "direction == input" $eco_port_patterns]] \
  [port_path_cells -to [get_ports -filter "direction == output" $eco_port_patterns]]]

set frozen_master {}
set flavour {}
set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  dict set frozen_master $name $master
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] || [regexp $eco_fixed_masters $master]} {
    continue
  }
  dict set flavour $name $vt
  if {$vt eq "R" || [dict exists $kept $name]} {
    continue
  }
  set sequential [get_property $cell is_sequential]
  set setup_pins {}
  set hold_pins {}
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    set output [expr {[get_property $pin direction] eq "output"}]
    if {[sta::is_clock $pin] && ($output || !$sequential)} {
      set on_clock 1
    } elseif {$output || ($sequential && ![get_property $pin is_register_clock])} {
      lappend setup_pins $pin
      if {$sequential} {
        lappend hold_pins $pin
      }
    }
  }
  if {!$on_clock} {
    dict set candidates $name [list $base $cell $setup_pins $hold_pins]
  }
}
puts "ECO [dict size $candidates] candidates, [dict size $kept] cells kept on port paths"

# ENDS UNDER THE MARGINS
# An end that the frozen database already has under a margin may lose a small drift, which swaps off its
# paths cause in the timer, but never go below zero for it; one that is below zero already may not get worse.
proc lowest_slack {frozen margin} {
  global eco_frozen_drift
  if {$frozen >= $margin} {
    return $margin
  }
  return [expr {max($frozen - $eco_frozen_drift, min($frozen - 0.01, 0.0))}]
}

proc ends_under_margin {} {
  global setup_scenes hold_scenes eco_setup_margin eco_hold_margin
  set ends {}
  foreach {delay margin scene_list} [list max $eco_setup_margin $setup_scenes min $eco_hold_margin $hold_scenes] {
    foreach scene $scene_list {
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        dict set ends [list $delay $scene [get_full_name [get_property $path_end endpoint]]] \
          [list [get_property $path_end slack] $path_end]
      }
    }
  }
  return $ends
}
set frozen_ends [dict map {end entry} [ends_under_margin] { lindex $entry 0 }]
puts "ECO [dict size $frozen_ends] ends under the margins before the swaps"

# SWAPS
# A swap stands if every path through the cell keeps the setup margin and a reserve at SS in every mode
# and, for a register, its own hold checks keep the hold margin or lose nothing. A slower data cell only
# adds to the hold slack of its own paths. The reserve is for what a swap does beside its own paths: its
# input pins load other paths' nets, and a register's clock pin loads its clock buffer.
proc worst_of {pins delay} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc try_swap {name target} {
  global candidates flavour history eco_setup_margin eco_swap_reserve eco_hold_margin
  lassign [dict get $candidates $name] base cell setup_pins hold_pins
  set hold_before [worst_of $hold_pins min]
  set current [dict get $flavour $name]
  if {[catch {replace_cell $cell ${base}_ASAP7_75t_$target}]} {
    return 0
  }
  set hold [worst_of $hold_pins min]
  if {[worst_of $setup_pins max] >= $eco_setup_margin + $eco_swap_reserve &&
      ($hold >= $eco_hold_margin || $hold >= $hold_before)} {
    dict lappend history $name $current
    dict set flavour $name $target
    return 1
  }
  replace_cell $cell ${base}_ASAP7_75t_$current
  return 0
}

# A cell taken back returns to the flavour that it had before its last swap.
proc take_back {name} {
  global candidates flavour history round_swaps
  lassign [dict get $candidates $name] base cell
  set earlier [dict get $history $name]
  set vt [lindex $earlier end]
  replace_cell $cell ${base}_ASAP7_75t_$vt
  dict set flavour $name $vt
  if {[llength $earlier] > 1} {
    dict set history $name [lrange $earlier 0 end-1]
  } else {
    dict unset history $name
  }
  dict unset round_swaps $name
}

# A slew or load limit is charged to the cell of the pin and to the driver of its net.
proc limit_violators {} {
  set found {}
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach pin [get_pins -quiet $pin_name] {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set found [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $found]
}
set frozen_violators [limit_violators]

# A swap reaches a path through its own cell and through the pins around it: its input pins load the
# path's nets, its output slew reaches a path cell's other inputs, whose worst slew the timer carries on,
# and a register's clock pin loads the clock buffer of the path's launch or capture register. That slew
# can also come from further back, so where no swap lies on the nets of the path cells, each further ring
# takes in the cells on the nets of the last ring's cells.
proc path_cells {path_end rings} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  for {set ring 0} {$ring < $rings} {incr ring} {
    set wider $cells
    foreach cell [dict values $cells] {
      foreach pin [get_pins -of_objects $cell] {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          if {![get_property $other is_port]} {
            set owner [get_cells -of_objects $other]
            dict set wider [get_full_name $owner] $owner
          }
        }
      }
    }
    set cells $wider
  }
  return [dict keys $cells]
}

# After each round every mode is checked at both corners. A swap of this round on a path that went under
# its margin, or at a pin that broke a slew or load limit, is taken back, and the check is repeated. Where
# no swap of this round is to blame, the earlier swaps on the path go back instead.
proc close_round {} {
  global frozen_ends frozen_violators round_swaps history settled eco_repair_passes eco_repair_rings
  set taken 0
  set rings 1
  for {set pass 1} {$pass <= $eco_repair_passes} {incr pass} {
    set misses {}
    dict for {end entry} [ends_under_margin] {
      lassign $entry slack path_end
      if {![dict exists $frozen_ends $end] || $slack < [lowest_slack [dict get $frozen_ends $end] 1e30]} {
        dict set misses $end [path_cells $path_end $rings]
      }
    }
    foreach name [limit_violators] {
      if {$name ni $frozen_violators} {
        dict set misses "limit at $name" [list $name]
      }
    }
    if {![dict size $misses]} {
      return $taken
    }
    puts "ECO pass $pass: [dict size $misses] ends or pins under their margins"
    set found 0
    foreach pool [list $round_swaps $history] {
      dict for {end names} $misses {
        foreach name $names {
          if {[dict exists $pool $name] && [dict exists $history $name]} {
            take_back $name
            dict set settled $name 1
            incr found
          }
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      if {$rings < $eco_repair_rings} {
        incr rings
        puts "ECO pass $pass: no swap within reach, looking $rings nets from the paths"
        continue
      }
      error "ECO: [dict keys $misses] miss their margins with no swap within $rings nets of their paths"
    }
    if {$rings > 1} {
      puts "ECO pass $pass: $found swaps taken back within $rings nets of the paths"
    }
    set rings 1
    incr taken $found
  }
  error "ECO: the round did not close in $eco_repair_passes passes"
}

# ROUNDS
# An SLVT cell leaks about ten times what an LVT cell does, and an LVT cell about ten times an RVT one. The
# SLVT cells therefore move to LVT first, which costs less slack than RVT and so lets more of them move.
# Every LVT cell then tries RVT. Within a phase, each round takes the cells whose setup slack is at least
# its floor, most slack first.
set history {}
set settled {}
set rounds [open $report.rounds.txt w]
puts $rounds "from\tto\tfloor_ps\ttried\tswapped\ttaken_back\tsetup_wns_ps\thold_wns_ps"
foreach {phase target} {SL L L R} {
  foreach floor $eco_round_floors {
    set order {}
    dict for {name entry} $candidates {
      if {[dict get $flavour $name] ne $phase || [dict exists $settled $name]} {
        continue
      }
      set slack [worst_of [lindex $entry 2] max]
      if {$slack >= $floor} {
        lappend order [list $name $slack]
      }
    }
    set start [clock seconds]
    set round_swaps {}
    foreach item [lsort -real -decreasing -index 1 $order] {
      set name [lindex $item 0]
      if {[try_swap $name $target]} {
        dict set round_swaps $name 1
      } else {
        dict set settled $name 1
      }
    }
    set swaps [dict size $round_swaps]
    set taken [close_round]
    set setup_wns [tcl::mathfunc::min {*}[lmap scene $setup_scenes { worst_slack -max -scene $scene }]]
    set hold_wns [tcl::mathfunc::min {*}[lmap scene $hold_scenes { worst_slack -min -scene $scene }]]
    set line [format "%s\t%s\t%g\t%d\t%d\t%d\t%.2f\t%.2f" $phase $target $floor [llength $order] $swaps $taken \
                $setup_wns $hold_wns]
    puts $rounds $line
    flush $rounds
    puts "ECO round $line, [expr {[clock seconds] - $start}] s"
  }
}
close $rounds

# FINAL CHECKS
# Every scene keeps its margins, or what the frozen database had where that was less.
foreach before $slack_before after [slack_table] {
  lassign $before mode corner setup_frozen setup_tns hold_frozen
  lassign $after mode corner setup setup_tns hold
  if {$setup < [lowest_slack $setup_frozen $eco_setup_margin] || $hold < [lowest_slack $hold_frozen $eco_hold_margin]} {
    error "ECO: mode $mode at $corner ends with setup $setup and hold $hold against $setup_frozen and $hold_frozen"
  }
}
check_placement -verbose

# REPORTS
proc vt_counts {masters} {
  set counts {R 0 L 0 SL 0}
  foreach master $masters {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $vt
    }
  }
  return $counts
}
set before [vt_counts [dict values $frozen_master]]
set after [vt_counts [lmap cell [get_cells *] { get_property $cell ref_name }]]
set total [tcl::mathop::+ {*}[dict values $before]]
set out [open $report.vt_mix.txt w]
puts $out "flavour\tfrozen\tfrozen_pct\teco\teco_pct"
foreach vt {R L SL} {
  puts $out [format "%s\t%d\t%.1f\t%d\t%.1f" [dict get {R RVT L LVT SL SLVT} $vt] [dict get $before $vt] \
               [expr {100.0 * [dict get $before $vt] / $total}] [dict get $after $vt] \
               [expr {100.0 * [dict get $after $vt] / $total}]]
}
close $out

set out [open $report.swaps.txt w]
foreach name [dict keys $history] {
  set master [dict get $frozen_master $name]
  puts $out "$name\t$master\t[regsub {_(R|L|SL)$} $master _[dict get $flavour $name]]"
}
close $out

set out [open $report.slack.txt w]
puts $out "mode\tcorner\tstate\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
foreach state {frozen eco} rows [list $slack_before [slack_table]] {
  foreach row $rows {
    lassign $row mode corner setup_wns setup_tns hold_wns hold_tns
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $mode $corner $state $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}
close $out

report_check_types -max_slew -max_capacitance -max_fanout > $report.limits.txt
report_stage 10_eco

# RESULTS
write_verilog $build_dir/10_eco.v
save_stage 10_eco
