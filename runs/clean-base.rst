clean-base: the base from a fresh clone under the frozen outline
===================================================================

The outline was frozen at RTL freeze, and the locked limits gained a goal on
the die area (16,600 to 16,700 um2). ``flow/floorplan.tcl`` no longer sizes
the die from each synthesis: die and core stay at 182.52 x 91.26 um and
180.36 x 89.10 um, the stage prints the utilization that the netlist gives,
and it stops above 47%. The stop was seen once, on the synthesized netlist
with the bound lowered to 45% (``MAX_UTILIZATION=0.45``); the stage exited
with status 1 and wrote no database::

  floorplan: cells 6210.4 um2, macros 1168.3 um2, die 182.520 x 91.260 um, core 180.360 x 89.100 um, utilization 45.9%
  Error: floorplan.tcl, 47 floorplan: utilization 45.9% is above 45.0%, the netlist no longer fits the frozen outline

With the default bound the same netlist gives 45.9% and the stage goes on.

The run
-------

A fresh clone of commit a9c7251 with an empty build folder ran ``make
signoff THREADS=8``: synthesis, the layout flow to GDS, the whole sign-off
and the project's own checks, in 36 minutes. Nothing failed, so there was
nothing to burn down. Sign-off printed::

  PASS  goals        3 of 3 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS sova_detector: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the own checks::

  scan_shift: chain 7, 37 flops, inverting, 256 bits checked, 0 mismatches
  RESET CHECK PASS: no output unknown in 1194 clk_det and 266 clk_cfg cycles after release
  clock-report: pass, table in build/scripts/clock_report.txt
  own-checks: 4 passed, 0 failed

The database is the one that run final-w32 signed off: the fixed outline
equals the one that the floorplan derived before, and every figure that the
record check compares lies within 2% of ``runs/signoff.csv``, so the file
was not renewed.

=============================  ==========================================
Figure                         clean-base (a9c7251)
=============================  ==========================================
die                            182.52 x 91.26 um, 16,656.8 um2 (goal
                               16,600 to 16,700)
utilization                    45.9% at the floorplan, 51.6% placed
synthesized cells              44,243 (44,156 logic cells), 6,782 flops
placed cells                   48,379
setup slack, func              +14.9 ps SS, +213.1 ps TT, +277.8 ps FF
setup slack, shift             +451.4 ps SS
hold slack                     +9.2 ps FF, +23.9 ps TT, +36.7 ps SS
clk_det at the registers (SS)  248 ps mean (sign-off); clock report 287
                               ps latest, skew 30.0 ps
port registers                 12.8 ps off the mean (sign-off port skew)
clock-pin slew                 39.6 ps
power (workload, TT)           82.4 mW (clock 2.8 mW, macros 59.0 mW)
static drop                    VDD 1.26%
DRC                            0 violations, 0 router violations
bench                          1800.18 Mb/s, latency 139 cycles
coverage                       100% lines, 99.7% branches
mutants                        93.3% and 95.0% (28 of 30, 19 of 20)
SLVT share                     5.1% of 48,379 logic cells
=============================  ==========================================

Margins for the late changes
----------------------------

The late changes touch the ACS recursion, the output LLR path and the
control register. Their margins on this database, and the local cell density
around the ACS array and the output stage, are recorded in
``runs/margins-base.rst`` (``make margins``), which also reads the two worst
paths of the run.
