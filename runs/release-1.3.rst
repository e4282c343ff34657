release-1.3: the compact derivative signed off beside the three released configurations
=======================================================================================

A fresh clone of commit 391439d, with an empty build folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
the layout flow of the base to GDS, the fixed base and the ECO revision by
their functional ECOs on the base's routed database, the 1.0 GHz grade and
the compact derivative from their RTL to GDS, the whole ``signoff run`` on
the five configurations in two rounds (base, fixed base and compact, then
ECO revision and grade; the four released ones with ``--release``), the
project's own checks on each, the sector-start testbench at 1.111 ns on the
base, fixed, ECO and compact RTL and at 1.0 ns on the grade, and the
comparison of the four earlier databases with release 1.2::

  SIGNOFF OPEN sova_detector (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  own-checks: 4 passed, 0 failed    (each of base, fixed base, ECO revision, grade and compact)
  pin_order: pass, build/compact/flow/final.def keeps the order of compact/pins.txt
  all runs passed, logs in build/start
  run fast: +cases=tests/cases +seed=3
    pass, CTRL writes in cycles 190 695 1140 1525, first pairs taken in cycles 398 696 1169 1525
  def_digests: pass, every recorded database is unchanged
  signoff: 0 of 13 steps failed

It took 8,661 s. The base as frozen ends open, as in release 1.1, by the four
rows of ``signoff/pending``. Every released configuration passed ``record``
against ``runs/signoff.csv``: the compact against the row of run
``compact-dev-2``, the others against their rows of earlier releases.

``make check-released`` compared the final DEFs without their header lines
with the digests of release 1.2::

  def_digests: base same as recorded (68cc22d5...)
  def_digests: fix same as recorded (44147414...)
  def_digests: eco same as recorded (94432aed...)
  def_digests: fast same as recorded (ed0e61d1...)

The compact's final DEF equals that of run ``compact-dev-2`` (14ea5cb0...
from DIEAREA on), so its figures are those of that run. The five digests of
this release are kept in ``runs/release-1.3-defs.sha256``, which ``make
check-released`` reads from commit 80e4b2e on.

Figures of the compact
----------------------

====================================  ===============================  ======================
Figure                                Compact                          Limit
====================================  ===============================  ======================
setup, func, SS with OCV              +48.1 ps                         at least 0
setup, shift, SS                      +318.9 ps                        at least 0
hold, worst corner                    +2.2 ps (FF)                     at least 0
throughput, latency (bench)           1800.2 Mb/s, 139 cycles          1800 Mb/s, 140 cycles
clock insertion, skew at SS           239.8 ps latest, 26.2 ps         350 ps, 80 ps
skew at TT and FF                     17.4 ps, 19.4 ps                 80 ps
port registers against the mean       8.4 ps                           55 ps
SLVT share                            3.6% of 48,149 cells             32%
static IR drop                        VDD 1.18%, VSS 1.04%             2% per rail
power of the workload at TT           81.7 mW                          .
die area                              13,921 um2, 166.86 x 83.43 um    13,800 to 14,100 um2
utilization                           55.2% at floorplan, 61.7% final  55% at the start
coverage, mutants                     100% and 99.7%, 28 of 30 and     90%, 85% and 70%
                                      19 of 20
====================================  ===============================  ======================

Lines of the compact's sign-off report (``build/signoff/sova_detector_compact``)::

  setup/func/SS: 0.048074 ns (at least 0), u_front.u_acs.g_state[15].u_state.select_q[1]$_SDFF_PP0_/QN to u_front.u_acs.dw_records_q[123]$_SDFF_PP0_/D
  hold/func/FF: 0.002241 ns (at least 0), scan_in[6] to u_back.g_engine[1].u_engine.tracker_state_q[69]$_SDFF_PP0_/SI
  setup/shift/SS: 0.31894 ns (at least 0), u_bridge.addr_q[3]$_SDFFE_PP0P_/QN to u_regs.rdata_q[4]$_DFFE_PP_/D
  drop/VDD: 1.1767 % (at most 2), 8.24 mV at u_back.u_delay.g_ram[2].u_ram.u_macro (158.407, 67.248)
  goals: die_area_um2/min: 13921 (at least 13800); die_area_um2/max: 13921 (at most 14100)
  record: hold_slack_ns: 0.002241, recorded as 0.002241 (within 0.0222)

