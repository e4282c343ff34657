release-1.5: the low-power revision beside the four released configurations
===========================================================================

A fresh clone of commit 72f8d9f, with an empty build folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
the layout flow of the base to GDS, the fixed base and the ECO revision by
their functional ECOs on the base's routed database, the 1.0 GHz grade and
the compact derivative from their RTL to GDS and then by the cut fix's ECO on
those databases, the low-power revision ``sova_detector_lp`` from its RTL to
GDS with ``PORT_REFERENCE=ff``, the whole ``signoff run`` on the six
configurations in two rounds of three (the five released ones with
``--release``), the project's own checks on each, the sector-start
testbench, the limit and window runs, and the comparison of the seven
databases of release 1.4 with their recorded digests. Commit 72f8d9f differs
from 645ed4c, which recorded the revision's development runs, in documents
only::

  SIGNOFF OPEN sova_detector (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_compact: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  own-checks: 4 passed, 0 failed    (each of base, fixed base, ECO revision, grade, compact and low-power revision)
  scan_chains: all 6786 scan flops on 8 chains    (fixed base, grade, compact, low-power revision; 6839 ECO revision, 6782 base)
  SCAN SHIFT PASS: 8 chains    (low-power revision, 0 mismatches in each)
  RESET CHECK PASS: no output unknown in 1194 clk_det and 266 clk_cfg cycles after release    (low-power revision, its models)
  pin_order: pass, build/compact/cut/flow/final.def keeps the order of compact/pins.txt
  2 listed miss(es): base:cut_rebuild base:cut_apriori
  all other runs passed, logs in build/start    (six runs each on base, fixed, ECO, compact and low-power RTL)
  run fast: +cases=tests/cases +seed=3
    pass, CTRL writes in cycles 190 695 1140 1525, first pairs taken in cycles 398 696 1169 1525
  all limits runs passed
  all window runs passed    (the base's two cuts runs listed misses, ending in the deadlock check)
  def_digests: lp not compared, now faaab188...
  def_digests: pass, every recorded database is unchanged
  signoff: 0 of 17 steps failed

It took 9,223 s, on a machine of 15 cores. The base as frozen ends open by
the rows of ``signoff/pending``, as in release 1.4. The five released
configurations passed ``record`` against their rows of ``runs/signoff.csv``
(runs ``cut-eco`` and, for the low-power revision, ``lp-dev-2``), and every
figure of the sign-off reports named below equals that of release 1.4 and of
``lp-dev-2``.

Figures
-------

====================================  ============  ============  ============  ============  ============
Figure                                Fixed base    ECO revision  Grade         Compact       Low-power
====================================  ============  ============  ============  ============  ============
setup, func, SS with OCV (ps)         +39.4         +39.0         +23.0         +48.1         +37.6
setup, shift, SS (ps)                 +451.3        +429.8        +306.0        +319.2        +389.7
hold, FF (ps)                         +9.8          +9.7          +11.4         +3.6          +5.0
``apr_ready`` output, SS (ps)         +117.0        +118.6        +35.1         +84.8         +143.7
placed cells                          48,438        48,724        48,784        48,176        48,136
cell area (um2)                       7,047         7,088         7,110         7,020         7,018
utilization, final (%)                51.6          51.9          52.0          61.7          51.4
static IR drop, worse rail (%)        1.26          1.26          1.39          1.18          0.80
power of the workload, TT (mW)        82.4          82.5          91.9          81.7          68.9
coverage, lines and branches (%)      100, 99.7     100, 99.7     100, 99.7     100, 99.7     100, 99.7
mutants, all and control (%)          93.3, 95      93.3, 95      93.3, 95      93.3, 95      93.3, 95
====================================  ============  ============  ============  ============  ============

The low-power revision's power split, beside the fixed base's of the same
run (sign-off's power check, workload at TT):

==========================  ===========  ===========
Figure                      fixed base   low-power
==========================  ===========  ===========
``power_mw``                82.40 mW     68.93 mW
``macro_power_mw``          58.99 mW     45.48 mW
``clock_power_mw``          2.77 mW      2.78 mW
``sequential_power_mw``     8.78 mW      8.82 mW
``combinational_power_mw``  11.85 mW     11.84 mW
``internal_power_mw``       51.40 mW     37.88 mW
``switching_power_mw``      10.89 mW     10.94 mW
``leakage_power_mw``        2.10 mW      2.10 mW
==========================  ===========  ===========

The revision's own clock report, on sign-off's parasitics:

==========  =========  =========  =========  ===========================
Corner      latest     mean       skew       port registers from mean
==========  =========  =========  =========  ===========================
SS          293.8 ps   278.8 ps   30.4 ps    9.4 ps
TT          230.3 ps   212.8 ps   27.4 ps    5.5 ps
FF          198.6 ps   178.8 ps   29.1 ps    4.2 ps
==========  =========  =========  =========  ===========================

Lines of the sign-off reports::

  lp setup/func/SS: 0.037638 ns (at least 0), u_front.u_acs.g_state[5].u_state.select_q[0]$_SDFF_PP1_/QN to u_front.u_acs.dw_records_q[43]$_SDFF_PP0_/D
  lp hold/func/FF: 0.004962 ns (at least 0), u_front.u_acs.dw_records_q[99]$_SDFF_PP0_/QN to u_front.u_metrics.u_square0.bit_metric_q[439]$_SDFF_PP0_/SI
  lp output_setup/func/SS: 0.14368 ns (at least 0), u_reset_det.stage2_q$_DFF_P_/QN to apr_ready
  lp goals power_mw: 68.926 (at most 74)
  lp ir drop/VDD: 0.80029 % (at most 2), 5.6 mV at u_back.u_delay.g_ram[0].u_ram.u_macro (174.067, 87.264)
  lp mutants control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
  compact hold/func/FF: 0.003592 ns (at least 0), scan_in[6] to u_back.g_engine[1].u_engine.tracker_state_q[69]$_SDFF_PP0_/SI
  fast setup/func/SS: 0.022954 ns (at least 0), apr_valid to u_input.apr_head_q[2]$_SDFFE_PP0P_/D

The revision's layout in this run took the same course as ``lp-dev-2``: 3
overflowed edges after repair at global route and none in the final route, 3
markers on M6 at (77.73, 35.07) um after detailed route, three ECO rounds
that buffered 6, 3 and 1 SRAM inputs under the flow's 15 ps hold target, and
the marker pass on 219 nets, after which the router reported 0 rule and 0
antenna violations.

Gates and port hold
-------------------

``make gate-report`` (one session a corner on sign-off's parasitics, 394 s)
and ``make port-hold PORT_REFERENCE=ff`` ran on this build after the release
run and gave the figures of ``lp-dev-2``:

=====================================  ==============  ==============  ==============
Figure, worst of the six gates         SS              TT              FF
=====================================  ==============  ==============  ==============
gate output transition                 41.8 ps         27.8 ps         20.7 ps
macro clock-pin slew                   31.8 ps         26.5 ps         24.0 ps
enable setup at the gate               +245.6 ps       +512.2 ps       +650.4 ps
enable hold at the gate                +294.5 ps       +200.9 ps       +145.0 ps
SRAM input hold                        +72.4 ps        +32.5 ps        +11.4 ps
=====================================  ==============  ==============  ==============

The flow's own session read +15.24 ps of hold from ``scan_in[2]`` and
+14.15 ps from ``cfg_req``, where this run's sign-off read +13.11 and +14.23 ps at FF
(``timing/func/FF/sta.tsv``), as in ``lp-dev-2``, whose record sets each
input's three figures side by side.

Databases
---------

``make check-released`` compared the seven databases of release 1.4 with
``runs/release-1.4-defs.sha256`` and printed the new one::

  def_digests: lp not compared, now faaab188b15516f1080e910ea6df6feffd54fc109ef4325f2f933087c7887dcd
  def_digests: base same as recorded (68cc22d5...)
  def_digests: fix same as recorded (c3c36617...)
  def_digests: eco same as recorded (8977f4ac...)
  def_digests: fast same as recorded (ed0e61d1...)
  def_digests: compact same as recorded (14ea5cb0...)
  def_digests: fast-cut same as recorded (f2d67d16...)
  def_digests: compact-cut same as recorded (99c34a87...)
  def_digests: pass, every recorded database is unchanged

The eight digests are kept in ``runs/release-1.5-defs.sha256``, written by
``scripts/def_digests.sh`` on this run's build folder; the script compared
that build with the new file and passed, and failed on a copy with the
revision's digest changed. ``make check-released`` still compares with
release 1.4's file, as it did in this run.

Views
-----

``make views check-views-fix check-views-eco check-views-fast
check-views-compact check-views-lp THREADS=8`` in the same checkout, after
the release run, wrote the hand-off views of the five released
configurations (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, each
written in a session of its own corner, and the two modes' constraints), the
grade's and the compact's from their ECO folders, in 1,596 s, and passed the
check of the stand-alone constraints in both modes::

  check-views: pass, build/fix/flow/views
  check-views: pass, build/eco/flow/views
  check-views: pass, build/fast/cut/flow/views
  check-views: pass, build/compact/cut/flow/views
  check-views: pass, build/lp/flow/views

The low-power revision's views give ``clk_det`` a late mean of 285.1 ps at SS
(269.2 to 299.4 ps over its 6,765 clock pins), 215.0 ps at TT and 178.7 ps
at FF, as the integration notes state.

CI
--

A clean clone of 72f8d9f ran ``.ci/run`` with an empty home folder and no
other environment than ``PATH``, alone on the machine after the release run
and the views, and passed in 1,241 s (under the 30 minutes that CI is given):
sign-off's bench checks on the base (SIGNOFF PARTIAL by its open rows), the
fixed base and the ECO revision, the sector-start bench with its early and
late runs, the three flows through placement with ``signoff run --early``,
and the low-power revision's ``lock``, ``design``, ``bench`` and
``coverage`` checks (``SIGNOFF PARTIAL sova_detector_lp: 4 passed``), its
gate check and the planted fault, which stopped at 2 ns with ``GATE CHECK
FAIL bank gate 2: 2 rises of its clock for 0 accesses``.

What changed since 1.4
----------------------

* The specification's section Low-power revision, review rows L1 and L2, and
  the revision itself: ``lp/lp.patch`` on the fixed base's RTL with the cut
  fix, its make include and floorplan settings, its sign-off configuration
  with the late-read fault, the gate check with its planted fault.
* The layout flow: with ``PORT_REFERENCE`` set to a corner (the revision
  only), the port budgets take their reference register as sign-off does;
  the timing ECO stage routes again the nets at and across any marker the
  router left. Both leave the released databases unchanged, as the
  comparison above shows.
* ``make gate-report``, ``make port-hold`` and ``make stage-clocks``; CI runs
  the revision's bench, coverage and gate checks beside the flows.

Not run or not checked here: the four-state simulator on the revision's
main bench, and a flat timing run with a parent.
