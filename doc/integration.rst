Integration of sova_detector
============================

The detector is delivered as a hard block of 182.52 x 91.26 um in ASAP7,
placed and routed flat with the 7.5-track cells and sixteen SRAM macros. It
uses the metal layers M1 to M7 for its signals, its clock and its supply
grid, and nothing above M7. The function and timing of each port are given
in the interface document (Interface of sova_detector).

Revisions
---------

The block is delivered in two revisions with the same outline, ports, pin
edges and layers, SRAM places and timing budgets, each laid out from its own
RTL on the base's outline, pin plan and floorplan. The fixed base (``make
fix-final``) adds to the base as frozen the error-energy fix (the error
monitor restarts its sum at every sector's first step, so
``ERR_LO``/``ERR_HI`` after a sector that cut another short by
``smp_first`` hold that sector's own energy), the cut fix and the stream
repairs (hold steps, the a priori pairs discarded at a
sector start without the a priori input, the exact reference). The ECO
revision adds the same repairs and two late changes (``make eco-final``).
Each revision is a separate set of views, with its own clock tree and its
own pin places along each edge (the west pins span y = 55.1 to 69.0 um on
the fixed base and 46.0 to 55.6 um on the ECO revision), so route to each by
its own LEF. Do not use the base as frozen, which lacks all these repairs and
is no longer built.

==============================  ==============================  ==============================
Item                            Fixed base                      ECO revision
==============================  ==============================  ==============================
Ports                           as in the interface document    the same
``CTRL[1]``                     reserved: reads 0, ignores      ``llr_scale``: reads back as
                                writes                          written, 0 after a detector reset
Run limit next to a codeword    three transitions, as           two transitions in the two bit
boundary                        everywhere                      positions either side
Extrinsic LLRs                  ``ext = L - La``, clamped       scaled by 3/4 before the clamp
                                                                while ``llr_scale`` is 1
Latency, throughput             139 cycles (140 for the         the same
                                sector before a stall held one
                                cycle), 1.8 Gb/s
==============================  ==============================  ==============================

Use the fixed base with the drive maker's present code, whose data may hold a
three-transition run next to a codeword boundary. The ECO revision prunes
those runs, so on data written with the present code it decides such bits
wrongly; it suits only the revised code, which the drive maker has not yet
qualified. The scaling is off after every detector reset, so the ECO
revision gives the base's LLR values until you write 1 to ``CTRL[1]``; the
decoder's owners have not yet approved the scaling. Both approvals are
outstanding at this hand-off. The interface document gives the register and
the rule of each change, and the specification the algorithm.

Cuts and the decoder
~~~~~~~~~~~~~~~~~~~~

Every released configuration carries the cut fix. Where your read channel
cuts a sector with ``smp_first`` (a retry or a servo event) while the
decoder supplies a priori LLRs, the decoder must learn of the cut from the
drive controller, send no a priori pair beyond the cut sector's transferred
sample pairs after the cycle in which the cutting first pair is transferred,
and send the cutting sector's a priori pairs only after it has received the
cut sector's last output pair. The pairs that it sent ahead of the cut (at
most two) have one outcome each way: where the cut sector uses the a priori
input they are its own and the detector drops them; where it does not they
are the cutting sector's and are kept; and pairs held when a sector starts
without the a priori input are discarded. A sector that stalls while the
sector before it is still leaving runs hold steps, so the decoder always
receives that sector's last output pair within 140 cycles of its sample pair
and may wait for it before sending more. The hold steps come in laps of 128,
which leave the stalled sector's decisions and LLRs as they are without the
stall, while its outputs come after the laps, or after the stall if that is
longer, and its pairs offered during the laps wait for their end (Interface,
Latency). Only the first such stall in that time, if it lasts one cycle,
costs the stalled sector that cycle alone; a later one runs laps from its
first cycle. Plan the decoder's buffering for a wait of up to 256 cycles on
``smp_ready`` and ``apr_ready`` after such a stall. The logic in front of ``apr_ready``
and behind ``apr_valid`` keeps their budgets of 610 ps outside the block.

Speed grade
~~~~~~~~~~~

