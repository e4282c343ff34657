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

# Clock-domain crossings
# The request level crosses into clk_det and the acknowledge level back into
# clk_cfg, each through a two-flop synchronizer whose flops carry the
# synchronous reset of their own domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_regs.ack_q"]
gated_by = ["u_reset_det.stage2_q", "u_reset_cfg.stage2_q"]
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
# acknowledge, gated by the detector-ready flag.
[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_bridge.rdata_q"]
reason = "held while the acknowledge level is high; captured after its synchronizer"

# Both resets are asserted at any time and released through two flops of
# their own domain; rst_det_n also clears the detector-ready flag in the
# clk_cfg domain at once, through two flops with an asynchronous clear.
[[crossing]]
scheme = "reset"
from = ["rst_det_n"]
to = ["u_reset_det.stage1_q", "u_bridge.u_ready.stage1_q", "u_bridge.u_ready.stage2_q"]
modes = ["func"]
reason = "detector reset pin into its synchronizer and the detector-ready flag"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.stage1_q"]
modes = ["func"]
reason = "register port reset pin into its synchronizer"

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
patch = "tests/faults/r4_gate_reset.patch"
command = "make reset-check"
says = "RESET CHECK FAIL"

# Workload for power
[power]
workload = "test=workload"

# Feed points where the parent's M8 straps cross the block's M7 straps, one
# strap of each supply every 10.8 um; written by flow/power_sources.tcl
sources.VDD = [
    ["M7", 3.528, 6.480],
    ["M7", 7.848, 6.480],
    ["M7", 12.168, 6.480],
    ["M7", 16.488, 6.480],
    ["M7", 20.808, 6.480],
    ["M7", 25.128, 6.480],
    ["M7", 29.448, 6.480],
    ["M7", 33.768, 6.480],
    ["M7", 38.088, 6.480],
    ["M7", 42.408, 6.480],
    ["M7", 46.728, 6.480],
    ["M7", 51.048, 6.480],
    ["M7", 55.368, 6.480],
    ["M7", 59.688, 6.480],
    ["M7", 64.008, 6.480],
    ["M7", 68.328, 6.480],
    ["M7", 72.648, 6.480],
    ["M7", 76.968, 6.480],
    ["M7", 81.288, 6.480],
    ["M7", 85.608, 6.480],
    ["M7", 89.928, 6.480],
    ["M7", 94.248, 6.480],
    ["M7", 98.568, 6.480],
    ["M7", 102.888, 6.480],
    ["M7", 107.208, 6.480],
    ["M7", 111.528, 6.480],
    ["M7", 115.848, 6.480],
    ["M7", 120.168, 6.480],
    ["M7", 124.488, 6.480],
    ["M7", 128.808, 6.480],
    ["M7", 133.128, 6.480],
    ["M7", 137.448, 6.480],
    ["M7", 141.768, 6.480],
    ["M7", 146.088, 6.480],
    ["M7", 150.408, 6.480],
    ["M7", 154.728, 6.480],
    ["M7", 159.048, 6.480],
    ["M7", 163.368, 6.480],
    ["M7", 167.688, 6.480],
    ["M7", 172.008, 6.480],
    ["M7", 176.328, 6.480],
    ["M7", 3.528, 17.280],
    ["M7", 7.848, 17.280],
    ["M7", 12.168, 17.280],
    ["M7", 16.488, 17.280],
    ["M7", 20.808, 17.280],
    ["M7", 25.128, 17.280],
    ["M7", 29.448, 17.280],
    ["M7", 33.768, 17.280],
    ["M7", 38.088, 17.280],
    ["M7", 42.408, 17.280],
    ["M7", 46.728, 17.280],
    ["M7", 51.048, 17.280],
    ["M7", 55.368, 17.280],
    ["M7", 59.688, 17.280],
    ["M7", 64.008, 17.280],
    ["M7", 68.328, 17.280],
    ["M7", 72.648, 17.280],
    ["M7", 76.968, 17.280],
    ["M7", 81.288, 17.280],
    ["M7", 85.608, 17.280],
    ["M7", 89.928, 17.280],
    ["M7", 94.248, 17.280],
    ["M7", 98.568, 17.280],
    ["M7", 102.888, 17.280],
    ["M7", 107.208, 17.280],
    ["M7", 111.528, 17.280],
    ["M7", 115.848, 17.280],
    ["M7", 120.168, 17.280],
    ["M7", 124.488, 17.280],
    ["M7", 128.808, 17.280],
    ["M7", 133.128, 17.280],
    ["M7", 137.448, 17.280],
    ["M7", 141.768, 17.280],
    ["M7", 146.088, 17.280],
    ["M7", 150.408, 17.280],
    ["M7", 154.728, 17.280],
    ["M7", 159.048, 17.280],
    ["M7", 163.368, 17.280],
    ["M7", 167.688, 17.280],
    ["M7", 172.008, 17.280],
    ["M7", 176.328, 17.280],
    ["M7", 3.528, 28.080],
    ["M7", 7.848, 28.080],
    ["M7", 12.168, 28.080],
    ["M7", 16.488, 28.080],
    ["M7", 20.808, 28.080],
    ["M7", 25.128, 28.080],
    ["M7", 29.448, 28.080],
    ["M7", 33.768, 28.080],
    ["M7", 38.088, 28.080],
    ["M7", 42.408, 28.080],
    ["M7", 46.728, 28.080],
    ["M7", 51.048, 28.080],
    ["M7", 55.368, 28.080],
    ["M7", 59.688, 28.080],
    ["M7", 64.008, 28.080],
    ["M7", 68.328, 28.080],
    ["M7", 72.648, 28.080],
    ["M7", 76.968, 28.080],
    ["M7", 81.288, 28.080],
    ["M7", 85.608, 28.080],
    ["M7", 89.928, 28.080],
    ["M7", 94.248, 28.080],
    ["M7", 98.568, 28.080],
    ["M7", 102.888, 28.080],
    ["M7", 107.208, 28.080],
    ["M7", 111.528, 28.080],
    ["M7", 115.848, 28.080],
    ["M7", 120.168, 28.080],
    ["M7", 124.488, 28.080],
    ["M7", 128.808, 28.080],
    ["M7", 133.128, 28.080],
    ["M7", 137.448, 28.080],
    ["M7", 141.768, 28.080],
    ["M7", 146.088, 28.080],
    ["M7", 150.408, 28.080],
    ["M7", 154.728, 28.080],
    ["M7", 159.048, 28.080],
    ["M7", 163.368, 28.080],
    ["M7", 167.688, 28.080],
    ["M7", 172.008, 28.080],
    ["M7", 176.328, 28.080],
    ["M7", 3.528, 38.880],
    ["M7", 7.848, 38.880],
    ["M7", 12.168, 38.880],
    ["M7", 16.488, 38.880],
    ["M7", 20.808, 38.880],
    ["M7", 25.128, 38.880],
    ["M7", 29.448, 38.880],
    ["M7", 33.768, 38.880],
    ["M7", 38.088, 38.880],
    ["M7", 42.408, 38.880],
    ["M7", 46.728, 38.880],
    ["M7", 51.048, 38.880],
    ["M7", 55.368, 38.880],
    ["M7", 59.688, 38.880],
    ["M7", 64.008, 38.880],
    ["M7", 68.328, 38.880],
    ["M7", 72.648, 38.880],
    ["M7", 76.968, 38.880],
    ["M7", 81.288, 38.880],
    ["M7", 85.608, 38.880],
    ["M7", 89.928, 38.880],
    ["M7", 94.248, 38.880],
    ["M7", 98.568, 38.880],
    ["M7", 102.888, 38.880],
    ["M7", 107.208, 38.880],
    ["M7", 111.528, 38.880],
    ["M7", 115.848, 38.880],
    ["M7", 120.168, 38.880],
    ["M7", 124.488, 38.880],
    ["M7", 128.808, 38.880],
    ["M7", 133.128, 38.880],
    ["M7", 137.448, 38.880],
    ["M7", 141.768, 38.880],
    ["M7", 146.088, 38.880],
    ["M7", 150.408, 38.880],
    ["M7", 154.728, 38.880],
    ["M7", 159.048, 38.880],
    ["M7", 163.368, 38.880],
    ["M7", 167.688, 38.880],
    ["M7", 172.008, 38.880],
    ["M7", 176.328, 38.880],
    ["M7", 3.528, 49.680],
    ["M7", 7.848, 49.680],
    ["M7", 12.168, 49.680],
    ["M7", 16.488, 49.680],
    ["M7", 20.808, 49.680],
    ["M7", 25.128, 49.680],
    ["M7", 29.448, 49.680],
    ["M7", 33.768, 49.680],
    ["M7", 38.088, 49.680],
    ["M7", 42.408, 49.680],
    ["M7", 46.728, 49.680],
    ["M7", 51.048, 49.680],
    ["M7", 55.368, 49.680],
    ["M7", 59.688, 49.680],
    ["M7", 64.008, 49.680],
    ["M7", 68.328, 49.680],
    ["M7", 72.648, 49.680],
    ["M7", 76.968, 49.680],
    ["M7", 81.288, 49.680],
    ["M7", 85.608, 49.680],
    ["M7", 89.928, 49.680],
    ["M7", 94.248, 49.680],
    ["M7", 98.568, 49.680],
    ["M7", 102.888, 49.680],
    ["M7", 107.208, 49.680],
    ["M7", 111.528, 49.680],
    ["M7", 115.848, 49.680],
    ["M7", 120.168, 49.680],
    ["M7", 124.488, 49.680],
    ["M7", 128.808, 49.680],
    ["M7", 133.128, 49.680],
    ["M7", 137.448, 49.680],
    ["M7", 141.768, 49.680],
    ["M7", 146.088, 49.680],
    ["M7", 150.408, 49.680],
    ["M7", 154.728, 49.680],
    ["M7", 159.048, 49.680],
    ["M7", 163.368, 49.680],
    ["M7", 167.688, 49.680],
    ["M7", 172.008, 49.680],
    ["M7", 176.328, 49.680],
    ["M7", 3.528, 60.480],
    ["M7", 7.848, 60.480],
    ["M7", 12.168, 60.480],
    ["M7", 16.488, 60.480],
    ["M7", 20.808, 60.480],
    ["M7", 25.128, 60.480],
    ["M7", 29.448, 60.480],
    ["M7", 33.768, 60.480],
    ["M7", 38.088, 60.480],
    ["M7", 42.408, 60.480],
    ["M7", 46.728, 60.480],
    ["M7", 51.048, 60.480],
    ["M7", 55.368, 60.480],
    ["M7", 59.688, 60.480],
    ["M7", 64.008, 60.480],
    ["M7", 68.328, 60.480],
    ["M7", 72.648, 60.480],
    ["M7", 76.968, 60.480],
    ["M7", 81.288, 60.480],
    ["M7", 85.608, 60.480],
    ["M7", 89.928, 60.480],
    ["M7", 94.248, 60.480],
    ["M7", 98.568, 60.480],
    ["M7", 102.888, 60.480],
    ["M7", 107.208, 60.480],
    ["M7", 111.528, 60.480],
    ["M7", 115.848, 60.480],
    ["M7", 120.168, 60.480],
    ["M7", 124.488, 60.480],
    ["M7", 128.808, 60.480],
    ["M7", 133.128, 60.480],
    ["M7", 137.448, 60.480],
    ["M7", 141.768, 60.480],
    ["M7", 146.088, 60.480],
    ["M7", 150.408, 60.480],
    ["M7", 154.728, 60.480],
    ["M7", 159.048, 60.480],
    ["M7", 163.368, 60.480],
    ["M7", 167.688, 60.480],
    ["M7", 172.008, 60.480],
    ["M7", 176.328, 60.480],
    ["M7", 3.528, 71.280],
    ["M7", 7.848, 71.280],
    ["M7", 12.168, 71.280],
    ["M7", 16.488, 71.280],
    ["M7", 20.808, 71.280],
    ["M7", 25.128, 71.280],
    ["M7", 29.448, 71.280],
    ["M7", 33.768, 71.280],
    ["M7", 38.088, 71.280],
    ["M7", 42.408, 71.280],
    ["M7", 46.728, 71.280],
    ["M7", 51.048, 71.280],
    ["M7", 55.368, 71.280],
    ["M7", 59.688, 71.280],
    ["M7", 64.008, 71.280],
    ["M7", 68.328, 71.280],
    ["M7", 72.648, 71.280],
    ["M7", 76.968, 71.280],
    ["M7", 81.288, 71.280],
    ["M7", 85.608, 71.280],
    ["M7", 89.928, 71.280],
    ["M7", 94.248, 71.280],
    ["M7", 98.568, 71.280],
    ["M7", 102.888, 71.280],
    ["M7", 107.208, 71.280],
    ["M7", 111.528, 71.280],
    ["M7", 115.848, 71.280],
    ["M7", 120.168, 71.280],
    ["M7", 124.488, 71.280],
    ["M7", 128.808, 71.280],
    ["M7", 133.128, 71.280],
    ["M7", 137.448, 71.280],
    ["M7", 141.768, 71.280],
    ["M7", 146.088, 71.280],
    ["M7", 150.408, 71.280],
    ["M7", 154.728, 71.280],
    ["M7", 159.048, 71.280],
    ["M7", 163.368, 71.280],
    ["M7", 167.688, 71.280],
    ["M7", 172.008, 71.280],
    ["M7", 176.328, 71.280],
    ["M7", 3.528, 82.080],
    ["M7", 7.848, 82.080],
    ["M7", 12.168, 82.080],
    ["M7", 16.488, 82.080],
    ["M7", 20.808, 82.080],
    ["M7", 25.128, 82.080],
    ["M7", 29.448, 82.080],
    ["M7", 33.768, 82.080],
    ["M7", 38.088, 82.080],
    ["M7", 42.408, 82.080],
    ["M7", 46.728, 82.080],
    ["M7", 51.048, 82.080],
    ["M7", 55.368, 82.080],
    ["M7", 59.688, 82.080],
    ["M7", 64.008, 82.080],
    ["M7", 68.328, 82.080],
    ["M7", 72.648, 82.080],
    ["M7", 76.968, 82.080],
    ["M7", 81.288, 82.080],
    ["M7", 85.608, 82.080],
    ["M7", 89.928, 82.080],
    ["M7", 94.248, 82.080],
    ["M7", 98.568, 82.080],
    ["M7", 102.888, 82.080],
    ["M7", 107.208, 82.080],
    ["M7", 111.528, 82.080],
    ["M7", 115.848, 82.080],
    ["M7", 120.168, 82.080],
    ["M7", 124.488, 82.080],
    ["M7", 128.808, 82.080],
    ["M7", 133.128, 82.080],
    ["M7", 137.448, 82.080],
    ["M7", 141.768, 82.080],
    ["M7", 146.088, 82.080],
    ["M7", 150.408, 82.080],
    ["M7", 154.728, 82.080],
    ["M7", 159.048, 82.080],
    ["M7", 163.368, 82.080],
    ["M7", 167.688, 82.080],
    ["M7", 172.008, 82.080],
    ["M7", 176.328, 82.080],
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
    ["M7", 167.240, 11.880],
    ["M7", 171.560, 11.880],
    ["M7", 175.880, 11.880],
    ["M7", 180.200, 11.880],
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
    ["M7", 167.240, 22.680],
    ["M7", 171.560, 22.680],
    ["M7", 175.880, 22.680],
    ["M7", 180.200, 22.680],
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
    ["M7", 167.240, 33.480],
    ["M7", 171.560, 33.480],
    ["M7", 175.880, 33.480],
    ["M7", 180.200, 33.480],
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
    ["M7", 167.240, 44.280],
    ["M7", 171.560, 44.280],
    ["M7", 175.880, 44.280],
    ["M7", 180.200, 44.280],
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
    ["M7", 167.240, 55.080],
    ["M7", 171.560, 55.080],
    ["M7", 175.880, 55.080],
    ["M7", 180.200, 55.080],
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
    ["M7", 167.240, 65.880],
    ["M7", 171.560, 65.880],
    ["M7", 175.880, 65.880],
    ["M7", 180.200, 65.880],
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
    ["M7", 167.240, 76.680],
    ["M7", 171.560, 76.680],
    ["M7", 175.880, 76.680],
    ["M7", 180.200, 76.680],
    ["M7", 3.080, 87.480],
    ["M7", 7.400, 87.480],
    ["M7", 11.720, 87.480],
    ["M7", 16.040, 87.480],
    ["M7", 20.360, 87.480],
    ["M7", 24.680, 87.480],
    ["M7", 29.000, 87.480],
    ["M7", 33.320, 87.480],
    ["M7", 37.640, 87.480],
    ["M7", 41.960, 87.480],
    ["M7", 46.280, 87.480],
    ["M7", 50.600, 87.480],
    ["M7", 54.920, 87.480],
    ["M7", 59.240, 87.480],
    ["M7", 63.560, 87.480],
    ["M7", 67.880, 87.480],
    ["M7", 72.200, 87.480],
    ["M7", 76.520, 87.480],
    ["M7", 80.840, 87.480],
    ["M7", 85.160, 87.480],
    ["M7", 89.480, 87.480],
    ["M7", 93.800, 87.480],
    ["M7", 98.120, 87.480],
    ["M7", 102.440, 87.480],
    ["M7", 106.760, 87.480],
    ["M7", 111.080, 87.480],
    ["M7", 115.400, 87.480],
    ["M7", 119.720, 87.480],
    ["M7", 124.040, 87.480],
    ["M7", 128.360, 87.480],
    ["M7", 132.680, 87.480],
    ["M7", 137.000, 87.480],
    ["M7", 141.320, 87.480],
    ["M7", 145.640, 87.480],
    ["M7", 149.960, 87.480],
    ["M7", 154.280, 87.480],
    ["M7", 158.600, 87.480],
    ["M7", 162.920, 87.480],
    ["M7", 167.240, 87.480],
    ["M7", 171.560, 87.480],
    ["M7", 175.880, 87.480],
    ["M7", 180.200, 87.480],
]
