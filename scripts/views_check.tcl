source $::env(FLOW_SETTINGS)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set_thread_count 1

proc phase {name} {
  puts "VIEWS_CHECK phase $name"
}

# LEF
phase lef
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
phase views
read_lef $views_dir/$design.lef

# LIBERTY
phase lef_done
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
phase views
read_liberty $views_dir/${design}_$corner.lib

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef
read_sdc $views_dir/${design}_$mode.sdc

# UNCONSTRAINED
phase setup
check_setup -verbose
phase setup_done

# PINS
# The abstract, the timing model and the netlist must name the same ports.
set netlist_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set model_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]]
set abstract_pins [lsort [lmap term [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
puts "VIEWS_CHECK ports netlist [llength $netlist_ports] liberty [llength $model_pins] lef [llength $abstract_pins]"
foreach {name pins} [list liberty $model_pins lef $abstract_pins] {
  foreach port $netlist_ports {
    if {$port ni $pins} {
      puts "VIEWS_CHECK missing $name $port"
    }
  }
  foreach pin $pins {
    if {$pin ni $netlist_ports && [lsearch -glob $netlist_ports "$pin\\\[*"] < 0} {
      puts "VIEWS_CHECK extra $name $pin"
    }
  }
}

# SLACK
puts "VIEWS_CHECK slack setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
phase end
