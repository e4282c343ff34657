metal-trial: a metal-only ECO on the spare revision
====================================================

The metal-only ECO stage (``eco/metal.mk``, ``flow/eco_metal_*``) was proved
on a copy of the low-power revision's final DEF and then qualified by a trial
change on a copy of the spare revision's final DEF. The trial keeps the
function and is not meant for a product: its new net is named
``trial_metal_hold``, its edits are in ``eco/trial/spare_trial.json`` and it
was built in ``build/metal_trial``. No run used more than four threads.

The stage
---------

The stage changes only wires and vias. A mapper reads the start DEF and a
difference in JSON (new cells by function with their nets, reconnections of
existing pins, nets to route again) and picks for each new cell the nearest
free spare of that function within the given distance bounds, measured from
cell centre to cell centre along x plus y. It refuses the difference when no
free spare fits. It writes the pin edits and the list of nets that change.

The routing runs in a scratch session of the layout tool that reads the
patched DEF. Every net that does not change becomes a special net whose
routed shapes, patches and vias are copied one for one into special wires,
so the router keeps them as obstacles. The changed nets lose their wiring
and are routed again by the global and detailed router on M2 to M4, with
antenna cures left out. No filler, repair, placement or sizing runs. The
splice then writes the start DEF with only the changed nets' entries taken
from the scratch DEF and checks that the COMPONENTS section and every other
line below the header are byte-identical to the start. It lists the layers
whose shapes differ.

The netlist is written from the final DEF, the whole design is checked
against the rules, and the GDS is merged as the flow does it. Timing is read
in one session per corner, FF and then SS, with the flow's extraction and
both modes, the constraints read after the wires so that the port budgets
count from the register that sign-off picks at that corner.

Prototype on the low-power revision
------------------------------------

``eco/trial/lp_reroute.json`` routes the nets ``_034409_``, ``_011678_`` and
``_024548_`` again without changing their connections, on a copy of
``build/lp/flow/final.def`` in ``build/metal/start.def`` (body digest
``faaab188...``, whole file equal to the released ``6b3e89b1...``)::

  make metal-eco THREADS=4 METAL_EDITS=eco/trial/lp_reroute.json \
      METAL_START=build/metal/start.def METAL_OUT=build/metal/proto

The stage took 84 s. The session held 54,510 nets with 958,500 shapes, and
the router reported 0 violations. The splice found the COMPONENTS section
(299,597 lines), the special nets and the other 54,510 net entries
identical. The check of the whole final design reported 0 violations, and
the GDS merged with 209 masters and 821,290 instances. ``_034409_`` got its
old route back. Timing was the same as on the start, worst hold at FF
+4.09 ps and worst setup at SS +27.81 ps.

The trial
---------

The start is a copy of the spare revision's ``final.def`` in
``build/metal_trial/start.def``, with body digest (``def_digests.sh``'s
method, from ``DIEAREA`` on) ``116cab79b23cec9158ac7654886e7b5bb6dbba7bd5395edb18800cf97aed7ec5``.
It holds 54 spare groups, and every spare was free::

  make metal-trial THREADS=4

which checks the spare revision's DEF against ``eco/trial/spare_start.sha256``,
copies it to ``build/metal_trial/start.def`` and runs::

  make metal-eco METAL_EDITS=eco/trial/spare_trial.json \
      METAL_START=build/metal_trial/start.def METAL_OUT=build/metal_trial

The candidates came from ``scripts/metal_candidates.tcl`` (pin slacks at FF
and SS on the start) and ``scripts/metal_trial_pick.py``.

.. list-table::
   :header-rows: 1

   * - Edit
     - Old cell and nets
     - Spare, distance
     - Pin changes
   * - Hold buffer (a)
     - ``u_back.u_delay.g_ram[0].u_ram.u_macro/wd_in[27]`` on ``_007576_``
       from ``_050313_`` (INVx3), the SRAM input with the least hold at FF
       (+16.36 ps)
     - ``spare_g53_buf`` (BUFx4), 7.45 um from the driver
     - buffer A from ``spare_g53_low`` to ``_007576_``, Y to the new net
       ``trial_metal_hold``, the macro pin from ``_007576_`` to
       ``trial_metal_hold``
   * - Gate moved (b)
     - ``_075985_`` (NOR2x1) on ``_037610_`` (A), ``net3228`` (B),
       ``_037612_`` (Y)
     - ``spare_g28_nor2`` (NOR2x1), 12.04 um
     - spare A, B and Y to the old nets, the old gate's A and B to
       ``spare_g28_low``, its Y open
   * - Register moved (c)
     - ``u_regs.cw_half_q[5]$_SDFFE_PP0P_`` on ``clk_det`` without a gate,
       D ``_046556_``, QN ``_005782_``
     - ``spare_g35_flop`` (SDFHx1), 4.59 um, on a ``clk_det`` leaf
       without a gate
     - spare D to ``_046556_``, old D to ``spare_g35_low``; the five
       functional loads ``_087127_/B2``, ``_083805_/A``, ``_083754_/C2``,
       ``_050239_/B1`` and ``_050239_/A1`` to the spare's chain net
       ``spare_g35_flop_q``