A third configuration, the 1.0 GHz grade ``sova_detector_fast``, has the
fixed base's function at 2.0 Gb/s. It is laid out anew from RTL (``make
fast-final``), with the fixed base's outline, pin edges and layers, clock
entry, SRAM places, supply grid and feed points, so it drops into the same
place in your floorplan, and its views come from ``build/fast/flow``. Its
pins were placed by its own pin step, so their order and places along each
edge differ from the fixed base's (the west pins span y = 61.8 to 73.2 um
against 55.1 to 69.0 um, and the east pins start with ``ext_llr[6]`` rather
than ``ext_valid``). Route to the grade by its own LEF.

==============================  ==============================  ==============================
Item                            Fixed base and ECO revision     1.0 GHz grade
==============================  ==============================  ==============================
``clk_det``                     1111 ps, 900 MHz                1000 ps, 1.0 GHz
Throughput                      1800.2 Mb/s                     2000.0 Mb/s
Outside port budgets            450, 610 and 2500 ps            the same
Port registers against the      within 55 ps                    within 50 ps
mean arrival
Crossing and reset bounds       1.1 ns                          1.0 ns
``clk_cfg``, scan shift         200 MHz, 100 MHz                the same
Function, latency               fixed base: 139 cycles          the fixed base's, 139 cycles
Module, ports, outline, pins    as in the interface document    the same
Netlist and placement           each its own                    its own, so not interchangeable
                                                                cell for cell
Power, sustained workload       82.9 and 82.9 mW at TT          91.8 mW at TT
==============================  ==============================  ==============================

The grade's ``clk_det`` tree arrives at its port registers in 253 ps at SS,
194 ps at TT and 163 ps at FF (sign-off run ``release-1.9``), 5 to 7 ps
later than the fixed base's and about 3 ps earlier than the ECO revision's,
so balance your clocks to the grade's own arrival. Use its own
views and constraints, since its netlist, SPEF and timing models differ from
the fixed base's.

Compact derivative
~~~~~~~~~~~~~~~~~~

A fourth configuration, ``sova_detector_compact``, has the fixed base's
function at 900 MHz on a die of 166.86 x 83.43 um (13,921 um2), 16% less than
the fixed base's, for SoCs that carry two detectors. It is laid out from
RTL (``make compact-final``), and its views come from ``build/compact/flow``.
Its ports, pin edges and layers, clock entry, constraints and timing
budgets are the fixed base's. Its pins were placed by its own pin step on the
shorter edges, so their order and spacing along each edge differ from the
fixed base's.

==========================================  =====  =====  ==========================
Ports of the compact                        Edge   Layer  Place along the edge
==========================================  =====  =====  ==========================
``clk_det``                                 south  M5     x = 3.0
``rst_det_n``                               south  M5     x = 9.1
``smp_*``                                   west   M4     y = 54.5 to 65.3
``apr_*``, ``ext_*``                        east   M4     y = 47.0 to 55.8
``clk_cfg``, ``rst_cfg_n``, ``cfg_*``,      south  M5     x = 50.1 to 117.1
``scan_en``, ``scan_in``, ``scan_out``
``VDD``, ``VSS``                            top    M7     straps over the whole height
==========================================  =====  =====  ==========================

==============================  ==============================  ==============================
Item                            Fixed base                      Compact derivative
==============================  ==============================  ==============================
Die                             182.52 x 91.26 um               166.86 x 83.43 um
SRAM places                     traceback columns at x = 73.1   traceback columns at x = 98.9
                                and 103.4 um, delay macros in   and 129.1 um, delay macros in
                                the north-east corner           the north-east corner
Supply feed points              on its M7 straps every 10.8 um  the same rule on its own straps
                                                                (304 VDD and 266 VSS points)
``clk_det`` at the port         246 ps at SS, 187 at TT,        216 ps at SS, 162 at TT,
registers                       157 at FF                       135 at FF
Power, sustained workload       82.9 mW at TT                   81.7 mW at TT
Netlist and placement           its own                         its own, so not interchangeable
                                                                cell for cell
==============================  ==============================  ==============================

