release-1.0: both revisions signed off from one clean checkout
================================================================

A fresh clone of commit a640653, with an empty build folder and an empty
home folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 71
minutes: synthesis and the layout flow of the base to GDS, the patched copy
and synthesis of the ECO revision, the ECO plan and the ECO stage on the
base's routed database, then ``signoff run --release`` on both
configurations and the project's own checks on both. Nothing failed::

  SIGNOFF PASS sova_detector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own-checks: 4 passed, 0 failed
  own-checks: 4 passed, 0 failed
  signoff: 0 of 4 steps failed

Both sign-off runs passed ``record`` against ``runs/signoff.csv`` (18 and 22
figures). The base equals run ``base-margins`` and the ECO revision run
``eco-dev-3`` in every recorded figure, because each stage is repeatable
with its thread count pinned. The ECO plan added 336 cells (53 flops, 283
gates) and removed 52, and the ECO stage's repair added two slew buffers.
The ECO's frozen check::

  pins 0 changes; pin_order 0 changes; outline 0 changes; clock_tree 0 changes
  figures: cells_added=338 cells_removed=52 cells_resized=0 cells_moved=0 nets_rerouted=991

``make views check-views check-views-eco THREADS=4`` in the same checkout
then wrote the hand-off views of both revisions (GDS, LEF, netlist, SPEF,
the stand-alone constraints of both modes, Liberty at SS, TT and FF) and
passed the check of the stand-alone constraints on both::

  check-views: pass, build/flow/views
  check-views: pass, build/eco/flow/views

A clean clone of the same commit ran ``.ci/run`` with an empty home folder
in 1,081 s, beside the release run, and passed.

=================================  ============================  ============================
Figure                             base                          ECO revision
=================================  ============================  ============================
setup, SS, func and shift          +39.5 ps, +451.4 ps           +38.7 ps, +426.8 ps
hold, FF                           +9.8 ps                       +9.7 ps
clk_det at SS (clock report)       286.7 ps latest, 269.4 mean,  286.7 ps latest, 269.6 mean,
                                   skew 30.0 ps                  skew 30.1 ps
port registers, clock-pin slew     12.7 ps, 39.8 ps              12.7 ps, 43.1 ps
placed cells                       48,396                        48,682 (338 added, 0 moved)
flops, scan chains                 6,782 on 8 chains             6,835 on 8 chains
utilization, SLVT share            51.6%, 5.1%                   51.9%, 5.1%
power (workload, TT)               82.4 mW                       82.5 mW
static drop                        VDD 1.26%, VSS 1.03%          VDD 1.26%, VSS 1.03%
DRC, router violations             0, 0                          0, 0
throughput, latency                1800.2 Mb/s, 139 cycles       1800.2 Mb/s, 139 cycles
coverage                           100% lines, 99.7% branches    100% lines, 99.7% branches
mutants                            93.3%, 95.0%                  90.0%, 95.0%
=================================  ============================  ============================

The ECO revision caught 27 of 30 mutants here against 28 in run
``eco-dev-3``: mutant 28, a change that an earlier run proved has no effect,
counted as a survivor when its proof ran out of time. The bar is 85%.

Not run or not covered: flat timing in a parent and the models against it;
the SRAMs' real fast-corner hold times (typical-only views); a sector cut by
``smp_first`` and a ``CTRL`` write in the cycle that a sector's first pair
is taken (review findings R20 to R22); the revised code's error rate, which
waits for data written with that code.
