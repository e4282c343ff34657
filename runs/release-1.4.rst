release-1.4: the cut fix in the four released configurations
===============================================================

A fresh clone of commit 41a9ba2, with an empty build folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
the layout flow of the base to GDS, the fixed base and the ECO revision by
their functional ECOs on the base's routed database (the released edits,
then the cut fix's), the 1.0 GHz grade and the compact derivative from their
RTL to GDS and then by the cut fix's ECO on those databases, the whole
``signoff run`` on the five configurations in two rounds (the four released
ones with ``--release``), the project's own checks on each, the sector-start
testbench, the limit tests, and the comparison of the unchanged databases
with release 1.3::

  SIGNOFF OPEN sova_detector (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_compact: 31 passed; not applicable: antenna, rebuilt, levels
  own-checks: 4 passed, 0 failed    (each of base, fixed base, ECO revision, grade and compact)
  scan_chains: all 6786 scan flops on 8 chains    (fixed base, grade, compact; 6839 ECO revision)
  pin_order: pass, build/compact/cut/flow/final.def keeps the order of compact/pins.txt
  2 listed miss(es): base:cut_rebuild base:cut_apriori
  all other runs passed, logs in build/start
  run fast: +cases=tests/cases +seed=3
    pass, CTRL writes in cycles 190 695 1140 1525, first pairs taken in cycles 398 696 1169 1525
  all limits runs passed
  2 window run(s) failed
  def_digests: pass, every recorded database is unchanged
  signoff: 1 of 15 steps failed

It took 8,815 s. The one failed step is ``make windows``: both of its runs on
the base as frozen's cuts case, a listed miss that must fail, failed in
another way than the target expected. With the cuts case's decoder now
withholding the cutting sectors' a priori pairs, the base deadlocks at
sector 5 (V1) before its ``ERR`` fault (R28) can show, and the target still
expected the ``ERR`` failure; every other window run passed with a latency of
139 cycles against 140 at 20 bits and 148 at 48. The target's expectation was
corrected in befce87, and ``make windows`` in a clean clone of that commit
passed in 388 s (both base cuts runs listed misses ending in the deadlock check, every other run passing with a largest latency of 139 cycles). Commit befce87 differs from 41a9ba2 in that
target and in documents only.

The base as frozen ends open by the four rows of ``signoff/pending``, now
with the two cut-sector runs that it fails. The grade and the compact each
gained the ``frozen`` check against their databases of release 1.3, so they
pass 31 checks. Every released configuration passed ``record`` against the
rows of run ``cut-eco`` in ``runs/signoff.csv``.

Figures
-------

====================================  ============  ============  ============  ============
Figure                                Fixed base    ECO revision  Grade         Compact
====================================  ============  ============  ============  ============
setup, func, SS with OCV (ps)         +39.4         +39.0         +23.0         +48.1
  release 1.3                         +39.5         +38.9         +37.0         +48.1
setup, shift, SS (ps)                 +451.3        +429.8        +306.0        +319.2
hold, FF (ps)                         +9.8          +9.7          +11.4         +3.6
  release 1.3                         +9.8          +9.7          +11.4         +2.2
``apr_ready`` output, SS (ps)         +117.0        +118.6        +35.1         +84.8
cells added by the cut fix            33            33            30            28
all ECO cells added, moved            43, 0         381, 0        30, 0         28, 0
cells removed, nets rerouted          1, 103        53, 1,053     1, 76         1, 109
placed cells                          48,438        48,724        48,784        48,176
static IR drop, VDD (%)               1.26          1.26          1.39          1.18
power of the workload, TT (mW)        82.4          82.5          91.9          81.7
coverage, lines and branches (%)      100, 99.7     100, 99.7     100, 99.7     100, 99.7
mutants, all and control (%)          93.3, 95      93.3, 95      93.3, 95      93.3, 95
====================================  ============  ============  ============  ============

The grade's worst setup path is now the cut fix's gate behind the
``apr_valid`` input buffer, into the a priori head register, and its
``apr_ready`` path keeps +35.1 ps against the 610 ps outside budget at
1.0 ns. Lines of the sign-off reports::

  fast setup/func/SS: 0.022954 ns (at least 0), apr_valid to u_input.apr_head_q[2]$_SDFFE_PP0P_/D
  fast output_setup/func/SS: 0.035067 ns (at least 0), u_input.in_sector_q$_SDFFE_PP0P_/QN to apr_ready
  fix setup/func/SS: 0.03935 ns (at least 0), u_back.u_monitor.capture_bits_q[4]$_SDFF_PP0_/QN to u_back.u_monitor.error_q[17]$_SDFF_PP0_/D
  compact hold/func/FF: 0.003592 ns (at least 0), scan_in[6] to u_back.g_engine[1].u_engine.tracker_state_q[69]$_SDFF_PP0_/SI
  eco goals: eco_cells_changed: 381 (at most 400)
  fast frozen: clock_tree 0 changes; listed 0 frozen.except names that match no change

Databases
---------

``make check-released`` compared the databases that this release leaves
unchanged with release 1.3 and printed the new ones::

  def_digests: fix not compared, now c3c36617...
  def_digests: eco not compared, now 8977f4ac...
  def_digests: fast-cut not compared, now f2d67d16...
  def_digests: compact-cut not compared, now 99c34a87...
  def_digests: base same as recorded (68cc22d5...)
  def_digests: fast same as recorded (ed0e61d1...)
  def_digests: compact same as recorded (14ea5cb0...)

The seven digests are kept in ``runs/release-1.4-defs.sha256``. The
development build of the four cut ECOs (runs ``cut-eco``, at four to eight
threads) gave the same seven digests.

Views
-----

``make views check-views-fix check-views-eco check-views-fast
check-views-compact THREADS=4`` in the same checkout, started once the
release run's databases were built and run beside its sign-off, wrote the
hand-off views of the four released configurations, the grade's and the
compact's from their ECO folders, in 2,361 s and passed the check of the
stand-alone constraints in both modes::

  check-views: pass, build/fix/flow/views
  check-views: pass, build/eco/flow/views
  check-views: pass, build/fast/cut/flow/views
  check-views: pass, build/compact/cut/flow/views

CI
--

A clean clone of 0110ae4, which differs from 41a9ba2 in documents only, ran
``.ci/run`` with an empty home folder beside this release run and passed in
1,536 s.

What changed since 1.3
----------------------

* The interface and the specification state the outcomes of a cutting pair
  that waits, of a priori pairs held at a cut, of a commit beside a sector
  start and the latency's condition (V1, V2, V4, V6), and the rule of a
  free table copy and of an acknowledge during ``rst_cfg_n`` as the RTL has
  them.
* New cases ``pad_starts``, ``cut_waits`` and ``cut_apriori`` with a pad file
  that the bench checks at the ports, ``CLEAR``, ``rst_cfg_n`` sweeps at a
  walking ``clk_cfg`` phase and ``STATUS`` during rebuilds in the sign-off
  bench, six runs of the sector-start bench, ``make limits`` and ``make
  windows`` (run ``cut-tests``).
* eco/cut.patch and its ECO in every released configuration (run
  ``cut-eco``); the base as frozen keeps its RTL and lists its new failing
  runs.

Not run or not checked here: the four-state simulator on the new cases, and
a flat timing run with a parent.
