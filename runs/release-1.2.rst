release-1.2: the 1.0 GHz grade signed off beside the two 900 MHz revisions
==========================================================================

A fresh clone of commit e6b3be2, with an empty build folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis and
the layout flow of the base to GDS, the fixed base and the ECO revision by
their functional ECOs on the base's routed database (with the released edits
in ``eco/``), the 1.0 GHz grade from its RTL to GDS, the whole ``signoff
run`` on the four configurations two at a time (the three released ones with
``--release``), the project's own checks on each, the sector-start testbench
at 1.111 ns and, on the grade, at 1.0 ns, and the comparison of the three
900 MHz databases with release 1.1::

  SIGNOFF OPEN sova_detector (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  own-checks: 4 passed, 0 failed    (base, fixed base, ECO revision, grade)
  all runs passed, logs in build/start
  run fast: +cases=tests/cases +seed=3
    pass, CTRL writes in cycles 190 695 1140 1525, first pairs taken in cycles 398 696 1169 1525
  def_digests: pass, every recorded database is unchanged
  signoff: 0 of 11 steps failed

It took 6,329 s. The grade's own checks shifted a pattern through all eight
chains (6,785 flops, no mismatch), passed the four-state reset check, the
clock report at every corner (SS 278.7 ps latest, 18.2 ps skew, port
registers 7.7 ps from the mean) and the figures against its limits::

  SLVT share   7.8% of 48755 logic cells        <= 32%                     pass
  latency      139 cycles                       <= 140                     pass
  throughput   2000.00 Mb/s                     >= 2000                    pass

The base as frozen ends open, as in release 1.1, by the four rows of
``signoff/pending``. Every released configuration passed ``record`` against
``runs/signoff.csv``: the fixed base and the ECO revision against their rows
of release 1.1, the grade against the row of run ``fast-dev-1``. The frozen
check of the two ECOs again counted 10 cells added and 24 nets rerouted
(fixed base) and 348 added, 52 removed and 983 rerouted (ECO revision), with
no change of pins, pin order, outline or clock tree.

``make check-released`` compared the final DEFs without their header lines
with the digests of release 1.1::

  def_digests: base same as recorded (68cc22d5...)
  def_digests: fix same as recorded (44147414...)
  def_digests: eco same as recorded (94432aed...)
  def_digests: pass, every recorded database is unchanged

The grade's final DEF equals that of run ``fast-dev-1`` (ed0e61d1... from
DIEAREA on), so its figures are those of that run. The four digests of this
release are kept in ``runs/release-1.2-defs.sha256``.

Figures of the grade
--------------------

====================================  ===============================  ======================
Figure                                Grade                            Limit
====================================  ===============================  ======================
setup, func, SS with OCV              +37.0 ps at 1000 ps              at least 0
setup, shift, SS                      +306.1 ps                        at least 0
hold, worst corner                    +11.4 ps (FF)                    at least 0
throughput, latency (bench, 1.0 ns)   2000.0 Mb/s, 139 cycles          2000 Mb/s, 140 cycles
clock insertion, skew at SS           278.7 ps latest, 18.2 ps         350 ps, 80 ps
port registers against the mean       7.7 ps                           50 ps
SLVT share                            7.8% of 48,755 cells             32%
static IR drop                        VDD 1.39%, VSS 1.14%             2% per rail
power of the workload at TT           91.9 mW                          .
utilization                           46.1% at floorplan, 52.0% final  46% at the start
coverage, mutants                     100% and 99.7%, 28 of 30 and     90%, 85% and 70%
                                      19 of 20
====================================  ===============================  ======================

Lines of the grade's sign-off report (``build/signoff/sova_detector_fast``)::

  setup/func/SS : 0.036964 ns (at least 0), u_front.u_metrics.copy_q[1]$_SDFF_PP0_/QN to u_front.u_metrics.u_error0.magnitude_q[102]$_SDFF_PP0_/D
  hold/func/SS : 0.029359 ns (at least 0), scan_in[0] to u_front.u_acs.g_state[3].u_state.sigma_q[28]$_SDFF_PP0_/SI
  min_period/func/SS : 0.843 ns (at least 0), u_back.u_banks.g_bank[0].g_slice[0].u_ram.u_macro/clk
  port_skew/func/SS/clk_det : 0.0051293 ns (at most 0.05), u_input.run_apr_en_q$_SDFFE_PP0P_/CLK at 0.2437, mean 0.2488; 0 of 115 port registers over
  slew/func/TT : 45.765 ps (at most 60), u_back.g_engine[0].u_engine.macro_fresh_q$_SDFF_PP0_/CLK; 0 of 6785 pins over
  slew/func/SS : 0 pins over; worst hold8181/Y 0.3176 ns (at most 0.32)
  drop/VDD : 1.3944 % (at most 2), 9.76 mV at u_back.u_delay.g_ram[0].u_ram.u_macro (174.067, 87.264)
  total : 91.85 mW on the run test=workload, mode func, corner TT
  period/clk_det : the workload test=workload runs clk_det at 1 ns, and the mode func signs it off at 1 ns
  bench_throughput_mbps : 2000 (at least 2000)

