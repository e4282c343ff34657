# Gallatin-SOVA detector, low-power revision: the block implementation
# specification's limits with a goal on the workload's power
kind = "block"
kit = "asap7"

# about 48,000 placed cells planned; the bar is twice that
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# macro power taken for static IR drop
[power]
macro_mw.fakeram_32x46 = 1.2
macro_mw.fakeram7_64x28 = 0.9

[timing]
max_delay_ns = 1.1

# clocks by mode
[[timing.clock]]
name = "clk_det"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# sample stream, equalizer adjacent
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# a priori and extrinsic streams, decoder across the die
[[timing.port]]
name = ["apr_*", "ext_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained 2 bits a cycle at 900 MHz
[[goal]]
figure = "bench_throughput_mbps"
min = 1800

# outline at RTL freeze: 2:1 at 46% starting utilization, 182.52 x 91.26 um
[[goal]]
figure = "die_area_um2"
min = 16600
max = 16700

# workload power at TT: about 10% below the fixed base's 82.4 mW
[[goal]]
figure = "power_mw"
max = 74.0
