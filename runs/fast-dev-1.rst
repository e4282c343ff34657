fast-dev-1: the 1.0 GHz grade from RTL to GDS
=============================================

At commit d425c35, ``make fast-final THREADS=8`` patched a copy of the RTL
with the error-energy fix, synthesized it against the grade's constraints
(``clk_det`` at 1000 ps) and ran the base's layout scripts in
``build/fast/flow`` on the base's outline, pins, macro places and grid. No
grade patch of the RTL and no change of the floorplan or of any repair setting
was made. Synthesis gave 44,570 cells (44,360 for the fixed base at 1111 ps)
with 6,785 registers, and the floorplan 46.1% utilization (45.9%).

The flow's own timing at each stage, at SS for setup and FF for hold, beside
the base's of release 1.1 at 1111 ps::

  stage       grade setup  grade hold   base setup  base hold
  placement   +32.3 ps     (ideal)      +45.3 ps    (ideal)
  cts         +33.3        +15.0        +40.1       +14.9
  groute      +17.5        +8.7         -21.5       +7.9
  route       +22.4        +3.9         +10.2       +10.3
  final       +30.6        +8.7         +30.2       +10.3

The timing ECO stage ran all three rounds, for the SRAM inputs (21, then 12,
then 2 short of 15 ps of hold at FF) and left no rule or antenna violation.
The grade ended with 48,755 placed cells, 254 of them clock cells and 907
hold buffers (the base's final: 48,396, 248 and 1,007).

Sign-off
--------

``signoff run signoff/sova_detector_fast.toml -j 8`` on that layout passed
every check but ``record``, which found no row of the grade in
``runs/signoff.csv``::

  SIGNOFF FAIL sova_detector_fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
  figures: bench_throughput_mbps=2000 bench_latency_cycles=139 setup_slack_ns=0.036964 hold_slack_ns=0.011386 power_mw=91.851

A second run with ``--record`` wrote the row. Its main figures:

==========================================  ============================  =====================
Figure                                      1.0 GHz grade                 fixed base, 900 MHz
==========================================  ============================  =====================
setup, func, SS with OCV                    +37.0 ps                      +39.5 ps
setup, shift, SS                            +306.1 ps                     +451.4 ps
hold, worst corner (FF)                     +11.4 ps                      +9.8 ps
throughput and latency of the workload      2000.0 Mb/s, 139 cycles       1800.2 Mb/s, 139
power of the workload at TT                 91.9 mW                       82.4 mW
static IR drop, worse rail                  1.39%                         1.26%
clk_det insertion at SS, latest and mean    278.7 ps, 269.4 ps            286.7 ps, 269.4 ps
placed cells, SLVT share                    48,755, 7.8%                  48,406, 5.1%
utilization, final                          52.0%                         51.6%
==========================================  ============================  =====================

Own checks and reports
----------------------

``make own-checks-fast`` ran the bench at 1.0 ns and the four own checks with
the grade's limits: scan shift through all eight chains (6,785 flops, 256 bits
each, no mismatch), the four-state reset check, the clock report at every
corner and the figures against 2000 Mb/s. The clock report at SS::

  clock     sinks buffers  levels   latest     mean earliest    skew  ports port off  result
  clk_det    6764     241     8-9    278.7    269.4    260.5    18.2    101      7.7  pass

``make fast-start-bench`` passed at 1.0 ns and ``make fast-start-bench-early``
failed the R22 output check at pair 512, as it must. ``make
threshold-report`` gave the threshold plan and hold figures of the
specification (sections Threshold plan and Hold budget): 7.8% SLVT, 907 hold
buffers with at least +53.7 ps of setup through each, SRAM inputs at +13.7 ps
worst at FF. ``make margins`` with the grade's constraints gave the ACS
region 50.0% mean and 58.1% worst tile density (fixed base 52.3% and 58.3%)
and the output stage 46.9% and 57.0% (46.6% and 59.9%).

Not run here: the hand-off views, which the release run writes. The four SRAM
inputs under the flow's 15 ps hold target keep at least 13.7 ps, and the
stage stopped at its round limit.
