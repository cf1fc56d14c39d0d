source $::env(FLOW_SETTINGS)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_dont_use $synth_dont_use
unset_dont_use $clock_gate_cell
set_tie_cells -high $tie_high -low $tie_low -per_port

# DESIGN
# The RTL's own TEST_PHASES holds unless the make call names another, for trial syntheses.
if {$::env(TEST_PHASES) ne ""} {
  read_rtl -top $design -parameter TEST_PHASES=$::env(TEST_PHASES) {*}$::env(RTL_FILES)
} else {
  read_rtl -top $design {*}$::env(RTL_FILES)
}

# Keep every register of the RTL under its own name and polarity, so that the RTL check and the
# equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A line of the constraints that fails is only a warning here, so the clock is checked against design.json.
set design_file [open $::env(DESIGN_HOME)/design.json]
set design_text [read $design_file]
close $design_file
if {![regexp {"period_ns":\s*([0-9.]+)} $design_text -> period_ns]} {
  error "design.json gives no period_ns"
}
set clocks [get_clocks -quiet clk_core]
if {[llength $clocks] != 1} {
  error "the constraints create no clock clk_core"
}
set period [get_property [lindex $clocks 0] period]
if {abs($period - $period_ns * 1000.0) > 0.5} {
  error "clk_core has a period of $period ps, and design.json gives $period_ns ns"
}
puts "CLOCK clk_core $period ps"

# The declarations of the register arrays, for the names that the RTL check pairs
write_elaborated_rtl -names $out_dir/elaborated.v

# CLOCK GATING
set_clock_gating -cells $clock_gate_cell -min_bits [lindex $clock_gate_bits 0] -max_bits [lindex $clock_gate_bits 1]

# SYNTHESIS
# A higher price on leakage keeps SLVT under its cap of cells; the mix is counted after every run.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/ends.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/${design}_synthesized.v
