lp-dev: the low-power revision from RTL to sign-off
===================================================

The revision ``sova_detector_lp`` (specification, section Low-power revision)
was laid out twice from RTL by ``make lp-final THREADS=8`` in
``build/lp/flow``, with the base's scripts, constraints, outline, pin plan,
macro places and grid, and signed off each time by ``signoff run
signoff/sova_detector_lp.toml -j 6``. The comparison is the base's layout
from RTL of the release run ``release-1.4`` (clean clone of 41a9ba2), built by
the same scripts; the power comparison is the fixed base of the same run.

Tests on the RTL (run ``lp-tests``)
-----------------------------------

``make lp-bench`` ran the twelve runs of the main bench on the revision's RTL
(``rtl/`` with ``eco/fix.patch``, ``eco/cut.patch`` and ``lp/lp.patch``):
all pass, latency 139 cycles, throughput 1800.2 Mb/s.

The read-lapse check (specification, Read data where the clock stops) was
tried with ``tests/faults/lp_late_read.patch``, which makes the delay line
sample a macro's read data again one cycle late in a stall, on the
revision's RTL:

=============================================  ==================================
Macro models                                   Main bench, twelve runs
=============================================  ==================================
the revision's, with the read lapse            9 fail (``ERR`` or output pairs
                                               differ from the model), 3 pass
the released ones, without the lapse           12 pass
=============================================  ==================================

Without the lapse a stopped clock leaves the read data on ``rd_out``, and the
late sample reads the right word, so the check would be lost; with it the
sample reads X. Sign-off's ``faults`` check plants the same patch and
requires the bench to fail; it did in both sign-off runs below.

``make lp-gate-check`` (``tests/lp/gate_check.sv`` bound into the banks and
the delay line beside the main bench) passed all twelve runs: every gated
clock rose at exactly the ``clk_det`` edges whose enable was its macros'
access or ``scan_en``. ``make lp-gate-check-fault`` plants
``tests/lp/bank_gate_open.patch`` (bank 2's gate never stops) and the
workload run stops at 2 ns with ``GATE CHECK FAIL bank gate 2: 2 rises of its
clock for 0 accesses``. The main bench alone passes all twelve runs with that
fault, since a clock edge without an access changes no output; the gate
check is what sees it.

Run lp-dev-1 (commit b2292dd)
-----------------------------

The first layout took the base's flow unchanged. The tree builder found
``clk_det``'s 6,765 sinks through 18 clock gates (the base's 12 and the six
macro gates) and gave each gated macro net a BUFx16f root and one BUFx12f
leaf per macro clock pin, 22 buffers in all, the gates beside their banks'
and pairs' pins: x = 81.5 um east of the west bank column (its pins face
east), x = 98.6 um west of the east column, and x = 162.2 to 162.4 um beside
the delay macros' west edge.

=======================================  ===================  ===================
Stage figure                             base from RTL        lp-dev-1
=======================================  ===================  ===================
global route, setup at SS                -21.5 ps             +25.1 ps
global route, hold at FF                 +7.9 ps              +6.0 ps
global route, final congestion           0 overflow           0 overflow
final flow timing, setup SS / hold FF    +30.2 / +10.3 ps     +31.5 / +5.7 ps
placed cells (clock, hold buffers)       48,396 (248, 1,007)  48,204 (269, 1,063)
=======================================  ===================  ===================

Sign-off ended SIGNOFF FAIL with 28 checks passed: ``mutants`` could not
read the macro models' parameters (the read lapse was written as a time
literal, ``1.667ns``, which the parser of the mutant check's black boxes
refuses), and ``record`` had no row yet. Every other check passed, with
69.08 mW on the workload, setup +37.3 ps and hold +6.2 ps at FF.

The run showed the flow's port reference off from sign-off's: the flow read
+5.65 ps of hold from ``scan_in[2]`` where sign-off read +10.53 ps on the same
path. The flow chose the reference register of its port budgets over both
corners at once and before any wires were in place; sign-off chooses it in a
session of one corner, on the extracted wires. A session of the FF corner
alone, with the flow's extraction read before the constraints, read +10.33
ps. Changes before the next run:

