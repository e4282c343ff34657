fix-dev-2: both revisions with the error-energy fix
=====================================================

After the plan's scan-path fix of run ``fix-dev-1`` (commit a019e75), ``make
fix-final`` and ``make eco-final`` ran the plan and the ECO stage on the base's
final layout of run ``release-1.0``, the fixed base with ``--changes energy``
and the ECO revision with ``--changes boundary,scaling,energy``::

  fix:  eco_plan: 10 cells added, 0 removed, 69 connections
        final: ss setup WNS 29.9 ps, TNS 0.0 ps; hold WNS 36.2 ps, TNS 0.0 ps
        final: ff setup WNS 274.8 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps
  eco:  eco: 348 cells added, 0 resized
        final: ss setup WNS 29.8 ps, TNS 0.0 ps; hold WNS 33.8 ps, TNS 0.0 ps
        final: ff setup WNS 271.5 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

Whole sign-off runs with ``--record`` on both, at seven threads each side by
side, gave::

  SIGNOFF PASS sova_detector_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sova_detector_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote both configurations' rows of ``runs/signoff.csv`` (commit fe359fd).
``make own-checks-fix`` passed all four checks, the scan shift now through
all eight chains (6,785 flops, chain 6 with 967)::

  scan_chains: all 6785 scan flops on 8 chains
  clock_report: clk_det    6764     231     8-9    286.7    269.4    256.7    30.0    101     11.8  pass
  own-checks: 4 passed, 0 failed

The clock line is that of SS. Its parasitics were read while the recording
run rewrote the same folder, so the release run's clock report stands in for
it.

=============================  =====================  =====================  =====================
Figure                         base (release-1.0)     fixed base             ECO revision
=============================  =====================  =====================  =====================
cells added, moved             .                      10, 0                  348, 0 (goal 400)
cells removed, resized         .                      0, 0                   52, 0
nets rerouted                  .                      24                     983
placed cells, flops            48,396, 6,782          48,406, 6,785          48,692, 6,838
setup, func, SS                +39.5 ps               +39.5 ps               +38.9 ps
hold, FF                       +9.8 ps                +9.8 ps                +9.7 ps
power (workload, TT)           82.4 mW                82.4 mW                82.5 mW
coverage, lines and branches   100%, 99.7%            100%, 99.7%            100%, 99.7%
mutants, all and control       93.3%, 95.0%           93.3%, 95.0%           93.3%, 95.0%
=============================  =====================  =====================  =====================

The fixed base's mutants left survivors 11, 19 and 94, and the ECO
revision's 11, 19 and 95, the changes already answered in the verification
notes. ECO survivor 28 of release 1.0, whose proof had run out of time, was
proved this time.