The compact's hold margin at FF is thin: its worst path, from ``scan_in[6]``
to the first flop of chain 6, keeps 2.2 ps, where the flow's own timing read
11.7 ps (run ``compact-dev-2``). The narrowest electrical margins are 40 ps of
slew and 18 fF of capacitance.

Views
-----

``make views check-views-fix check-views-eco check-views-fast
check-views-compact THREADS=8`` in the same checkout, after the release run,
wrote the hand-off views of the four released configurations in 1,853 s
(beside a CI run) and passed the check of the stand-alone constraints in both
modes::

  PASS, 112 ports and the whole block agree with the project's constraints within 0.00 ps (each configuration and mode)
  check-views: pass, build/fix/flow/views
  check-views: pass, build/eco/flow/views
  check-views: pass, build/fast/flow/views
  check-views: pass, build/compact/flow/views

The compact's views hold its own netlist, LEF, SPEF, GDS, the constraints of
both modes and Liberty models at SS, TT and FF, each corner written in a
session of its own. Its ``clk_det`` reaches the clock pins with a late mean
of 234.6 ps at SS, 174.3 ps at TT and 142.9 ps at FF.

CI
--

A clean clone of 5066b88, which holds the compact's flow checks, ran
``.ci/run`` with an empty home folder beside the views of run
``compact-dev-2`` and passed in 1,353 s. A clean clone of 80e4b2e, which adds
the hand-off change, the release-1.3 digests and documents, ran it beside
this release's views and passed in 1,434 s. The compact's flow through
placement passed its floorplan and scan checks, the pin order, equivalence
and the early sign-off::

  pin_order: pass, build/compact/flow/6_place.def keeps the order of compact/pins.txt
  Verdict: EQUIVALENT (exit 0)
  SIGNOFF PARTIAL sova_detector_compact (not signed off): 5 passed; not run: design, bench, ...

What changed since 1.2
----------------------

* The compact derivative: its outline, floorplan settings, pin plan and make
  rules (``compact/``), its configuration (``signoff/sova_detector_compact.toml``
  with the locked limits and its own feed points), its own checks with its
  limits, the pin-order check, and its flow checks in CI beside the base's
  and the grade's.
* The layout scripts take the outline, the macro group's place, the density,
  the padding and the pin plan from a configuration's settings
  (``FLOOR_SETTINGS``), with the base's values by default; the four earlier
  databases rebuild unchanged.
* New reports: ``make crossings`` (wires across each traceback column against
  its free tracks), ``make region-density`` and ``make unit-map``.
* The hand-off constraints are resolved in OpenSTA, which checks them, and
  the hand-off check allows 0.5 ps in both modes.
* ``make signoff`` runs the five sign-off runs in two rounds, adds the
  compact's own checks and compares with release 1.2 (at 391439d) or
  release 1.3 (from 80e4b2e on).

What was not done or stays open
-------------------------------

* The compact's worst hold path keeps 2.2 ps at FF, a scan input's path whose
  budget counts from a reference register that the flow and sign-off place
  8.4 ps apart.
* The compact's ACS array ends at 59.2% mean density (worst tile 72.6%)
  against the fixed base's 52.3%, and its output stage at 64.5% (83.0%). The
  compact keeps no room for ECOs, so this counts only for routing, which
  closed with no violation.
* The 1.0 GHz grade's pins stand on the fixed base's edges but not in its
  order or places, which release 1.2 claimed and did not check. Its database
  is kept unchanged, so it stays so; the integration notes say so.
* Carried from 1.2: approvals outstanding for the revised code and the
  scaling, SRAM views typical only, hand-off SDC numbers at SS only, no flat
  parent timing, the untested request collisions listed in the verification
  document, and the grade's four SRAM inputs under the flow's 15 ps hold
  target.