Balance your clocks to the compact's own arrival at its port registers
(sign-off run ``release-1.9``), which is 23 to 31 ps earlier than the fixed
base's. The compact keeps no room for the late changes. If the drive maker
and the decoder's owners approve them, they come to the compact as RTL at its
next layout.

Low-power revision
~~~~~~~~~~~~~~~~~~

A fifth configuration, ``sova_detector_lp``, has the fixed base's function
with the cut fix at 900 MHz and stops the clock of each SRAM macro in every
cycle in which it is neither read nor written. It is laid out anew from RTL
(``make lp-final``) on the fixed base's outline, pin plan, macro places and
grid, and its views come from ``build/lp/flow`` (``make views-lp``). Its
ports, pin edges and layers, clock entry, constraints, timing budgets and
latency are the fixed base's, and so is every register and stream rule of
the interface document. Its pins were placed by its own pin step, so their
order along each edge differs from the fixed base's (the west pins span
y = 64.1 to 71.1 um and the east pins 54.8 to 62.5 um).

==============================  ==============================  ==============================
Item                            Fixed base                      Low-power revision
==============================  ==============================  ==============================
Power, sustained workload       82.9 mW at TT                   69.3 mW at TT (run
                                                                ``release-1.9``)
SRAM clock pins                 on the ungated ``clk_det``      behind six clock gates, one a
                                tree, clocked in every cycle    traceback bank and one a pair
                                                                of delay macros, clocked only
                                                                in cycles with an access
                                                                (and in scan shift)
