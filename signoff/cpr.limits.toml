kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

# CORE CLOCK
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# EQUALIZER INPUT
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# DEMAPPER OUTPUT
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# CONFIGURATION CHANNEL
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8

[[goal]]
figure = "bench_latency_cycles"
max = 330

# OUTLINE
# 2:1 at 62% starting utilization of the synthesized cells and the nine macros. Release 1.2 takes the outline
# that this rule gives the netlist of release 1.1 (58.9% of the release 1.0 outline): about 213.8 x 109.1 um,
# 23,330 um2, with the same core margin. Releases 1.0 and 1.1 were held to at most 24,500 um2.
[[goal]]
figure = "die_area_um2"
max = 23400
