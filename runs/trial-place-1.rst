trial-place-1: first placement of the full RTL
==============================================

The first synthesis of the full RTL at ``WINDOW_BITS`` = 32 gave 42,555 cells
with 6,294 registers (6,974 um2 with the macros). Sized at 46% utilization,
the die is 178.74 x 89.37 um. After timing-driven placement, repair and
legalization there are 45,286 placed cells (1,409 of them buffers), 2,708
taps and 16 macros, at 50.4% of the core.

=================  ==============================
Figure             Value
=================  ==============================
setup WNS (SS)     +42.7 ps, ideal clocks
setup TNS (SS)     0
SLVT share         4.9% (LVT 8,916, RVT 34,145)
static drop        1.24% per rail (default activity, estimate)
scan chains        7 x 893 to 894 flops on clk_det, 37 on clk_cfg
=================  ==============================

The paths with the least margin, from ``make place`` (report
``build/flow/reports/rtl_paths.txt``)::

  +42.7  u_front.u_table.pred_q[17] -> u_metrics.u_whitening.whitened1_q[13]   28 cells
  +48.0  u_front.u_acs.g_state[2].u_state.select_q[0] -> u_acs.dw_records_q[19]
  +48.2  u_back.u_monitor.capture_sample_q[0] -> u_monitor.error_q[8]
  +50.2  u_front.u_table.count_q[0] -> u_table.coefficient_q[*]
  +51.9  u_back.u_reorder.ascending_q -> u_output.fifo_q[27]

No path fails, so no RTL change was made for timing. The ACS recursion itself
is not among the five worst. The placed netlist was proved equal to the RTL
(``make equivalence``, exit 0, with ``scan_en`` held at 0).

What was not checked here: the clock tree, hold at any corner, routing and
the drop at the workload's power. The size decision for ``WINDOW_BITS`` waits
for the clock tree and hold repair, which add buffers: 45,286 placed cells at
32 leave about 2,700 for them before the plan's 48,000.
