release-1.6: the spare revision and the metal-only trial beside the released configurations
===========================================================================================

A fresh clone of commit f03e013, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release``: the base to GDS, the fixed base
and the ECO revision by their functional ECOs on its routed database, the
1.0 GHz grade and the compact from their RTL and then by the cut fix's ECO,
the low-power revision and the spare revision ``sova_detector_lp_spare``
from their RTL, and the metal-only trial on a copy of the spare revision's
database (``make metal-trial``); the whole ``signoff run`` on the eight
configurations in a round of four (base, fixed base, compact, spare
revision) and a round of four (ECO revision, grade, low-power revision,
trial), the six released ones with ``--release``, on a machine of 15 cores; then the project's own
checks on each, the spare report's and the splice's planted faults, the
sector-start testbench, the limit and window runs, and the comparison of the
eight databases of release 1.5 with their recorded digests. Commit f03e013
differs from the development runs' commits in records and documents only::

  SIGNOFF OPEN sova_detector (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_compact: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp_spare: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The clone stood in a folder without the locked limits beside it, so every
run reported ``lock`` as not applicable, where release 1.5's clone had them.
Once they were linked beside the clone,
``signoff run CONFIG --only lock`` passed on each of the seven
configurations at the same commit (``PASS lock``, 2 or 3 items each), and
``signoff lock`` printed ``LOCK PASS``.

The metal-only trial
--------------------

``make metal-trial`` checked the spare revision's rebuilt DEF against its
recorded digest and made the trial's DEF again, byte for byte as in run
``metal-trial-1``::

  def_digests: spare same as recorded (116cab79b23cec9158ac7654886e7b5bb6dbba7bd5395edb18800cf97aed7ec5)
  eco_metal: 0 rule violations in the router's report
  eco_metal: 0 rule violations in the final design
  metal-eco: wrote build/metal_trial/final.def, final.gds and final.v

Its sign-off run in the second round was stopped by the kernel when the
machine ran out of memory (47 GB) with three other sign-off runs beside it
(``Out of memory: Killed process 5773 (python3)``, after ``design``), so
that step of the make run failed. The trial was then signed off alone at
the same commit in the same checkout, with the locked limits linked, by
``signoff run signoff/trial_metal_eco.toml -j 8`` (1,929 s)::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  frozen       13 of 13 items passed, 327 s
  SIGNOFF OPEN trial_metal_eco (not signed off): 30 passed; open: rtl; not applicable: antenna, rebuilt, levels

The only open item is the ``rtl`` check's pairing of registers by name, the
tool row of ``signoff/pending`` (run ``metal-trial-1``); ``equiv`` passed,
and ``record`` passed against the trial's row. The make file now signs the
trial off alone after the second round (commit 87040ce).

Checks and databases
--------------------

The make run took 12,079 s and ended ``signoff: 1 of 24 steps failed``, the
trial's sign-off above; every other step passed::

  own-checks: 4 passed, 0 failed    (each of base, fixed base, ECO revision, grade, compact, low-power and spare revision)
  scan_chains: all 6840 scan flops on 8 chains    (spare revision and trial)
  SCAN SHIFT PASS: 8 chains    (spare revision and trial, 0 mismatches in each)
  RESET CHECK PASS: no output unknown in 1194 clk_det and 266 clk_cfg cycles after release
  spare_report: PASS
  spare_report: FAIL, 11 checks failed    (group spare_g07 removed)
  spare-report-fault: fails as expected
  metal-trial-fault: fails as expected
  2 listed miss(es): base:cut_rebuild base:cut_apriori
  all other runs passed, logs in build/start    (six runs each on base, fixed, ECO, compact, low-power and spare RTL)
  all limits runs passed
  all window runs passed
  def_digests: spare not compared, now 116cab79b23cec9158ac7654886e7b5bb6dbba7bd5395edb18800cf97aed7ec5
  def_digests: pass, every recorded database is unchanged

``make check-released`` compared the eight databases of release 1.5 (base,
fixed base, ECO revision, the grade and the compact from RTL and after the
cut fix, and the low-power revision) with ``runs/release-1.5-defs.sha256``:
all eight are unchanged. The spare revision's digest equals that of run
``spare-dev-1``. The nine digests are kept in
``runs/release-1.6-defs.sha256``, written by ``scripts/def_digests.sh`` on
this run's build folder, which the script then compared with the new file
and passed.


Figures
-------

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                Fixed base  ECO rev.    Grade       Compact     Low-power   Spare
====================================  ==========  ==========  ==========  ==========  ==========  ==========
setup, func, SS with OCV (ps)         +39.4       +39.0       +23.0       +48.1       +37.6       +35.4
setup, shift, SS (ps)                 +451.3      +429.8      +306.0      +319.2      +389.7      +392.7
hold, FF (ps)                         +9.8        +9.7        +11.4       +3.6        +5.0        +10.9
placed cells                          48,438      48,724      48,784      48,176      48,136      49,100
cell area (um2)                       7,047       7,088       7,110       7,020       7,018       7,120
utilization, final (%)                51.6        51.9        52.0        61.7        51.4        52.1
static IR drop, worse rail (%)        1.26        1.26        1.39        1.18        0.80        0.80
power of the workload, TT (mW)        82.4        82.5        91.9        81.7        68.9        69.1
clock-pin slew, TT (ps)               39.8        46.0        45.8        38.1        50.6        39.2
coverage, lines and branches (%)      100, 99.7   100, 99.7   100, 99.7   100, 99.7   100, 99.7   100, 99.7
mutants, all and control (%)          93.3, 95    93.3, 95    93.3, 95    93.3, 95    93.3, 95    93.3, 95
====================================  ==========  ==========  ==========  ==========  ==========  ==========

Every figure of the five configurations of release 1.5 equals that
release's, and the spare revision's equal those of run ``spare-dev-1``; each
run passed ``record`` against its row of ``runs/signoff.csv``.

Views
-----

``make views check-views-fix check-views-eco check-views-fast
check-views-compact check-views-lp check-views-spare THREADS=4`` in the same
checkout, started once the second round had ended and run beside the checks
below, wrote the hand-off views of the six released configurations and
passed the check of the stand-alone constraints in both modes, in 2,437 s::

  check-views: pass, build/fix/flow/views
  check-views: pass, build/eco/flow/views
  check-views: pass, build/fast/cut/flow/views
  check-views: pass, build/compact/cut/flow/views
  check-views: pass, build/lp/flow/views
  check-views: pass, build/spare/flow/views

The spare revision's views give ``clk_det`` a late mean of 289.0 ps at SS
(272.5 to 311.1 ps over its 6,818 clock pins), 218.8 ps at TT and 182.1 ps
at FF, as in run ``spare-dev-1`` and the integration notes.

What changed since 1.5
----------------------

* The specification's section Spare cells and metal-only fixes and review
  rows M1 to M5; the spare revision (``flow/spares.tcl`` between global
  placement and the stitch, ``spare/``, its sign-off configuration, the
  spare report with its planted fault, a CI check of its placement).
* The metal-only ECO stage (``eco/metal.mk``, ``flow/eco_metal_*``), the
  trial in ``eco/trial/`` with its sign-off configuration and the splice's
  planted fault.
* The commit-after-pad testbench with its planted fault, in CI.
* ``make check-released`` compares the eight databases of release 1.5; the
  README's pictures of the fixed base, the grade and the compact are drawn
  from their released databases.