* 5e2df02: the lapse as a plain real in ns.
* 9343a94: with ``PORT_REFERENCE=ff`` (set for this revision only) the flow
  reads the constraints with the helper seeing the FF scene alone, and reads
  them again once the session's wires are estimated or extracted. Unset, the
  released layouts build as before (``make check-released`` passed on the
  development build with the changed scripts: all seven released databases
  equal release 1.4's).
* d47dff4: the timing ECO stage routes again the nets at and across any
  marker that the router left, up to two passes (see lp-dev-2).

Run lp-dev-2 (commit 321c42e)
-----------------------------

The same RTL and netlist, laid out again from the floorplan with the port
reference (the stage keys carry it, so every stage ran; the stages before the
tree gave the same databases).

=======================================  ===================  ===================
Stage figure                             base from RTL        lp-dev-2
=======================================  ===================  ===================
placement, ideal clocks, setup at SS     +45.3 ps             +22.7 ps
placement, legalized wire length (HPWL)  298.8 mm             305.5 mm
after the tree, SS, estimated wires      308.6 / 293.4 ps,    307.5 / 291.1 ps,
(``make stage-clocks``): latest / mean   skew 21.7 ps,        skew 25.1 ps,
insertion, skew, port registers          3.5 ps               4.3 ps
against the mean
clock buffers, levels                    231, 8 to 9          250, 8 to 10
global route, setup at SS                -21.5 ps             +20.1 ps
global route, hold at FF                 +7.9 ps              +12.7 ps
global route, overflow after repair      6 edges, then 0 in   3 edges, then 0 in
                                         the final route      the final route
detailed route, markers                  0                    3, M6 at (77.7,
                                                              35.2) um
final flow timing, setup SS / hold FF    +30.2 / +10.3 ps     +27.8 / +4.1 ps
                                                              (in-session,
                                                              every endpoint)
placed cells (clock, hold buffers)       48,396 (248, 1,007)  48,136 (269, 1,016)
=======================================  ===================  ===================

The placement, with the ideal clocks of that stage, kept half the base's
setup margin and 2.2% more wire; the paths behind that were not traced,
since the margin came back after the tree and at global route. The tree's figures at the stage
are those of the base within 2.3 ps of
insertion, 3.4 ps of skew and 0.8 ps at the port registers, so the gated
macro pins were balanced with the flops. Setup at global route came out
41.6 ps better than the base's and hold at FF 4.8 ps better; the paths behind
the setup difference were not traced.

The detailed router left three markers on M6 where the clock trunk's third
segment crosses the west bank column beside bank 0's third macro (two
"Rect Only", one "RightWayOnGridOnly", "more nets than tracks"): the trunk's
non-default wire jogs between two tracks there among the buses that cross
the column on M6. The first layout had none there. The timing ECO stage's new
pass took the wires of the 219 nets whose routes cover the markers off and
routed them again: 0 markers. The ECO's three rounds before it each buffered
SRAM inputs that the flow read under its 15 ps hold target (6, 3 and 1
inputs). The stage's in-session summary then read +4.1 ps of hold at FF,
the worst endpoint over the whole design, a scan shift path (sign-off's
worst, +5.0 ps, is the same path). An earlier version of this record gave it
as the figure of ``cfg_req``, which the same session reads at +14.15 ps, as a
new session (``make port-hold``) does and as sign-off does (+14.23 ps); run
``eco-session-hold`` traced it.

Sign-off: ``SIGNOFF PASS sova_detector_lp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`` (the run wrote the revision's row
of ``runs/signoff.csv`` with ``--record``). The faults check passed (the
late-read patch fails the bench).

Figures of lp-dev-2 and the fixed base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===================  ===================
Figure (sign-off)                          fixed base           low-power revision
                                           (``release-1.4``)    (``lp-dev-2``)
=========================================  ===================  ===================
``power_mw``, workload at TT               82.40 mW             68.93 mW
``macro_power_mw``                         58.99 mW             45.48 mW
``clock_power_mw``                         2.77 mW              2.78 mW
``sequential_power_mw``                    8.78 mW              8.82 mW
``combinational_power_mw``                 11.85 mW             11.84 mW
``internal_power_mw``                      51.40 mW             37.88 mW
``switching_power_mw``                     10.89 mW             10.94 mW
``leakage_power_mw``                       2.10 mW              2.10 mW
setup, func, SS                            +39.4 ps             +37.6 ps
setup, shift, SS                           +451.3 ps            +389.7 ps
hold, FF                                   +9.8 ps              +5.0 ps
mean clock arrival at SS (sign-off)        248.5 ps             257.3 ps
skew, port registers (sign-off)            26.1 ps, 12.7 ps     27.2 ps, 12.2 ps
clock-pin slew at TT                       39.8 ps              50.6 ps
static IR drop, worse rail                 1.26%                0.80%
placed cells                               48,438               48,136
cell area                                  7,047 um2            7,018 um2
=========================================  ===================  ===================

