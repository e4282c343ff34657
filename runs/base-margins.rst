base-margins: the base repaired to hand-off margins
=====================================================

Run ``clean-base`` signed off with +14.9 ps of setup at SS and +9.2 ps of
hold at FF. Run ``margins-base`` read both paths, and neither margin is one
to hand over:

* The setup path runs from ``u_front.u_metrics.table_select_q[2]`` across
  the east column of traceback SRAMs to ``u_error1.magnitude_q[113]``. An
  OA331x1 drives 12.9 fF across the column (100 ps, 167 ps output slew), and
  20 endpoints behind the same select lie within 50 ps. The flow repaired
  only paths that failed, so the path kept what placement left it.
* The hold path ends at ``wd_in[23]`` of a traceback SRAM. The SRAM's view
  is typical only and gives a flat 50 ps hold time at every slew and corner,
  so 9.2 ps there is 18% of a placeholder, and 15 SRAM inputs kept less than
  15 ps.

The timing ECO stage (``flow/eco.tcl``, commit 0b556c6) now repairs setup to
25 ps at the flow's own timing, which reads about 9 ps below sign-off at SS,
and puts one BUFx2 in front of every SRAM input that keeps less than 15 ps of
hold, round by round. On the clean base the first round buffered 11 SRAM
inputs and the second 6 more::

  eco: round 1, setup 10.2 ps, hold 10.3 ps, limits 18.870, 11 SRAM inputs short of hold
  eco: round 2, setup 30.2 ps, hold 8.1 ps, limits 18.870, 6 SRAM inputs short of hold
  final: placed cells 48396 (clock 248, hold buffers 1007), taps 2783, fillers 247486, macros 16

A first try gave every path 15 ps of hold (``repair_timing -hold_margin``).
It reached +20.2 ps at FF but added 1,208 hold buffers, nearly all on scan
paths between characterized flops, so it was dropped for the SRAM inputs
alone.

The whole ``signoff run signoff/sova_detector.toml -j 8`` on the new database
passed every check but ``record``, because setup moved by more than 2% of the
period::

  fail setup_slack_ns: 0.039476, recorded as 0.01485 (within 0.0222)

``--only slack --record`` renewed the two slack figures in
``runs/signoff.csv``. ``make margins`` on the new database gave the same
figures as ``margins-base`` for every group of the late changes.

===============================  ===================================  ===================================
Figure                           clean-base                           base-margins
===============================  ===================================  ===================================
setup, func, SS                  +14.9 ps, ``table_select_q[2]`` to   +39.5 ps, ``u_monitor.capture_bits_q[4]``
                                 ``u_error1.magnitude_q[113]``        to ``u_monitor.error_q[17]``
hold, FF                         +9.2 ps into SRAM ``wd_in[23]``      +9.8 ps, scan path between two
                                                                      ``u_square0.bit_metric_q`` flops
SRAM inputs, hold at FF          9.2 ps worst, 15 under 15 ps         14.2 ps worst, 3 under 15 ps
placed cells                     48,379 (990 hold buffers)            48,396 (1,007 hold buffers)
power, IR drop, clocks           82.4 mW, VDD 1.26%, skew 26.1 ps     82.4 mW, VDD 1.26%, skew 26.1 ps
===============================  ===================================  ===================================

The SRAM-input figures come from an own session in the layout tool on
sign-off's FF parasitics, reading ``slack_min`` of every SRAM input. The
remaining +9.8 ps hold path lies between two characterized flops on the same
leaf and keeps more than the 4 to 6 ps that flat timing in a parent takes
from a block. Three SRAM inputs keep 14.2 to 15 ps at sign-off against the
flow's 15 ps target, because sign-off's extraction differs slightly from the
flow's. Real fast-corner hold times for the SRAMs would replace this margin;
the views available are typical only.