Both flops keep SI, SE and their places in the chains: ``_005782_`` keeps
``u_regs.cw_half_q[1]/SI`` and ``spare_g35_flop_q`` keeps
``u_regs.sector_count_q[20]/SI``. Eleven nets changed: the three tie-low
nets, ``_007576_``, ``trial_metal_hold``, ``_037610_``, ``net3228``,
``_037612_``, ``_046556_``, ``_005782_`` and ``spare_g35_flop_q``. The
count line of the NETS section went from 54,989 to 54,990, the only line
outside these entries that differs.

The session held 54,979 nets with 970,985 shapes. The router started with 2
violations and ended with 0 after six iterations, with 159 um of new wire
(8 um on M2, 84 on M3, 66 on M4) and 269 vias. The whole final design
checked clean, and the GDS merged with 220 masters and 825,793 instances.
Final DEF body digest ``81825e81...``. A second run of the same command
into ``build/metal_trial/rerun`` wrote a byte-identical ``final.def`` and
``final.v`` and the same timing tables. Its GDS differs in bytes and was not
compared shape by shape.

Changed masks
~~~~~~~~~~~~~

==============================================  ================================
Comparison                                      Layers that differ
==============================================  ================================
DEF wiring of the changed nets (the splice)     M1 V1 M2 V2 M3 V3 M4 V4 M5
GDS, every layer of the whole layout            M2 V1 V2 M3 V3 M4 V4 M5
(``scripts/gds_layer_diff.py``, 5 minutes)
==============================================  ================================

M5 and V4 change only because ``_007576_`` was routed on M5 before and its
old wiring was taken off. On M1 the splice sees the VIA12 enclosures move,
but they stay inside the cells' pin shapes, so the M1 mask is unchanged.
Sign-off counts each VIA12 as an M1 change, though: a frozen run with M1 in
the list (``build/metal_trial/trial_metal_eco_m1.toml``, not kept in the
repository) failed with ``fail layer/M1: 11 changes: _005782_ (VIA12 gone
from 151.767 12.807), _007576_ (VIA12 new at 162.351 69.075), ...``. M1
therefore stays out of the frozen layers. M6 to M9 and V5 to V8 keep every
shape.

Timing
~~~~~~

The stage's own sessions, on the start copy and on the trial, in ps:

=========================  ===============  ===============
Figure                     spare revision   trial
=========================  ===============  ===============
hold at FF, func / shift   +10.12 / +10.12  +10.12 / +10.12
setup at FF, func          +274.09          +274.09
setup at SS, func          +27.20           +27.20
setup at SS, shift         +379.33          +379.11
hold at SS, func           +28.35           +28.35
=========================  ===============  ===============

The worst hold at FF is the hop from ``spare_g00_flop/QN`` to
``u_back.g_engine[1].u_engine.tracker_state_q[102]/SI`` in both. Through
the changed nets:

============================================  =========  =========  =========
Path, worst through the net                   check      start      trial
============================================  =========  =========  =========
``trial_metal_hold`` to ``g_ram[0]`` at FF    hold       +16.36     +39.09
``_007576_`` to ``g_ram[3]/wd_in[27]`` at FF  hold       +19.52     +16.29
``_037612_`` (gate output) at SS              setup      +560.05    +513.84
``_037612_`` at FF                            hold       +105.08    +122.93
``_046556_`` (register D) at SS               setup      +387.85    +384.83
``_046556_`` at FF                            hold       +66.00     +71.20
``spare_g35_flop_q`` (moved loads) at SS      setup      +956.25    +507.56
``spare_g35_flop_q`` at FF                    hold       +20.53     +44.02
``_005782_`` (old QN to its SI) at FF         hold       +41.63     +20.71
============================================  =========  =========  =========

The other macro on ``_007576_`` lost 3.2 ps of hold because the net's new
route is shorter. The old register's QN keeps only its chain hop, which now
drives less load and is faster.

Sign-off of the frozen layers and slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/trial_metal_eco.toml --only frozen,slack --out
build/metal_trial/signoff_frozen -j 4`` took 9 minutes 43 s::

  PASS  frozen       13 of 13 items passed, 223 s
  PASS  slack        36 of 36 items passed, 578 s
  figures: period_ns=1.111 setup_slack_ns=0.035382 hold_slack_ns=0.010923
  SIGNOFF PARTIAL trial_metal_eco (not signed off): 2 passed; ...

