# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# No case analysis: scan_en is an input with its own budget (SCAN ENABLE below). The timer passes no rising edge
# through the kit's clock gates while their test pin is held at 1, so a case of 1 on scan_en would leave every
# gated register unclocked; with scan_en free every gate passes the clock, every register is clocked, and
# scan_en is timed, setup and hold, into every scan flop's SE pin and every clock gate's test pin. The scan
# muxes' functional inputs and the gates' enables are then timed at the shift period as well, which the func
# mode times at the functional period.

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

# functional ports, with the budgets of the func mode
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

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SCAN ENABLE
# scan_en switches between shift and capture with the scan ports' budget: it may settle up to 3,000 ps after the
# mean clock arrival and changes no earlier than that arrival.
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# RESET
# rst_n is asynchronous at the pin and enters the two-flop synchronizer in cpr_sync. The bound keeps the wire
# from the pin to the first stage short, and hold is meaningless for an input with no clock relation.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