``clk_det`` at the port         246 ps at SS, 187 at TT,        259 ps at SS, 199 at TT,
registers (sign-off's mean)     157 at FF                       167 at FF
Static IR drop, worse rail      1.26%                           0.80%
Netlist and placement           its own                         its own, so not interchangeable
                                                                cell for cell
==============================  ==============================  ==============================

The gates change no port behaviour: the power falls most where the input
stalls, since then no SRAM clock runs. Balance your clocks to the
revision's own arrival at its port registers, 10 to 13 ps later than the
fixed base's. Its views give ``clk_det`` a late mean of 288.9 ps at SS
(274.5 to 303.8 ps, the SRAM clock pins included), 217.8 ps at TT and 180.7
ps at FF, and an early mean of 246.0 ps at SS, and ``clk_cfg`` a late mean of
47.3 ps at SS. With a supply plan that counts the block's dynamic power, use
the revision's figure; the limits' 1.2 and 0.9 mW per macro for the static
drop stay as for the fixed base.

Spare revision and metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sova_detector_lp_spare`` is the low-power revision laid out again from
its RTL (``make spare-final``) with 54 groups of spare cells, so that a fix
after tape-out can be made in metal. Its function, ports, pins, outline,
macro places, grid, constraints and limits are the low-power revision's,
and its views come from ``build/spare/flow`` (``make views-spare``, checked
by ``make check-views-spare``).

==============================  ==============================  ==============================
Item                            Low-power revision              Spare revision
==============================  ==============================  ==============================
Spare cells                     none                            540 spares and 54 tie cells,
                                                                every point of the cell area
                                                                within 15 um of each kind
Scan chains                     6,952 flops                     7,006 flops: the 54 spare
                                                                flops shift with the rest
``clk_det`` sinks               6,931                           6,984
``clk_det`` late mean at the    288.9 ps at SS, 217.8 at TT,    287.4 ps at SS, 216.1 at TT,
views                           180.7 at FF                     179.1 at FF
Power, sustained workload       69.3 mW at TT                   69.5 mW at TT (run
                                                                ``release-1.9``)
Netlist and placement           its own                         its own, so not interchangeable
                                                                cell for cell
==============================  ==============================  ==============================

The spares change no port behaviour. A spare flop holds 0 in functional
mode, and in shift it is one more stage of its chain, so a test program for
this revision must count the chains' lengths from its netlist. Balance your
clocks to the revision's own arrival, about 1 ps earlier than the
low-power revision's. ``make spare-report`` lists the spares by kind and
region, each spare flop's clock, and the farthest point from a spare of each
kind, on the final database.

To make a metal-only fix, write the netlist difference (``eco/trial`` holds
the format's example and ``flow/eco_metal_map.py`` its rules) and run::

  make metal-eco METAL_EDITS=your_change.json METAL_START=build/spare/flow/final.def \
      METAL_OUT=build/your_fix

The stage maps each new cell onto the nearest free spare of its function,
rewires the pins and tie-offs, routes only the changed nets in a session
where every other net is held, and writes ``final.def``, ``final.gds``,
``final.v``, the timing at FF and SS and ``masks.json``, which names the
metal and via layers that changed. It never adds, moves or resizes a cell,
so a fix that needs more than the spares give is no metal-only fix. Sign the
result off with a configuration like ``signoff/trial_metal_eco.toml``, whose
frozen check holds the base layers, pins, outline and clock tree to the start
and the unchanged layers to their shapes.

Outline and pins
----------------

Coordinates are in um from the lower-left corner of the die, and the final
DEF gives the exact place of every pin. The core lies 1.08 um inside the die
on every side. The table gives the fixed base's pins. Every configuration
keeps these edges and layers, but its own pin step sets the order and places
along each edge.

==========================================  =====  =====  ==========================
Ports                                       Edge   Layer  Place along the edge
==========================================  =====  =====  ==========================
``clk_det``                                 south  M5     x = 3.0
``rst_det_n``                               south  M5     x = 10.0
``smp_*``                                   west   M4     y = 55.1 to 69.0
``apr_*``, ``ext_*``                        east   M4     y = 52.2 to 62.0
``clk_cfg``, ``rst_cfg_n``, ``cfg_*``,      south  M5     x = 54.8 to 127.7
``scan_en``, ``scan_in``, ``scan_out``
``VDD``, ``VSS``                            top    M7     straps over the whole height
==========================================  =====  =====  ==========================

The sample stream faces the equalizer on the west, and the a priori and
extrinsic streams face the LDPC decoder on the east, below the four delay
macros in the north-east corner. Every signal port has a buffer of its own
inside the block.

Clocks
------

``clk_det`` enters at the south-west corner, beside the clock synthesizer of
the front end. A trunk of four buffers on wide M5 and M6 wires carries it
about 142 um to the centre of its sinks. From there a balanced tree of about
250 buffers, whose upper levels also run on M5 and M6, drives the 6,915
flops, the fifteen clock gates and the clock pins of all sixteen SRAMs. The
SRAMs hang on the same tree as the registers, so they are clocked with the
registers and not ahead of them. ``clk_cfg`` drives only the register
bridge, through a small tree by the south pins.

The table gives the mean arrival of each clock at the port registers, which
is the insertion delay that you balance the equalizer's and the decoder's
clocks against. The port budgets in the block's constraints count from this
mean, so a port meets its budget when your clock reaches the far register at
the same time.

=======  ==================  ==================
Corner   ``clk_det``         ``clk_cfg``
=======  ==================  ==================
SS       246 ps              54 ps
TT       187 ps              40 ps
FF       157 ps              33 ps
=======  ==================  ==================

The registers of ``clk_det`` lie within 32 ps of each other, its port
registers within 13 ps of the mean at every corner, and the clock pins see
at most 38 ps of slew at TT. The figures are those of the fixed base in the
release sign-off run ``release-1.9`` on the final layout, with extracted
wires and 5% derates. The ECO revision has its own tree for its 7,006 flops,
54 more than the fixed base. Its ``clk_det`` reaches the port registers in
256 ps at SS, 196 ps at TT and 165 ps at FF, 8 to 10 ps later than the
fixed base's, and its ``clk_cfg`` in 41, 30 and 25 ps. Its registers lie
within 31 ps of each other and its clock-pin slew at TT is 37.5 ps. Balance
your clocks to the arrival of the revision that you use.

Supply grid
-----------

The block's grid runs from the M1 and M2 rails through M5 and M6 straps
every 5.4 um to M7 straps 0.544 um wide every 4.32 um, one ``VDD`` and one
``VSS`` strap in each pitch. The ``VSS`` straps are centred at
x = 3.080 + 4.32 k um and the ``VDD`` straps at x = 3.784 + 4.32 k um, and
each runs the whole height of the core. Each SRAM has its own denser M5
straps (every 1.08 um) and M6 straps (every 1.35 um) under the M7 straps.

Your grid must reach the block on M8 straps across the M7 straps, one
``VDD`` strap every 10.8 um and one ``VSS`` strap halfway between, with a V7
via onto every M7 strap of the same supply that it crosses:

======  ===================================  ======================
Supply  M8 strap centres                     Feed points
======  ===================================  ======================
VDD     y = 6.48 + 10.8 k um, k = 0 to 7     336
VSS     y = 11.88 + 10.8 k um, k = 0 to 7    336
======  ===================================  ======================

The sign-off feeds the block at exactly these crossings, listed under
``[power] sources`` in ``signoff/sova_detector.toml`` (written by
``flow/power_sources.tcl``). If your straps stand on another pitch, run that
script with ``FEED_PITCH`` set to it, and run the sign-off again.

IR budget
~~~~~~~~~

The block takes 82.9 mW at TT on the sustained workload (run ``release-1.9``,
fixed base; 82.9 mW in the ECO revision).
Of that, 59.0 mW is in the SRAMs, their Liberty power together with the
1.2 mW for each 32x46 and 0.9 mW for each 64x28 macro that the specification
adds. Its own static
drop, from the feed points to the cells, must stay within 2% of the supply on
each rail:

======  ===================  ==============================================
Rail    Static drop          Worst place
======  ===================  ==============================================
VDD     8.8 mV (1.26%)       top 64x28 delay macro, at (174.1, 87.3)
VSS     7.2 mV (1.03%)       second 64x28 delay macro, at (174.1, 80.8)
======  ===================  ==============================================

The drop in your grid down to the feed points comes on top of these, so your
share of the chip's budget is what remains of it after the block's 2%.

Layers
------

Signals and the clock stay on M1 to M7, and the grid ends on M7. You can
route over the block on M8 and above, apart from the feed straps. The SRAMs
have no layout in the kit, so they stay as empty cells in the GDS, and their
LEF views give their pins and obstructions.

Timing views
------------

The block is timed in two modes, functional (``func``) and scan shift
(``shift``), at three corners of the cell libraries: SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C). ASAP7 has one set of extraction rules,
which serves every corner. The SRAMs have a typical Liberty view only, which
the constraints derate by 10%, so every path into or out of a macro is an
estimate.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the six released configurations with the
same commands, each from its own routed database: the fixed base from
``build/fix/flow/final.odb`` into ``build/fix/flow/views``, the ECO revision
from ``build/eco/flow/final.odb`` into ``build/eco/flow/views``, the grade
from ``build/fast/flow/final.odb`` into ``build/fast/flow/views``, with the
grade's constraints, the compact from ``build/compact/flow`` into
``build/compact/flow/views``, the low-power revision from ``build/lp/flow``
into ``build/lp/flow/views`` and the spare revision from
``build/spare/flow`` into ``build/spare/flow/views``. ``make views-fix``,
``make views-eco``, ``make views-fast``, ``make views-compact``, ``make
views-lp`` and ``make views-spare`` write one of them, and
``ECO_VIEWS_FLOW`` points the ECO revision's at another folder. The views of
run ``release-1.9`` were written and checked in a second clean clone, from
routed databases whose digests equal those of the release run, so they are
the views of the signed-off layouts. Each views folder contains:

=============================  ================================================
File                           Content
=============================  ================================================
``sova_detector.gds``          the final layout, with the SRAMs as empty cells
``sova_detector.lef``          the abstract, with every layer in use blocked
``sova_detector.v``            the final netlist, without fill and tap cells
``sova_detector.spef``         the routed wires, extracted with the kit's rules
``sova_detector_func.sdc``,    the stand-alone constraints of each mode, with
``sova_detector_shift.sdc``    the port delays resolved at SS
``sova_detector_SS.lib``,      a timing model of the functional mode at each
``_TT.lib``, ``_FF.lib``       corner, each written in a session of its own
=============================  ================================================

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints count each port budget from the clock arrival
at a register close to the mean of its tree, which a procedure of the
sign-off tools finds when the file is read. The hand-off constraints are
plain SDC and name only ports, clocks and library cells. ``flow/views_sdc.tcl``
generates them in OpenSTA, the timer of sign-off, from the written netlist
and SPEF: it reads the block's constraints at SS with the extracted wires,
writes them out again, and moves every port
delay from that register to the clock port by the register's arrival. An
input delay grows by the arrival and an output delay shrinks by it. As in
OpenSTA, a ``-max`` delay takes the late arrival and a ``-min`` delay the
early one. The first lines of each file name its generator and the arrivals
it used, which were these in the functional constraints of the fixed base:

=============  ======================  ======================
Clock          Late arrival (-max)     Early arrival (-min)
=============  ======================  ======================
``clk_det``    273.87 ps               233.29 ps
``clk_cfg``    58.93 ps                49.97 ps
=============  ======================  ======================

The 450 ps budget of the sample inputs, for example, becomes
``set_input_delay -max 723.87`` and ``-min 233.29``, and that of
``smp_ready`` becomes ``set_output_delay -max 176.13`` and ``-min -233.29``.
The delays count from the clock edge at the input of the BUFx4 that the
constraints place at every input, the clock ports included.

The numbers hold at SS. At TT or FF, move each delay by the change of the
mean insertion in the next table (late for ``-max``, early for ``-min``),
in the same sense as above.

Clock insertion
~~~~~~~~~~~~~~~

The table gives the arrival of the rising edge at the clock pins of every
flop and SRAM, 6,931 pins on ``clk_det`` and 37 on ``clk_cfg``, with the
constraints' 5% derates and BUFx4 clock drivers. ``make views`` in run
``release-1.9`` measured it on the fixed base's database with the SPEF of the views,
and each configuration's figures stand in its ``logs/views_clock_SS.log`` (and
``_TT``, ``_FF``).

