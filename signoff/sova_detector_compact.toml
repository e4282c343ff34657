# Sign-off configuration of the compact derivative of sova_detector
include = "signoff/sova_detector_compact.limits.toml"
design = "compact/design.json"
patience = 2

[files]
synth = "build/compact/flow/synth/sova_detector.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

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
model = ["build/compact/src/sim/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/compact/src/sim/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

# Clock-domain crossings
# The request level crosses into clk_det and the acknowledge level back into
# clk_cfg, each through a two-flop synchronizer whose flops carry the
# synchronous reset of the register port, on clk_det from its own
# synchronizer of rst_cfg_n.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_regs.ack_q"]
gated_by = ["u_reset_port.stage2_q", "u_reset_cfg.stage2_q"]
reason = "four-phase request and acknowledge levels of the register port"

# Address, write enable and write data stay in the clk_cfg holding registers
# while the request level is high, and the clk_det side samples them only
# once its synchronized request is high.
[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_q", "u_bridge.wdata_q", "u_bridge.we_q"]
reason = "held while the request level is high; sampled after its synchronizer"

# Read data stays in the clk_det holding register while the acknowledge level
# is high, and the clk_cfg side captures it only after its synchronized
# acknowledge. A detector reset leaves both alone.
[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_bridge.rdata_q"]
reason = "held while the acknowledge level is high; captured after its synchronizer"

# Both reset pins are asserted at any time and reach only the first stage of
# their synchronizers. rst_cfg_n has one on each clock, because the register
# port's clk_det side belongs to it. No flop has an asynchronous clear.
[[crossing]]
scheme = "reset"
from = ["rst_det_n"]
to = ["u_reset_det.stage1_q"]
modes = ["func"]
reason = "detector reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.stage1_q", "u_reset_port.stage1_q"]
modes = ["func"]
reason = "register port reset pin into its synchronizers on clk_cfg and clk_det"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "every writable register is at most eight bits wide, so the upper write-data bits are reserved and read by nothing"

# Faults of the project's own checks
# The four-state reset check must catch clock gates that ignore the reset
# (R4); the patch drops the reset from the pipeline's gate enable.
[[fault]]
name = "r4_gate_reset"
patch = "tests/faults/r4_gate_reset_stream.patch"
command = "make compact-reset-check"
says = "RESET CHECK FAIL"

# Workload for power
[power]
workload = "test=workload"

# Feed points where the parent's M8 straps cross the block's M7 straps, one
# strap of each supply every 10.8 um; written by flow/power_sources.tcl on the
# compact's grid
sources.VDD = [
    ["M7", 3.784, 6.480],
    ["M7", 8.104, 6.480],
    ["M7", 12.424, 6.480],
    ["M7", 16.744, 6.480],
    ["M7", 21.064, 6.480],
    ["M7", 25.384, 6.480],
    ["M7", 29.704, 6.480],
    ["M7", 34.024, 6.480],
    ["M7", 38.344, 6.480],
    ["M7", 42.664, 6.480],
    ["M7", 46.984, 6.480],
    ["M7", 51.304, 6.480],
    ["M7", 55.624, 6.480],
    ["M7", 59.944, 6.480],
    ["M7", 64.264, 6.480],
    ["M7", 68.584, 6.480],
    ["M7", 72.904, 6.480],
    ["M7", 77.224, 6.480],
    ["M7", 81.544, 6.480],
    ["M7", 85.864, 6.480],
    ["M7", 90.184, 6.480],
    ["M7", 94.504, 6.480],
    ["M7", 98.824, 6.480],
    ["M7", 103.144, 6.480],
    ["M7", 107.464, 6.480],
    ["M7", 111.784, 6.480],
    ["M7", 116.104, 6.480],
    ["M7", 120.424, 6.480],
    ["M7", 124.744, 6.480],
    ["M7", 129.064, 6.480],
    ["M7", 133.384, 6.480],
    ["M7", 137.704, 6.480],
    ["M7", 142.024, 6.480],
    ["M7", 146.344, 6.480],
    ["M7", 150.664, 6.480],
    ["M7", 154.984, 6.480],
    ["M7", 159.304, 6.480],
    ["M7", 163.624, 6.480],
    ["M7", 3.784, 17.280],
    ["M7", 8.104, 17.280],
    ["M7", 12.424, 17.280],
    ["M7", 16.744, 17.280],
    ["M7", 21.064, 17.280],
    ["M7", 25.384, 17.280],
    ["M7", 29.704, 17.280],
    ["M7", 34.024, 17.280],
    ["M7", 38.344, 17.280],
    ["M7", 42.664, 17.280],
    ["M7", 46.984, 17.280],
    ["M7", 51.304, 17.280],
    ["M7", 55.624, 17.280],
    ["M7", 59.944, 17.280],
    ["M7", 64.264, 17.280],
    ["M7", 68.584, 17.280],
    ["M7", 72.904, 17.280],
    ["M7", 77.224, 17.280],
    ["M7", 81.544, 17.280],
    ["M7", 85.864, 17.280],
    ["M7", 90.184, 17.280],
    ["M7", 94.504, 17.280],
    ["M7", 98.824, 17.280],
    ["M7", 103.144, 17.280],
    ["M7", 107.464, 17.280],
    ["M7", 111.784, 17.280],
    ["M7", 116.104, 17.280],
    ["M7", 120.424, 17.280],
    ["M7", 124.744, 17.280],
    ["M7", 129.064, 17.280],
    ["M7", 133.384, 17.280],
    ["M7", 137.704, 17.280],
    ["M7", 142.024, 17.280],
    ["M7", 146.344, 17.280],
    ["M7", 150.664, 17.280],
    ["M7", 154.984, 17.280],
    ["M7", 159.304, 17.280],
    ["M7", 163.624, 17.280],
    ["M7", 3.784, 28.080],
    ["M7", 8.104, 28.080],
    ["M7", 12.424, 28.080],
    ["M7", 16.744, 28.080],
    ["M7", 21.064, 28.080],
    ["M7", 25.384, 28.080],
    ["M7", 29.704, 28.080],
    ["M7", 34.024, 28.080],
    ["M7", 38.344, 28.080],
    ["M7", 42.664, 28.080],
    ["M7", 46.984, 28.080],
    ["M7", 51.304, 28.080],
    ["M7", 55.624, 28.080],
    ["M7", 59.944, 28.080],
    ["M7", 64.264, 28.080],
    ["M7", 68.584, 28.080],
    ["M7", 72.904, 28.080],
    ["M7", 77.224, 28.080],
    ["M7", 81.544, 28.080],
    ["M7", 85.864, 28.080],
    ["M7", 90.184, 28.080],
    ["M7", 94.504, 28.080],
    ["M7", 98.824, 28.080],
    ["M7", 103.144, 28.080],
    ["M7", 107.464, 28.080],
    ["M7", 111.784, 28.080],
    ["M7", 116.104, 28.080],
    ["M7", 120.424, 28.080],
    ["M7", 124.744, 28.080],
    ["M7", 129.064, 28.080],
    ["M7", 133.384, 28.080],
    ["M7", 137.704, 28.080],
    ["M7", 142.024, 28.080],
    ["M7", 146.344, 28.080],
    ["M7", 150.664, 28.080],
    ["M7", 154.984, 28.080],
    ["M7", 159.304, 28.080],
    ["M7", 163.624, 28.080],
    ["M7", 3.784, 38.880],
    ["M7", 8.104, 38.880],
    ["M7", 12.424, 38.880],
    ["M7", 16.744, 38.880],
    ["M7", 21.064, 38.880],
    ["M7", 25.384, 38.880],
    ["M7", 29.704, 38.880],
    ["M7", 34.024, 38.880],
    ["M7", 38.344, 38.880],
    ["M7", 42.664, 38.880],
    ["M7", 46.984, 38.880],
    ["M7", 51.304, 38.880],
    ["M7", 55.624, 38.880],
    ["M7", 59.944, 38.880],
    ["M7", 64.264, 38.880],
    ["M7", 68.584, 38.880],
    ["M7", 72.904, 38.880],
    ["M7", 77.224, 38.880],
    ["M7", 81.544, 38.880],
    ["M7", 85.864, 38.880],
    ["M7", 90.184, 38.880],
    ["M7", 94.504, 38.880],
    ["M7", 98.824, 38.880],
    ["M7", 103.144, 38.880],
    ["M7", 107.464, 38.880],
    ["M7", 111.784, 38.880],
    ["M7", 116.104, 38.880],
    ["M7", 120.424, 38.880],
    ["M7", 124.744, 38.880],
    ["M7", 129.064, 38.880],
    ["M7", 133.384, 38.880],
    ["M7", 137.704, 38.880],
    ["M7", 142.024, 38.880],
    ["M7", 146.344, 38.880],
    ["M7", 150.664, 38.880],
    ["M7", 154.984, 38.880],
    ["M7", 159.304, 38.880],
    ["M7", 163.624, 38.880],
    ["M7", 3.784, 49.680],
    ["M7", 8.104, 49.680],
    ["M7", 12.424, 49.680],
    ["M7", 16.744, 49.680],
    ["M7", 21.064, 49.680],
    ["M7", 25.384, 49.680],
    ["M7", 29.704, 49.680],
    ["M7", 34.024, 49.680],
    ["M7", 38.344, 49.680],
    ["M7", 42.664, 49.680],
    ["M7", 46.984, 49.680],
    ["M7", 51.304, 49.680],
    ["M7", 55.624, 49.680],
    ["M7", 59.944, 49.680],
    ["M7", 64.264, 49.680],
    ["M7", 68.584, 49.680],
    ["M7", 72.904, 49.680],
    ["M7", 77.224, 49.680],
    ["M7", 81.544, 49.680],
    ["M7", 85.864, 49.680],
    ["M7", 90.184, 49.680],
    ["M7", 94.504, 49.680],
    ["M7", 98.824, 49.680],
    ["M7", 103.144, 49.680],
    ["M7", 107.464, 49.680],
    ["M7", 111.784, 49.680],
    ["M7", 116.104, 49.680],
    ["M7", 120.424, 49.680],
    ["M7", 124.744, 49.680],
    ["M7", 129.064, 49.680],
    ["M7", 133.384, 49.680],
    ["M7", 137.704, 49.680],
    ["M7", 142.024, 49.680],
    ["M7", 146.344, 49.680],
    ["M7", 150.664, 49.680],
    ["M7", 154.984, 49.680],
    ["M7", 159.304, 49.680],
    ["M7", 163.624, 49.680],
    ["M7", 3.784, 60.480],
    ["M7", 8.104, 60.480],
    ["M7", 12.424, 60.480],
    ["M7", 16.744, 60.480],
    ["M7", 21.064, 60.480],
    ["M7", 25.384, 60.480],
    ["M7", 29.704, 60.480],
    ["M7", 34.024, 60.480],
    ["M7", 38.344, 60.480],
    ["M7", 42.664, 60.480],
    ["M7", 46.984, 60.480],
    ["M7", 51.304, 60.480],
    ["M7", 55.624, 60.480],
    ["M7", 59.944, 60.480],
    ["M7", 64.264, 60.480],
    ["M7", 68.584, 60.480],
    ["M7", 72.904, 60.480],
    ["M7", 77.224, 60.480],
    ["M7", 81.544, 60.480],
    ["M7", 85.864, 60.480],
    ["M7", 90.184, 60.480],
    ["M7", 94.504, 60.480],
    ["M7", 98.824, 60.480],
    ["M7", 103.144, 60.480],
    ["M7", 107.464, 60.480],
    ["M7", 111.784, 60.480],
    ["M7", 116.104, 60.480],
    ["M7", 120.424, 60.480],
    ["M7", 124.744, 60.480],
    ["M7", 129.064, 60.480],
    ["M7", 133.384, 60.480],
    ["M7", 137.704, 60.480],
    ["M7", 142.024, 60.480],
    ["M7", 146.344, 60.480],
    ["M7", 150.664, 60.480],
    ["M7", 154.984, 60.480],
    ["M7", 159.304, 60.480],
    ["M7", 163.624, 60.480],
    ["M7", 3.784, 71.280],
    ["M7", 8.104, 71.280],
    ["M7", 12.424, 71.280],
    ["M7", 16.744, 71.280],
    ["M7", 21.064, 71.280],
    ["M7", 25.384, 71.280],
    ["M7", 29.704, 71.280],
    ["M7", 34.024, 71.280],
    ["M7", 38.344, 71.280],
    ["M7", 42.664, 71.280],
    ["M7", 46.984, 71.280],
    ["M7", 51.304, 71.280],
    ["M7", 55.624, 71.280],
    ["M7", 59.944, 71.280],
    ["M7", 64.264, 71.280],
    ["M7", 68.584, 71.280],
    ["M7", 72.904, 71.280],
    ["M7", 77.224, 71.280],
    ["M7", 81.544, 71.280],
    ["M7", 85.864, 71.280],
    ["M7", 90.184, 71.280],
    ["M7", 94.504, 71.280],
    ["M7", 98.824, 71.280],
    ["M7", 103.144, 71.280],
    ["M7", 107.464, 71.280],
    ["M7", 111.784, 71.280],
    ["M7", 116.104, 71.280],
    ["M7", 120.424, 71.280],
    ["M7", 124.744, 71.280],
    ["M7", 129.064, 71.280],
    ["M7", 133.384, 71.280],
    ["M7", 137.704, 71.280],
    ["M7", 142.024, 71.280],
    ["M7", 146.344, 71.280],
    ["M7", 150.664, 71.280],
    ["M7", 154.984, 71.280],
    ["M7", 159.304, 71.280],
    ["M7", 163.624, 71.280],
    ["M7", 3.784, 82.080],
    ["M7", 8.104, 82.080],
    ["M7", 12.424, 82.080],
    ["M7", 16.744, 82.080],
    ["M7", 21.064, 82.080],
    ["M7", 25.384, 82.080],
    ["M7", 29.704, 82.080],
    ["M7", 34.024, 82.080],
    ["M7", 38.344, 82.080],
    ["M7", 42.664, 82.080],
    ["M7", 46.984, 82.080],
    ["M7", 51.304, 82.080],
    ["M7", 55.624, 82.080],
    ["M7", 59.944, 82.080],
    ["M7", 64.264, 82.080],
    ["M7", 68.584, 82.080],
    ["M7", 72.904, 82.080],
    ["M7", 77.224, 82.080],
    ["M7", 81.544, 82.080],
    ["M7", 85.864, 82.080],
    ["M7", 90.184, 82.080],
    ["M7", 94.504, 82.080],
    ["M7", 98.824, 82.080],
    ["M7", 103.144, 82.080],
    ["M7", 107.464, 82.080],
    ["M7", 111.784, 82.080],
    ["M7", 116.104, 82.080],
    ["M7", 120.424, 82.080],
    ["M7", 124.744, 82.080],
    ["M7", 129.064, 82.080],
    ["M7", 133.384, 82.080],
    ["M7", 137.704, 82.080],
    ["M7", 142.024, 82.080],
    ["M7", 146.344, 82.080],
    ["M7", 150.664, 82.080],
    ["M7", 154.984, 82.080],
    ["M7", 159.304, 82.080],
    ["M7", 163.624, 82.080],
]
sources.VSS = [
    ["M7", 3.080, 11.880],
    ["M7", 7.400, 11.880],
    ["M7", 11.720, 11.880],
    ["M7", 16.040, 11.880],
    ["M7", 20.360, 11.880],
    ["M7", 24.680, 11.880],
    ["M7", 29.000, 11.880],
    ["M7", 33.320, 11.880],
    ["M7", 37.640, 11.880],
    ["M7", 41.960, 11.880],
    ["M7", 46.280, 11.880],
    ["M7", 50.600, 11.880],
    ["M7", 54.920, 11.880],
    ["M7", 59.240, 11.880],
    ["M7", 63.560, 11.880],
    ["M7", 67.880, 11.880],
    ["M7", 72.200, 11.880],
    ["M7", 76.520, 11.880],
    ["M7", 80.840, 11.880],
    ["M7", 85.160, 11.880],
    ["M7", 89.480, 11.880],
    ["M7", 93.800, 11.880],
    ["M7", 98.120, 11.880],
    ["M7", 102.440, 11.880],
    ["M7", 106.760, 11.880],
    ["M7", 111.080, 11.880],
    ["M7", 115.400, 11.880],
    ["M7", 119.720, 11.880],
    ["M7", 124.040, 11.880],
    ["M7", 128.360, 11.880],
    ["M7", 132.680, 11.880],
    ["M7", 137.000, 11.880],
    ["M7", 141.320, 11.880],
    ["M7", 145.640, 11.880],
    ["M7", 149.960, 11.880],
    ["M7", 154.280, 11.880],
    ["M7", 158.600, 11.880],
    ["M7", 162.920, 11.880],
    ["M7", 3.080, 22.680],
    ["M7", 7.400, 22.680],
    ["M7", 11.720, 22.680],
    ["M7", 16.040, 22.680],
    ["M7", 20.360, 22.680],
    ["M7", 24.680, 22.680],
    ["M7", 29.000, 22.680],
    ["M7", 33.320, 22.680],
    ["M7", 37.640, 22.680],
    ["M7", 41.960, 22.680],
    ["M7", 46.280, 22.680],
    ["M7", 50.600, 22.680],
    ["M7", 54.920, 22.680],
    ["M7", 59.240, 22.680],
    ["M7", 63.560, 22.680],
    ["M7", 67.880, 22.680],
    ["M7", 72.200, 22.680],
    ["M7", 76.520, 22.680],
    ["M7", 80.840, 22.680],
    ["M7", 85.160, 22.680],
    ["M7", 89.480, 22.680],
    ["M7", 93.800, 22.680],
    ["M7", 98.120, 22.680],
    ["M7", 102.440, 22.680],
    ["M7", 106.760, 22.680],
    ["M7", 111.080, 22.680],
    ["M7", 115.400, 22.680],
    ["M7", 119.720, 22.680],
    ["M7", 124.040, 22.680],
    ["M7", 128.360, 22.680],
    ["M7", 132.680, 22.680],
    ["M7", 137.000, 22.680],
    ["M7", 141.320, 22.680],
    ["M7", 145.640, 22.680],
    ["M7", 149.960, 22.680],
    ["M7", 154.280, 22.680],
    ["M7", 158.600, 22.680],
    ["M7", 162.920, 22.680],
    ["M7", 3.080, 33.480],
    ["M7", 7.400, 33.480],
    ["M7", 11.720, 33.480],
    ["M7", 16.040, 33.480],
    ["M7", 20.360, 33.480],
    ["M7", 24.680, 33.480],
    ["M7", 29.000, 33.480],
    ["M7", 33.320, 33.480],
    ["M7", 37.640, 33.480],
    ["M7", 41.960, 33.480],
    ["M7", 46.280, 33.480],
    ["M7", 50.600, 33.480],
    ["M7", 54.920, 33.480],
    ["M7", 59.240, 33.480],
    ["M7", 63.560, 33.480],
    ["M7", 67.880, 33.480],
    ["M7", 72.200, 33.480],
    ["M7", 76.520, 33.480],
    ["M7", 80.840, 33.480],
    ["M7", 85.160, 33.480],
    ["M7", 89.480, 33.480],
    ["M7", 93.800, 33.480],
    ["M7", 98.120, 33.480],
    ["M7", 102.440, 33.480],
    ["M7", 106.760, 33.480],
    ["M7", 111.080, 33.480],
    ["M7", 115.400, 33.480],
    ["M7", 119.720, 33.480],
    ["M7", 124.040, 33.480],
    ["M7", 128.360, 33.480],
    ["M7", 132.680, 33.480],
    ["M7", 137.000, 33.480],
    ["M7", 141.320, 33.480],
    ["M7", 145.640, 33.480],
    ["M7", 149.960, 33.480],
    ["M7", 154.280, 33.480],
    ["M7", 158.600, 33.480],
    ["M7", 162.920, 33.480],
    ["M7", 3.080, 44.280],
    ["M7", 7.400, 44.280],
    ["M7", 11.720, 44.280],
    ["M7", 16.040, 44.280],
    ["M7", 20.360, 44.280],
    ["M7", 24.680, 44.280],
    ["M7", 29.000, 44.280],
    ["M7", 33.320, 44.280],
    ["M7", 37.640, 44.280],
    ["M7", 41.960, 44.280],
    ["M7", 46.280, 44.280],
    ["M7", 50.600, 44.280],
    ["M7", 54.920, 44.280],
    ["M7", 59.240, 44.280],
    ["M7", 63.560, 44.280],
    ["M7", 67.880, 44.280],
    ["M7", 72.200, 44.280],
    ["M7", 76.520, 44.280],
    ["M7", 80.840, 44.280],
    ["M7", 85.160, 44.280],
    ["M7", 89.480, 44.280],
    ["M7", 93.800, 44.280],
    ["M7", 98.120, 44.280],
    ["M7", 102.440, 44.280],
    ["M7", 106.760, 44.280],
    ["M7", 111.080, 44.280],
    ["M7", 115.400, 44.280],
    ["M7", 119.720, 44.280],
    ["M7", 124.040, 44.280],
    ["M7", 128.360, 44.280],
    ["M7", 132.680, 44.280],
    ["M7", 137.000, 44.280],
    ["M7", 141.320, 44.280],
    ["M7", 145.640, 44.280],
    ["M7", 149.960, 44.280],
    ["M7", 154.280, 44.280],
    ["M7", 158.600, 44.280],
    ["M7", 162.920, 44.280],
    ["M7", 3.080, 55.080],
    ["M7", 7.400, 55.080],
    ["M7", 11.720, 55.080],
    ["M7", 16.040, 55.080],
    ["M7", 20.360, 55.080],
    ["M7", 24.680, 55.080],
    ["M7", 29.000, 55.080],
    ["M7", 33.320, 55.080],
    ["M7", 37.640, 55.080],
    ["M7", 41.960, 55.080],
    ["M7", 46.280, 55.080],
    ["M7", 50.600, 55.080],
    ["M7", 54.920, 55.080],
    ["M7", 59.240, 55.080],
    ["M7", 63.560, 55.080],
    ["M7", 67.880, 55.080],
    ["M7", 72.200, 55.080],
    ["M7", 76.520, 55.080],
    ["M7", 80.840, 55.080],
    ["M7", 85.160, 55.080],
    ["M7", 89.480, 55.080],
    ["M7", 93.800, 55.080],
    ["M7", 98.120, 55.080],
    ["M7", 102.440, 55.080],
    ["M7", 106.760, 55.080],
    ["M7", 111.080, 55.080],
    ["M7", 115.400, 55.080],
    ["M7", 119.720, 55.080],
    ["M7", 124.040, 55.080],
    ["M7", 128.360, 55.080],
    ["M7", 132.680, 55.080],
    ["M7", 137.000, 55.080],
    ["M7", 141.320, 55.080],
    ["M7", 145.640, 55.080],
    ["M7", 149.960, 55.080],
    ["M7", 154.280, 55.080],
    ["M7", 158.600, 55.080],
    ["M7", 162.920, 55.080],
    ["M7", 3.080, 65.880],
    ["M7", 7.400, 65.880],
    ["M7", 11.720, 65.880],
    ["M7", 16.040, 65.880],
    ["M7", 20.360, 65.880],
    ["M7", 24.680, 65.880],
    ["M7", 29.000, 65.880],
    ["M7", 33.320, 65.880],
    ["M7", 37.640, 65.880],
    ["M7", 41.960, 65.880],
    ["M7", 46.280, 65.880],
    ["M7", 50.600, 65.880],
    ["M7", 54.920, 65.880],
    ["M7", 59.240, 65.880],
    ["M7", 63.560, 65.880],
    ["M7", 67.880, 65.880],
    ["M7", 72.200, 65.880],
    ["M7", 76.520, 65.880],
    ["M7", 80.840, 65.880],
    ["M7", 85.160, 65.880],
    ["M7", 89.480, 65.880],
    ["M7", 93.800, 65.880],
    ["M7", 98.120, 65.880],
    ["M7", 102.440, 65.880],
    ["M7", 106.760, 65.880],
    ["M7", 111.080, 65.880],
    ["M7", 115.400, 65.880],
    ["M7", 119.720, 65.880],
    ["M7", 124.040, 65.880],
    ["M7", 128.360, 65.880],
    ["M7", 132.680, 65.880],
    ["M7", 137.000, 65.880],
    ["M7", 141.320, 65.880],
    ["M7", 145.640, 65.880],
    ["M7", 149.960, 65.880],
    ["M7", 154.280, 65.880],
    ["M7", 158.600, 65.880],
    ["M7", 162.920, 65.880],
    ["M7", 3.080, 76.680],
    ["M7", 7.400, 76.680],
    ["M7", 11.720, 76.680],
    ["M7", 16.040, 76.680],
    ["M7", 20.360, 76.680],
    ["M7", 24.680, 76.680],
    ["M7", 29.000, 76.680],
    ["M7", 33.320, 76.680],
    ["M7", 37.640, 76.680],
    ["M7", 41.960, 76.680],
    ["M7", 46.280, 76.680],
    ["M7", 50.600, 76.680],
    ["M7", 54.920, 76.680],
    ["M7", 59.240, 76.680],
    ["M7", 63.560, 76.680],
    ["M7", 67.880, 76.680],
    ["M7", 72.200, 76.680],
    ["M7", 76.520, 76.680],
    ["M7", 80.840, 76.680],
    ["M7", 85.160, 76.680],
    ["M7", 89.480, 76.680],
    ["M7", 93.800, 76.680],
    ["M7", 98.120, 76.680],
    ["M7", 102.440, 76.680],
    ["M7", 106.760, 76.680],
    ["M7", 111.080, 76.680],
    ["M7", 115.400, 76.680],
    ["M7", 119.720, 76.680],
    ["M7", 124.040, 76.680],
    ["M7", 128.360, 76.680],
    ["M7", 132.680, 76.680],
    ["M7", 137.000, 76.680],
    ["M7", 141.320, 76.680],
    ["M7", 145.640, 76.680],
    ["M7", 149.960, 76.680],
    ["M7", 154.280, 76.680],
    ["M7", 158.600, 76.680],
    ["M7", 162.920, 76.680],
]
