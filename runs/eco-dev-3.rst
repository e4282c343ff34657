eco-dev-3: the ECO revision signed off on the repaired base
=============================================================

``make eco-final`` at commit 1dc3c96 ran the ECO on the base of run
``base-margins``, with the ECO vectors in ``tests/cases/eco``. The plan
added 336 cells and removed 52; the ECO stage's one repair round buffered
two nets over their slew limit, and the flow's own timing read::

  eco: 338 cells added, 0 resized
  final: ss setup WNS 30.3 ps, TNS 0.0 ps; hold WNS 33.8 ps, TNS 0.0 ps
  final: ff setup WNS 272.4 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps

The whole ``signoff run signoff/sova_detector_eco.toml -j 8 --record`` gave::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS sova_detector_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the configuration's rows of ``runs/signoff.csv``. ``make
own-checks-eco`` on the same database passed all four checks: the scan shift
through all eight chains (6,835 flops, the longest 1,006), the four-state
reset check, the clock report and the figures.

The 53 new flops sit on the leaves of the registers they copy, and the clock
report shows the tree unchanged in buffers and levels: 231 buffers and eight
or nine levels for ``clk_det`` in both revisions, with 6,814 sinks against
the base's 6,761.

=============================  ===================  ===================
Figure                         base-margins         eco-dev-3
=============================  ===================  ===================
cells added, moved             .                    338, 0 (goal 400)
cells removed, resized         .                    52, 0
nets rerouted                  .                    991
placed cells                   48,396               48,682
setup, func, SS                +39.5 ps             +38.7 ps
hold, FF                       +9.8 ps              +9.7 ps
clk_det latest, skew (SS)      286.7 ps, 30.0 ps    286.7 ps, 30.1 ps
power (workload, TT)           82.4 mW              82.5 mW
static drop                    VDD 1.26%            VDD 1.26%
DRC                            0                    0
coverage                       100%, 99.7%          100%, 99.7%
mutants                        93.3%, 95.0%         93.3%, 95.0%
utilization                    51.6%                51.9%
=============================  ===================  ===================

The clock figures of the base column are those of the clock report in run
``clean-base``, whose tree ``base-margins`` keeps; no clock report was run
on ``base-margins`` alone.