The worst signal slew at SS, at the output of hold buffer ``hold8181``, is
0.3176 ns against the limit of 0.32 ns. It passes with 2.4 ps to spare, the
narrowest margin of the grade.

``make views check-views-fix check-views-eco check-views-fast THREADS=8``
in the same checkout, after the release run, wrote the hand-off views of the
three released configurations in 781 s and passed the check of the
stand-alone constraints::

  PASS, 112 ports and the whole block agree with the project's constraints within 0.07 ps (fix, func)
  PASS, 112 ports and the whole block agree with the project's constraints within 0.15 ps (ECO, func)
  PASS, 112 ports and the whole block agree with the project's constraints within 0.04 ps (grade, func)
  PASS, 112 ports and the whole block agree with the project's constraints within 5.16 ps (grade, shift)
  check-views: pass, build/fix/flow/views
  check-views: pass, build/eco/flow/views
  check-views: pass, build/fast/flow/views

The grade's views hold its own netlist, LEF, SPEF, GDS, the constraints of
both modes at 1000 ps and Liberty models at SS, TT and FF, each corner
written in a session of its own.

A clean clone of e6b3be2 ran ``.ci/run`` with an empty home folder beside the
release run and passed in 1,893 s. The base's bench check ended SIGNOFF
PARTIAL with the open rows, the fixed base's and the ECO revision's passed,
and the grade's flow through placement passed its checks, equivalence and
the early sign-off::

  SIGNOFF PARTIAL sova_detector_fast (not signed off): 5 passed; not run: design, bench, ...
  exit 0 after 1893 s

That run shared the machine with the release run (load about 20 on 15
cores), and the grade's flow ran after the base's. Commit 19c5ea1 runs the two
flows side by side in CI. A clean clone of e1d7772, which differs from
e6b3be2 in that CI change, one script that hashes the grade's database too,
and documents, ran ``.ci/run`` alone on the machine with an empty home
folder and passed in 1,204 s.

What changed since 1.1
----------------------

* The 1.0 GHz grade: its constraints (``constraints/sova_detector_fast_*.sdc``),
  configuration (``signoff/sova_detector_fast.toml`` with the locked limits),
  design description and make rules (``fast/``), its own checks with its
  limits and its sector-start bench at 1.0 ns. The layout scripts take the
  constraints by ``SDC_NAME``. No RTL patch of the grade was needed.
* The ECO revision's and the fixed base's released edits are kept in
  ``eco/`` and applied as they are, because the plan's order followed the
  string hashing of its process (run ``rebuild-1.1``). The plan's walk now
  follows netlist order.
* The figure check takes its throughput goal from the limits it is given,
  the clock report its constraints and port offset, and the margins report
  its constraints. ``make fast-groups`` and ``make threshold-report`` report
  the grade's timing groups and threshold plan.
* ``make signoff`` runs the four sign-off runs two at a time and ends with
  ``make check-released``. ``make ci`` adds the grade's flow through
  placement, side by side with the base's.

Open
----

* The revised code and the scaling still await the drive maker's and the
  decoder's owners' approval. The SRAM views are typical only.
* Four SRAM data inputs of the grade keep 13.7 to 15.0 ps of hold at FF, under
  the flow's own target of 15 ps, after the timing ECO's last round.
* The sector-start testbench fixes its clock in its locked source, so the
  grade's run uses a copy written by make with the period changed. Its other
  limits of release 1.1 stand.
* One hold buffer of the grade drives a slew of 0.3176 ns at SS, 2.4 ps under
  the 0.32 ns limit.
* The points listed open in release 1.1 stand for all three configurations.
