# CLOCK
# The period is set in one place, the first clock of design.json (period_ns), which sign-off, the testbench
# runs, the flow, the views and the power and measure scripts all read; it is found beside this file's folder.
# The block is released at 709 ps, the 1.41 GHz grade.
set design_file [open [file join [file dirname [file dirname [file normalize [info script]]]] design.json]]
set design_text [read $design_file]
close $design_file
if {![regexp {"period_ns":\s*([0-9.]+)} $design_text -> clk_core_period_ns]} {
  error "design.json gives no period_ns"
}
create_clock -name clk_core -period [expr {round($clk_core_period_ns * 1000.0)}] [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Hold scan_en low so that the scan muxes pass functional data and the clock gates follow their enables.
# The shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their arcs carry 10% each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# equalizer input
set_input_delay {*}$outside -max 285 [get_ports {eq_valid eq_sync eq_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {eq_valid eq_sync eq_data[*]}]

# demapper output
set_output_delay {*}$outside -max 320 [get_ports {dm_valid dm_sync dm_data[*] dm_class[*] dm_pilot[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dm_valid dm_sync dm_data[*] dm_class[*] dm_pilot[*]}]

# configuration channel
set_input_delay {*}$outside -max 390 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_output_delay {*}$outside -max 390 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]

# scan ports, idle in this mode but still wired to the chain ends
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous at the pin and enters the two-flop synchronizer in cpr_sync. The bound keeps the wire
# from the pin to the first stage short, and hold is meaningless for an input with no clock relation.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