======  =============  =========  ===============  ==========
Corner  Clock          Late mean  Late range       Early mean
======  =============  =========  ===============  ==========
SS      ``clk_det``    274.1 ps   261.2-296.0 ps   233.0 ps
SS      ``clk_cfg``    58.9 ps    58.3-59.2 ps     50.0 ps
TT      ``clk_det``    205.2 ps   198.4-225.7 ps   175.7 ps
TT      ``clk_cfg``    43.3 ps    42.8-43.7 ps     37.0 ps
FF      ``clk_det``    169.7 ps   161.8-190.0 ps   146.0 ps
FF      ``clk_cfg``    35.5 ps    35.1-35.9 ps     30.5 ps
======  =============  =========  ===============  ==========

The ECO revision's views, from its own tree, give its 6,985 ``clk_det``
pins a late mean of 284.5 ps at SS (275.4 to 305.8 ps), 214.6 ps at TT and
178.4 ps at FF, and an early mean of 242.1 ps at SS, 9 to 10 ps more than
the means above, and ``clk_cfg`` a late mean of 44.8 ps at SS. The grade's
views give ``clk_det`` a late mean of 283.6 ps at SS (267.5 to 297.3 ps),
213.8 ps at TT and 177.3 ps at FF, and an early mean of 241.7 ps at SS,
8 to 10 ps more than the means above, and ``clk_cfg`` a late mean of
63.4 ps at SS. The compact's views give ``clk_det`` a late mean of 240.9 ps
at SS (231.7 to 247.4 ps), 178.3 ps at TT and 145.4 ps at FF, and an early
mean of 203.1 ps at SS, and ``clk_cfg`` a late mean of 36.4 ps at SS. All
come from run ``release-1.9``.

