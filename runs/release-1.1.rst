release-1.1: cut sectors and sector starts tested, both revisions signed off
=============================================================================

A fresh clone of commit fe359fd, with an empty build folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 96
minutes: synthesis and the layout flow of the base to GDS, the fixed base and
the ECO revision by their functional ECOs on the base's routed database, the
whole ``signoff run`` on the three configurations (the two released ones with
``--release``), the project's own checks on each and the sector-start
testbench::

  SIGNOFF OPEN sova_detector (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own-checks: 4 passed, 0 failed
  own-checks: 4 passed, 0 failed
  own-checks: 4 passed, 0 failed
  all runs passed, logs in build/start
  signoff: 0 of 7 steps failed

The base as frozen ends open, as planned: its cut-sector run fails, and so its
coverage, mutants and gate-level runs cannot be judged, which the four rows of
``signoff/pending`` state. Every other check of the base passed, its
``record`` against release 1.0 included, because its layout is unchanged
(the final DEF equals release 1.0's). Both released configurations passed
``record`` against ``runs/signoff.csv`` (20 figures each), so they equal run
``fix-dev-2`` in every recorded figure. The frozen check of each::

  pins 0 changes; pin_order 0 changes; outline 0 changes; clock_tree 0 changes
  fix: cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24
  eco: cells_added=348 cells_removed=52 cells_resized=0 cells_moved=0 nets_rerouted=983

``make views-fix check-views-fix`` and ``make views-eco check-views-eco`` in
the same checkout (four threads, beside the end of the sign-off run) wrote
the hand-off views of both released revisions and passed the check of the
stand-alone constraints::

  PASS, 112 ports and the whole block agree with the project's constraints within 0.07 ps (fix, func)
  PASS, 112 ports and the whole block agree with the project's constraints within 0.15 ps (ECO, func)
  check-views: pass, build/fix/flow/views
  check-views: pass, build/eco/flow/views

A clean clone of the same commit ran ``.ci/run`` with an empty home folder in
1,305 s, beside the release run, and passed. Its base check ended SIGNOFF
PARTIAL with the open rows, and the fixed base's and the ECO revision's bench
checks passed.

What changed since 1.0
----------------------

* The reference model takes sectors cut short by ``smp_first``, and three
  cases were added: ``cuts`` (both revisions), ``ctrl_start`` (both, with
  ``CTRL[1]`` writes in the ECO revision) and ``cut_runs`` (ECO revision).
  Every vector file of release 1.0 is unchanged.
* The top-level testbench takes cut sectors and plays ``cuts`` in the run
  ``test=drain,cuts`` (ECO: ``test=drain,scaling,cuts``, and ``cut_runs`` in
  ``test=r3,boundary,cut_runs``). The new sector-start testbench places
  ``CTRL`` writes against held and taken first pairs by probes (R21, R22).
* The cut-sector run found a fault of the base (R28): the error energy of a
  cut sector ran on into the next sector's ``ERR``. It is fixed by
  ``eco/fix.patch`` and the plan's new energy change, as a functional ECO on
  the routed base with its own configuration ``signoff/sova_detector_fix.toml``.
  The ECO revision carries the fix too. The plan's first version cut a scan
  chain, which the own scan-shift check found (run ``fix-dev-1``).
* The interface now says what a cut sector reports (R29), and the
  documents describe the fix and the three builds.

What did not change
-------------------

The base RTL (frozen at 8321cc7), the base's layout scripts and constraints,
the ECO stage ``flow/eco_change.tcl`` and the locked limits. The base's
layout equals release 1.0's, and the late changes add the same cells as in
1.0 apart from the 10 of the fix.

================================  =====================  =====================  =====================
Figure                            base as frozen         fixed base             ECO revision
================================  =====================  =====================  =====================
sign-off                          OPEN (4 pending)       PASS, release bars     PASS, release bars
cells added, moved                .                      10, 0                  348, 0 (goal 400)
setup, SS, func and shift         +39.5 ps, +451.4 ps    +39.5 ps, +451.4 ps    +38.9 ps, +426.7 ps
hold, FF                          +9.8 ps                +9.8 ps                +9.7 ps
clk_det at SS (clock report)      286.7 latest, 269.4    286.7 latest, 269.4    286.8 latest, 269.7
                                  mean, skew 30.0 ps     mean, skew 30.0 ps     mean, skew 30.1 ps
port registers, clock-pin slew    12.7 ps, 39.8 ps       12.7 ps, 39.8 ps       12.6 ps, 43.1 ps
placed cells, scan flops          48,396, 6,782          48,406, 6,785          48,692, 6,838
utilization, SLVT share           51.6%, 5.1%            51.6%, 5.1%            51.9%, 5.1%
power (workload, TT)              82.4 mW                82.4 mW                82.5 mW
static drop                       VDD 1.26%, VSS 1.03%   VDD 1.26%, VSS 1.03%   VDD 1.26%, VSS 1.03%
DRC, router violations            0, 0                   0, 0                   0, 0
throughput, latency               1800.2 Mb/s, 139       1800.2 Mb/s, 139       1800.2 Mb/s, 139
coverage                          not judged             100%, 99.7%            100%, 99.7%
mutants                           not judged             93.3%, 95.0%           93.3%, 95.0%
sector-start testbench            pass                   pass                   pass
================================  =====================  =====================  =====================

The base's timing, clock, power and drop figures are those of its sign-off
in this run. Both early runs of the sector-start testbench (the write one
cycle ahead of the take) failed their output check, as they must, in the CI
run.

Not run or not covered: flat timing in a parent and the models against it;
the SRAMs' real fast-corner hold times (typical-only views); a sector that
starts during a pad run; a write to ``CLEAR``; a commit or ``CW_LEN`` write
taking effect at a sector that cuts another; the revised code's error rate,
which waits for data written with that code. One make target,
``fix-bench-4state``, was added after fe359fd, and the four-state runs of
all three RTL variants were run with it outside the release checkout: the
fixed base and the ECO revision pass every run, the base fails
``drain_cuts`` as in Verilator.