Every item of ``frozen`` read 0 changes (base layers, pins, pin order,
outline, clock tree, M6 to M9 and V5 to V8), with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 11. No spare needed an exception. Sign-off read setup
at SS 8.2 ps above the stage and hold at FF 0.8 ps above it.

Failed attempts
---------------

The first layout session routed the prototype's three nets on M2 to M7. The
global router counts the held special wires as blockages in its gcells, so
M2 to M4 looked full and a 6.4 um net went up to M7. The stage now bounds
the changed nets to M4 (``METAL_TOP_LAYER``) and lets the global route end
congested. The detailed router then gave ``_034409_`` its old M3 route.

The first timing session read +0.77 ps of hold at FF on the low-power
revision, against sign-off's +4.96 ps. It had not sourced the platform's
``setRC.tcl``, so the extraction guessed each layer's resistance from its
size and the clock arrivals came out 7 to 12 ps late. With the
layer values the same path reads +4.09 ps, as the timing ECO stage's own
session reads it.

The first patch of the trial wrote the moved macro pin as ``wd_in\[27\]``,
and the layout tool refused the DEF (``ODB-0421``, component pin not
defined). The DEF escapes brackets in instance names but not in pin names,
so the patch now writes instance names as the COMPONENTS section has them.

The first trial moved ``_059131_`` (NAND2x1) onto ``spare_g08_nand2`` and
``u_back.g_engine[1].u_engine.held_q[60]`` onto ``spare_g21_flop``. It
routed clean and kept every slack positive, but its nets ``_016799_``,
``_000550_`` and ``_016800_`` had been routed up to M7, M6 and M5, so taking
their wiring off changed every mask from M1 to M7. The gate and register
were picked again among those whose nets stay on M5 or below.

Full sign-off
-------------

``signoff run signoff/trial_metal_eco.toml --release -j 6`` on the trial of
``make metal-trial`` (run ``metal-trial-1``) passed every check but two::

  FAIL  rtl          5 of 6 items passed, 2114 s
          fail registers: 8 of 6846 registers' next states differ from the RTL: u_regs.cw_half_q[5], u_input.cw_end_position_q[0], ...
          note: 1 registers of the final netlist have no partner: spare_g35_flop
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL trial_metal_eco (not signed off): 29 passed; failed: rtl, record; not applicable: antenna, rebuilt, levels

``equiv`` passed (6 of 6 items), proving the trial's final netlist equal
to the spare revision's synthesized netlist register by register, with the
moved register's function found in the spare. ``rtl`` pairs the final
netlist's registers with the RTL's by name: it compares
``u_regs.cw_half_q[5]``, whose D is now tied low, with the RTL's register of
that name, and takes ``spare_g35_flop`` as a register with no partner, so
the registers that its function feeds differ as well. The check cannot
follow a register moved onto a spare, which is what the trial must show, so
``signoff/pending`` holds ``trial_metal_eco:rtl:registers`` with a reason
that begins ``tool:``. ``record`` had no row yet. Power came out at
69.12 mW, setup at SS +35.4 ps and hold at FF +10.9 ps, the spare
revision's figures, with ``metal_cells_changed`` 0 and
``metal_nets_rerouted`` 11.

With the tool row in place, ``signoff run signoff/trial_metal_eco.toml
--record -j 6`` (no release bars, which refuse an open item and a recorded
run) wrote the trial's row of ``runs/signoff.csv`` and ended open on that
row alone::

  OPEN  rtl          5 of 6 items passed, 1960 s
  SIGNOFF OPEN trial_metal_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, record

``make own-checks-trial`` traced all eight chains of 6,840 flops in the
trial's netlist and shifted 256 bits through each without a mismatch
(``SCAN SHIFT PASS: 8 chains``), and the four-state reset check passed on
its RTL. The stage run again into ``build/metal_trial_check`` with two
threads, from the spare revision's DEF after the digest check, wrote a
byte-identical ``final.def`` and ``final.v`` in 94 s.

Checks seen to fail
-------------------

The mapper refused the trial's difference with a minimum distance of
400 um (``no free nor2 spare fits (54 outside the distance bounds)``). A
frozen run with M1 among the held layers failed on the moved VIA12
enclosures (above). ``make metal-trial-fault`` takes the spare buffer's pin
out of the new net in a copy of the router's DEF, and the splice stops::

  eco_metal_def: FAIL the router changed the connections of trial_metal_hold

Not run
-------

No gate-level simulation of the trial netlist was run apart from
sign-off's ``gatesim``. Antennas were not checked, since the kit has no
antenna rules and the stage runs no antenna cure. A changed net loses all
its old wiring, so every layer that its old route used changes, which
limits which nets a fix can touch while M6 and up stay held.