The views' SPEF is extracted by the layout tool, and the sign-off extracts
its own. With the sign-off's SS extraction on the same netlist, the
block's clock report in run ``release-1.9`` gives ``clk_det`` a late mean of
267.0 ps and a latest arrival of 287.3 ps at SS, 7.1 and 8.7 ps less than
the views' SPEF gives.
The hand-off constraints and the figures above follow the views' SPEF.

Checking the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views-fix`` (``make check-views-eco`` for the ECO revision) reads
each mode in a fresh OpenSTA session with only the written netlist and SPEF,
that mode's hand-off constraints and the kit's SS Liberty. It fails on any
warning while the constraints are read, such as a port name that matches
nothing, on an unconstrained endpoint or input, and on a port or block
slack that differs by more than 0.5 ps from the slack that the block's own
constraints give on the same files. ``make check-views-fast``, ``make
check-views-compact``, ``make check-views-lp`` and ``make check-views-spare``
check the other four configurations. check_setup lists the two reset
inputs and the first stages of their three synchronizers, and the check
accepts them only because a ``set_max_delay`` from the reset ports times
each of them.

Up to release 1.2 the hand-off constraints were written by the layout tool,
whose choice of reference register could differ from OpenSTA's. Now both run
in OpenSTA, and every configuration agrees within 0.01 ps in both modes. On
the fixed base in functional mode at SS (run ``release-1.9``), every
endpoint was constrained and every slack agreed within 0.01 ps (worst slack
of each group, in ps):