The saving is 13.47 mW, against 12.1 mW planned. The macros account for
13.52 mW of it: each 32x46 macro's internal power fell from 2.42 to 1.72 mW
(its clock runs in 71% of the cycles, three steps in four less the
workload's stalls), each 64x28 macro's to 1.17 mW (48%). The plan counted
five idle macros in a cycle with a step, 12.1 mW; the workload's cycles
without a step stop all sixteen. The six gates draw 0.010 mW and the 22
buffers behind them 0.232 mW, which the clock tree's figure holds; it rose by
0.01 mW because the macro pins' 400 fF left the ungated tree. The hold figure
is a shift path from a branch-metric register's QN to the next SI (+5.0 ps at
FF); the scan inputs keep +13.1 ps or more.

Gates (``make gate-report`` on the sign-off parasitics, one session a corner)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==============  ==============  ==============
Figure, worst of the six gates         SS              TT              FF
=====================================  ==============  ==============  ==============
gate output transition                 41.8 ps         27.8 ps         20.7 ps
macro clock-pin slew                   31.8 ps         26.5 ps         24.0 ps
macro pins against the registers'      -6.5 to +0.9    -5.0 to -0.8    -6.4 to -2.2
mean arrival                           ps              ps              ps
enable setup at the gate               +245.6 ps       +512.2 ps       +650.4 ps
enable hold at the gate                +294.5 ps       +200.9 ps       +145.0 ps
SRAM input hold                        +72.4 ps        +32.5 ps        +11.4 ps
=====================================  ==============  ==============  ==============

The enables keep at least 245.6 ps of setup at SS at the gates' own clock
pins, which come ahead of the macro pins by the gate and the two buffers
behind it.
The SRAM inputs keep +11.4 ps of hold at FF at worst (bank 3), under the
flow's own 15 ps target but above sign-off's 0.

Port hold, flow and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-hold PORT_REFERENCE=ff`` times the final database in the flow's
session (both corners, the flow's reference, scan_en free) against sign-off's
FF figures of the same paths:

==============  ===================  ===================  ===================
Input           flow, its own wires  flow, sign-off's     sign-off, FF
                                     FF wires
==============  ===================  ===================  ===================
``scan_in[2]``  +15.24 ps            +13.24 ps            +13.11 ps
``scan_in[7]``  +15.85 ps            +16.14 ps            +16.14 ps
``scan_in[3]``  +21.07 ps            +18.95 ps            +18.91 ps
``scan_in[6]``  +22.72 ps            +21.80 ps            +21.69 ps
``scan_in[5]``  +26.02 ps            +24.07 ps            +23.98 ps
``cfg_req``     +14.15 ps            +14.17 ps            +14.23 ps
==============  ===================  ===================  ===================

On sign-off's wires the flow's reference gives sign-off's figures within
0.13 ps. On its own extraction the flow picks another register near the mean
(``u_regs.committed_pred_q[4]`` where sign-off picks
``u_front.u_metrics.u_square1.bit_metric_q[396]``), and reads up to 2.1 ps
more hold than sign-off at the scan inputs, against 4.9 ps less in lp-dev-1
and 9.5 ps more in the compact's layout (+11.7 against +2.2 ps).

Own checks (``make own-checks-lp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``own-checks: 4 passed, 0 failed``: scan shift through all 8 chains of 6,786
flops, 0 mismatches; four-state reset check with the revision's models
(``RESET CHECK PASS: no output unknown in 1194 clk_det and 266 clk_cfg
cycles after release``); clock report at SS 293.8 ps latest, 278.8 ps mean,
30.4 ps skew, port registers within 9.4 ps of the mean (fixed base 286.7,
269.4, 29.9 and 12.7 ps); SLVT 4.3% of 48,136 cells, latency 139 cycles,
utilization 51.4%, throughput 1800.18 Mb/s.
