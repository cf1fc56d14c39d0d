include = "signoff/cpr.limits.toml"
design = "design.json"

# The frozen flow's folder and the ECO's, which -D moves to copies.
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$flow/1_synth.v"
def = "$eco/10_eco.def"
gds = "$eco/cpr.gds"

# FROZEN LAYOUT
# The Vt recovery only swaps masters of equal footprint, so every cell, pin and wire of the routed layout
# stays where it was.
[frozen]
start = "$flow/9_final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the Vt recovery swaps cells between flavours of equal footprint on the frozen routed layout"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

# PORTS
# The functional ports keep their budgets in shift mode, and the scan ports are held to the delays that
# the constraints give them in each mode.
[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dm_*"
modes = ["shift"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchronizer of cpr_sync; the shift mode holds scan_en by no case analysis, so the synchronizer's functional input is live there too"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after placement"

# MORE CASES
# The bench takes twelve runs, all of them locked cases, so a case added beside them runs as a bench of its
# own: the locked testbench on one more case folder. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "cpr_tb"
files = ["tb/cpr_tb.sv"]
plusargs = ["+test=depths"]
