compact-dev-2: the compact with the fixed base's pin order
==========================================================

At commit 3cdfd0d, ``make compact-final THREADS=8`` built the compact from
RTL to GDS in ``build/compact/flow`` with the settings of run
``compact-dev-1`` and the pin plan, which keeps the fixed base's order and
spacing on each edge and moves each run of pins with the edge. The same
build had been made before from the working tree in another folder, and its
final DEF was equal. ``make compact-pin-order`` and the check on the final
DEF passed on all three edges.

The flow's own timing at each stage, setup at SS and hold at FF, beside the
base's from the same scripts::

  stage                    compact setup  compact hold  base setup  base hold
  placement                +47.3 ps       (ideal)       +45.3 ps    (ideal)
  clock tree               +33.7          +15.0         +40.1       +14.9
  global route, first      +2.1           +7.2          +0.4        +4.7
  global route, repaired   +20.6          +11.9         -21.5       +7.9
  detailed route           +35.2          0.0           +10.2       +10.3
  final (timing ECO)       +35.2          +11.7         +30.2       +10.3
  sign-off                 +48.1          +2.2          +39.5       +9.8

The global-route gate passed with 32.1 ps of setup and 4.0 ps of hold to
spare. The final congestion table showed no overflow on any layer after three
extra passes, with 2.1% of the die above routing capacity (base 3.4%) and the
tightest gcells at (130.0, 67.3) um beside the east column at 121%. The
timing ECO stage ran one round for the hold of 0.0 ps at FF that detailed
routing left, and ended with no rule or antenna violation. The compact ended with 48,149 placed cells, 219 of them
clock cells and 1,264 hold buffers.

Crossings and densities at global route (``make crossings``, ``make
region-density``)::

  column  x (um)           placed  global routes  free M4+M6 (over macros, beside)
  west    98.93..105.01    519     492            948 (537, 411)
  east    129.06..135.14   451     439            907 (502, 405)

  region                 mean    worst 10 um tile
  west of the group      61.8%   70.9%
  group and channel      63.2%   83.7%
  east of the group      63.4%   70.3%

Sign-off
--------

``signoff run signoff/sova_detector_compact.toml -j 8 --record`` passed every
check and wrote the compact's row in ``runs/signoff.csv``::

  SIGNOFF PASS sova_detector_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  figures: bench_throughput_mbps=1800.2 bench_latency_cycles=139 bench_cycles=17420 synth_cells=44344 die_area_um2=13921 core_area_um2=13385 cell_area_um2=7016.7 wire_length_um=2.9122e+05 power_mw=81.683 period_ns=1.111 setup_slack_ns=0.048074 hold_slack_ns=0.002241

  setup/func/SS: 0.048074 ns (at least 0), u_front.u_acs.g_state[15].u_state.select_q[1]$_SDFF_PP0_/QN to u_front.u_acs.dw_records_q[123]$_SDFF_PP0_/D
  hold/func/FF: 0.002241 ns (at least 0), scan_in[6] to u_back.g_engine[1].u_engine.tracker_state_q[69]$_SDFF_PP0_/SI
  slew/func/SS: 0 pins over; worst hold4978/Y 0.28 ns (at most 0.32)
  capacitance/func/SS: 0 pins over; worst _070844_/Y 4.807 fF (at most 23.04)
  port_skew/func/SS/clk_det: 0.0085111 ns (at most 0.05555), ... mean 0.2231; 0 of 115 port registers over
  drop/VDD: 1.1767 % (at most 2), 8.24 mV at u_back.u_delay.g_ram[2].u_ram.u_macro (158.407, 67.248)
  drop/VSS: 1.0424 % (at most 2), 7.3 mV at u_back.u_delay.g_ram[1].u_ram.u_macro (158.407, 72.96)
  die_area_um2/min: 13921 (at least 13800)
  die_area_um2/max: 13921 (at most 14100)

The worst hold path runs from ``scan_in[6]`` to the first flop of chain 6.
Its budget counts from the clock arrival at a reference register, which
sign-off took at 121.5 ps at FF and the flow at 129.9 ps, so the flow read
+11.7 ps where sign-off reads +2.2 ps. The path passes, but its margin is
thin; the next scan inputs follow at +7.5, +9.2 and +11.1 ps.

Own checks and reports
----------------------

``make own-checks-compact`` ran the bench at 1.111 ns and the four own checks
with the compact's limits and a starting utilization of 55%: scan shift
through all eight chains, the four-state reset check, the clock report at
every corner and the figures, then the pin order on the final DEF. All
passed. The clock report::

  corner  latest    mean      earliest  skew     port registers off the mean
  SS      239.8 ps  228.8 ps  213.6 ps  26.2 ps  8.4 ps
  TT      181.8     172.4     164.4     17.4     7.3
  FF      153.3     143.4     133.9     19.4     7.8

  SLVT share   3.6% of 48149 logic cells        <= 32%   pass
  latency      139 cycles                       <= 140   pass
  die          166.86 x 83.43 um, 13921 um2              shown
  utilization  61.7%                            55% at the start
  throughput   1800.18 Mb/s                     >= 1800  pass

``make margins`` on the sign-off parasitics measured the ACS array at 59.2%
mean and 72.6% in its worst tile, (101.0, 11.1)-(111.0, 21.1) um against the
west column, and the output stage at 64.5% and 83.0%, in the channel beside
the east column (fixed base: 52.3% and 58.3%, 46.4% and 59.9%).

``make views-compact check-views-compact`` failed first: the hand-off
constraints, then resolved in the layout tool, took the port budgets from
``u_back.u_reorder.entry_q[147]``, while OpenSTA, which checks them, chose an
ACS register 0.7 ps away, and 133 slacks differed by more than 0.5 ps. Since
commit 354a7ea the constraints are resolved in OpenSTA; the check then passed
within 0.01 ps in both modes, as did the fixed base's, the ECO revision's and
the grade's.

A trial on padding
------------------

One more site of padding on each side of the ACS cells and one on the output
stage's registers and cones (631 cells) were tried at global route in another
folder. The share of the die above routing capacity fell from 2.1% to 1.6%,
but setup at global route fell from +20.6 to -6.4 ps and the ACS registers
spread further into the channel (to x = 127 um from 117 um), so the trial was
not kept.
