include = "signoff/cpr.limits.toml"
design = "design.json"

# The flow's folder can be given on the command line (-D flow=build/NAME) to judge a trial layout.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/9_final.def"
gds = "$flow/cpr.gds"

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
