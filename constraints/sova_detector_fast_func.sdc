# sova_detector_fast functional mode: the 1.0 GHz speed grade

# The grade keeps the base's ports, outside budgets in absolute time, derates
# and uncertainty; only the clk_det period, the scan port budget (half a
# period) and the crossing bounds (one clk_det period) change.

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# Define the clocks
create_clock -name clk_det -period 1000 [get_ports clk_det]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set det [at_mean_arrival clk_det]
set cfg [at_mean_arrival clk_cfg]

# Budget the sample stream (clk_det, west)
set sample_in [get_ports {smp_valid smp_data[*] smp_first smp_last}]
set_input_delay {*}$det -max 450 $sample_in
set_input_delay {*}$det -min 0 $sample_in
set_output_delay {*}$det -max 450 [get_ports smp_ready]
set_output_delay {*}$det -min 0 [get_ports smp_ready]

# Budget the a priori and extrinsic streams (clk_det, east)
set decoder_in [get_ports {apr_valid apr_llr[*] ext_ready}]
set decoder_out [get_ports {apr_ready ext_valid ext_bit[*] ext_llr[*] ext_first ext_last}]
set_input_delay {*}$det -max 610 $decoder_in
set_input_delay {*}$det -min 0 $decoder_in
set_output_delay {*}$det -max 610 $decoder_out
set_output_delay {*}$det -min 0 $decoder_out

# Budget the register port (clk_cfg, south)
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay {*}$cfg -max 2500 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 2500 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# Budget the scan data (south)
# The chains carry data only in shift mode, where the tester times them. Here
# the ports still reach the first and last flop of each chain, so they get half
# a clk_det period, 500 ps, which keeps those paths short without costing buffers.
# Chain 7 runs on clk_cfg and keeps the same budget.
set scan_det_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_det_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$det -max 500 $scan_det_in
set_input_delay {*}$det -min 0 $scan_det_in
set_output_delay {*}$det -max 500 $scan_det_out
set_output_delay {*}$det -min 0 $scan_det_out
set_input_delay {*}$cfg -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# Bound the clock domain crossings
# clk_det and clk_cfg are asynchronous. Every crossing goes through a two-flop
# synchronizer or a held register, so it needs only a bound on its wire and
# logic delay, and no hold check. The bound is one clk_det period, the
# shortest time a synchronizer's first stage waits for the next edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_cfg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_det]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_det]

# Bound the asynchronous resets
# rst_det_n and rst_cfg_n are asserted at any time and reach only the first
# stage of their synchronizers (rst_cfg_n has one on each clock), so they are
# bounded like a crossing.
set async_reset [get_ports {rst_det_n rst_cfg_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_reset
set_false_path -hold -from $async_reset
