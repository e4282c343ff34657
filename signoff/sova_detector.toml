# Sign-off configuration of sova_detector
include = "signoff/sova_detector.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/sova_detector.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sova_detector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sova_detector_shift.sdc"]

# Port budgets of the project's own
# The scan ports carry data only in shift mode, where the tester times them.
# In functional mode they still reach the first and last flop of a chain, so
# they get half a clk_det period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# In shift mode both clocks run at 10 ns and every port gets 4 ns outside.
[[timing.port]]
name = ["smp_*", "apr_*", "ext_*", "cfg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros and their simulation models
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

# Workload for power
[power]
workload = "test=workload"
