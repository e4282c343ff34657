release-1.7: the six configurations laid out from RTL with the stream repairs
=============================================================================

A fresh clone of commit 22419d2, with an empty build folder and the locked
limits beside it, ran ``make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release``
on a machine of 15 cores (97 minutes): the six released configurations from
their RTL to GDS, the whole ``signoff run`` with the release bars in two
rounds of three, and the project's own checks::

  SIGNOFF PASS sova_detector_fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff: 0 of 19 steps failed

The figures that ``record`` compared came from run ``release-1.7-record``:
the same ``make signoff`` with ``SIGNOFF_FLAGS=--record`` in a clean clone
of 5100378, whose six databases had the same digests, which renewed
``runs/signoff.csv`` (commit 22419d2). In that run every sign-off passed and
only the sector-start testbench of that commit failed, which 5c0af2c mended.
The hand-off views of the six configurations were built in the record clone
on the same databases, and ``check-views`` passed on each. CI passed on
b9f2f6a in 20 minutes.

================  =============  =========  =======  ========  ======  =========
Configuration     Setup (func)   Hold (FF)  Cells    Power     IR VDD  Util. end
================  =============  =========  =======  ========  ======  =========
fixed base        +46.0 ps       +11.1 ps   48,330   82.35 mW  1.26%   51.8%
ECO revision      +61.9 ps       +8.3 ps    49,828   82.86 mW  1.26%   52.7%
1.0 GHz grade     +32.7 ps       +3.6 ps    49,402   92.20 mW  1.39%   52.6%
compact           +40.4 ps       +9.4 ps    47,660   81.82 mW  1.18%   61.8%
low-power         +42.7 ps       +11.3 ps   48,397   68.84 mW  0.80%   51.9%
spare revision    +45.9 ps       +13.6 ps   49,218   69.03 mW  0.80%   52.5%
================  =============  =========  =======  ========  ======  =========

The digests of the six routed databases are in
``runs/release-1.7-defs.sha256``.

Release 1.7 was not handed off. Its hold steps were written into the
traceback banks and changed the decisions and LLRs of a sector that stalled
inside its hold window, which the bench's stall cases did not show because
their sectors decode almost wholly at the top code. The hold laps of run
``hold-dev`` replace them, and run ``release-1.8`` signs off the result. The
metal-only trial's ``rtl`` item was tried again at f03e013 in this session
and gave the same tool row (8 of 6,846 registers unpaired, 559 s).
