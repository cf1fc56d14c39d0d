set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Flops whose D pin a net reaches directly or through buffers and inverters.
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net on a flop's clock pin, which before the clock tree is the clock gate that drives it, or the root.
proc clock_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock net"
  }
  return [$net getName]
}

# Orders one half of a stripe by clock gate: the flops behind one gate stay together, the groups follow
# one another by their mean height and the flops of a group by their own, upward or downward. A chain's
# neighbours then mostly share a gate, so the shift path between them needs no hold padding against the
# skew between gated subtrees, and no buffer on it switches with functional data at full load.
proc gate_order {half direction} {
  set groups [dict create]
  foreach unit $half {
    dict lappend groups [clock_key [lindex $unit 2]] $unit
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $key $members]
  }
  set order {}
  foreach group [lsort -real -$direction -index 0 $keyed] {
    lappend order {*}[lsort -integer -$direction -index 1 [lindex $group 2]]
  }
  return $order
}

proc net_of {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# SYNCHRONIZERS
# A synchronizer's first stage must shift straight into its second stage and never end a chain, so each
# pair found behind an asynchronous input travels through the ordering as one unit.
set first_stages {}
set second_of {}
foreach port $async_inputs {
  foreach first [flops_behind [[$block findBTerm $port] getNet]] {
    set seconds [flops_behind [[$first findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
      error "synchronizer stage [$first getName] feeds [llength $seconds] flops"
    }
    dict set second_of $first [lindex $seconds 0]
    lappend first_stages $first
  }
}
if {![llength $first_stages]} {
  error "no synchronizer found behind $async_inputs"
}

# UNITS
set seconds [dict values $second_of]
set units {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || $inst in $seconds} continue
  if {[dict exists $second_of $inst]} {
    lappend units [list {*}[centre $inst] $inst [dict get $second_of $inst]]
  } else {
    lappend units [list {*}[centre $inst] $inst]
  }
}
set flop_count [expr {[llength $units] + [llength $seconds]}]

# CHAINS
# The die is cut into vertical stripes of equal flop count, one chain each, west to east. A chain climbs
# the west half of its stripe and comes down the east half, so both its ends lie near the south edge,
# where the scan pins are. Within each half the flops are grouped by clock gate (gate_order).
set units [lsort -integer -index 0 $units]
set target [expr {double($flop_count) / $scan_chain_count}]
set chains {}
set chain {}
set stitched 0
foreach unit $units {
  lappend chain $unit
  incr stitched [expr {[llength $unit] - 2}]
  if {[llength $chains] < $scan_chain_count - 1 && $stitched >= round($target * ([llength $chains] + 1))} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

set report [open $build_dir/reports/scan_chains.txt w]
dict for {first second} $second_of {
  puts $report "synchronizer [$first getName] [$second getName]"
}
set index 0
foreach chain $chains {
  set middle [lindex [lsort -integer [lmap unit $chain { lindex $unit 0 }]] [expr {[llength $chain] / 2}]]
  set up [gate_order [lmap unit $chain { if {[lindex $unit 0] > $middle} continue; set unit }] increasing]
  set down [gate_order [lmap unit $chain { if {[lindex $unit 0] <= $middle} continue; set unit }] decreasing]
  set order [concat {*}[lmap unit [concat $up $down] { lrange $unit 2 end }]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $index"
  }

  # STITCH
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # The RTL ties scan_out low, so its tie cell goes and the port takes the last flop of the chain.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads [$tied getITerms]
    if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $loads 0] getInst]
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts $report "chain $index length [llength $order] in [$scan_in getName] out [$scan_out getName]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
puts "SCAN stitched $flop_count flops into $index chains"
