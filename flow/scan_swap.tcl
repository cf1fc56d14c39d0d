source [file dirname [info script]]/common.tcl

open_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. The cells differ in pins, so the
# instance is made again under its own name and its nets are moved across.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
  if {![dict exists $scan_cell_map DFFHQN$size]} {
    error "no scan cell for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_cell_map DFFHQN$size]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lmap inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}
puts "SCAN swapped $swapped flip-flops"

# CLOCK GATE TEST PINS
# Synthesis ties the test pin of each clock gate that it infers low. Every such pin moves to scan_en, so
# that shift mode opens every gate, and a tie cell left without a load goes.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr moved
  if {$tie_net eq "NULL"} continue
  set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
set open_gates [llength [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] eq $scan_enable} continue
  set inst
}]]
if {$open_gates > 0} {
  error "$open_gates clock gates have a test pin off scan_en"
}
puts "SCAN moved the test pins of $moved clock gates to scan_en"

connect_supplies
save_stage 4_scan