=================  ========  ========  ========  ========
Ports              Setup,    Setup,    Hold,     Hold,
                   hand-off  own       hand-off  own
=================  ========  ========  ========  ========
``apr`` inputs     127.21    127.21    62.31     62.31
``apr`` outputs    203.54    203.54    168.78    168.78
``cfg`` inputs     1994.61   1994.61   34.43     34.44
``cfg`` outputs    2246.34   2246.34   129.82    129.82
``ext`` inputs     119.87    119.87    57.35     57.34
``ext`` outputs    292.09    292.09    123.09    123.10
``rst`` inputs     944.43    944.43    none      none
``scan`` inputs    277.84    277.84    53.43     53.43
``scan`` outputs   227.56    227.56    149.62    149.63
``smp`` inputs     196.80    196.80    78.11     78.11
``smp`` outputs    203.87    203.87    334.43    334.43
whole block        25.38     25.38     18.59     18.59
=================  ========  ========  ========  ========

The views of the other five configurations passed the same check in the
same run.

No path reaches ``cfg_wdata[15:8]``, which are unconnected, or ``scan_en``,
which case analysis holds. On the fixed base's views of run
``release-1.9`` the check failed, as it must, on a copy with every delay of
``apr_llr[0]`` deleted (``VIEWS_DAMAGE=drop``, the input
unconstrained) and on one with ``smp_data[0]`` misspelt
(``VIEWS_DAMAGE=misspell``, a port not found).

Shift mode is checked less fully. OpenSTA passes no clock edge through a
clock gate whose SE is held at 1, so with ``scan_en`` at 1 it leaves 6,570
endpoints of the fixed base, most of them behind the fifteen clock gates,
unconstrained with either set of constraints (6,615 in the ECO revision).
The check then requires the same endpoints with both, and it cannot show
that the shift constraints time them. OpenSTA also chooses the reference
register of the shift constraints among the registers that it sees clocked,
so the hand-off shift constraints are resolved at another register than the
functional ones (on the fixed base a ``clk_det`` late arrival of 269.12 ps
against 273.87 ps), and their port slacks agree with those of the block's
shift constraints within 0.01 ps.

Timing models
~~~~~~~~~~~~~

The models are written from the block's functional constraints without
their input drivers, so your own drivers must be added in the parent. Their
area is that of the die, 182.52 x 91.26 um = 16,656.775 um2, read from the
database in place of the cell area that the model writer gives.

The models leave out the path exceptions given with ``-to`` or
``-through``. In the block these are the bounds on the crossings between
``clk_det`` and ``clk_cfg``, a ``set_max_delay 1100 -ignore_clock_latency``
and a ``set_false_path -hold`` in each direction. An exception that is left
out can only make a model tighter than the block, because the path it
relaxes is then held to an ordinary clock check. No port path crosses
between the two clocks (``make check-views-fix`` reports none on the fixed
base), so
no arc of the models changes. The reset inputs keep what a model can carry
of their exceptions, a setup arc against each clock whose synchronizer they
reach and no hold arc. The block bounds them by 1100 ps whatever the clock,
so you should declare them asynchronous in the parent.

``make signoff`` also leaves the sign-off's extracted SPEF for each corner
under ``build/signoff/sova_detector/parasitics``.
