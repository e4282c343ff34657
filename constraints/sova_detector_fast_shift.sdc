# sova_detector_fast scan shift mode: the 1.0 GHz speed grade

# Shift is the base's: both clocks at 100 MHz and the same port budgets. Only
# the crossing bounds follow the grade's clk_det period.

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# Define the clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk_det -period 10000 [get_ports clk_det]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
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

# Every scan flop takes SI while the tester shifts.
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set det [at_mean_arrival clk_det]
set cfg [at_mean_arrival clk_cfg]

# Budget the scan data (south)
# The tester drives scan_in and strobes scan_out with 40% of the shift period
# outside, which leaves more than half the period for the wire along the south
# edge and the first and last flops of each chain.
set scan_det_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_det_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$det -max 4000 $scan_det_in
set_input_delay {*}$det -min 0 $scan_det_in
set_output_delay {*}$det -max 4000 $scan_det_out
set_output_delay {*}$det -min 0 $scan_det_out
set_input_delay {*}$cfg -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# Budget the functional ports (clk_det)
# The tester holds the functional ports still during shift. They keep the same
# 40% so that every path into and out of a flop is still timed at the shift clock.
set det_in [get_ports {smp_valid smp_data[*] smp_first smp_last apr_valid apr_llr[*] ext_ready}]
set det_out [get_ports {smp_ready apr_ready ext_valid ext_bit[*] ext_llr[*] ext_first ext_last}]
set_input_delay {*}$det -max 4000 $det_in
set_input_delay {*}$det -min 0 $det_in
set_output_delay {*}$det -max 4000 $det_out
set_output_delay {*}$det -min 0 $det_out

# Budget the functional ports (clk_cfg)
set cfg_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay {*}$cfg -max 4000 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max 4000 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# Bound the clock domain crossings
# No chain crosses between the domains, and the functional crossings keep the
# synchronizers or held registers of functional mode, so they keep its bound
# on wire and logic delay and need no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_cfg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_det]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_det]

# Bound the asynchronous resets
# rst_det_n and rst_cfg_n may move at any time and are released through a
# synchronizer (rst_cfg_n has one on each clock), so they are bounded like a
# crossing.
set async_reset [get_ports {rst_det_n rst_cfg_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_reset
set_false_path -hold -from $async_reset
