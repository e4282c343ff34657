Integration of sova_detector
============================

The detector is delivered as a hard block of 182.52 x 91.26 um in ASAP7,
placed and routed flat with the 7.5-track cells and sixteen SRAM macros. It
uses the metal layers M1 to M7 for its signals, its clock and its supply
grid, and nothing above M7. The function and timing of each port are given
in the interface document (Interface of sova_detector).

Outline and pins
----------------

Coordinates are in um from the lower-left corner of the die, and the final
DEF gives the exact place of every pin. The core lies 1.08 um inside the die
on every side.

==========================================  =====  =====  ==========================
Ports                                       Edge   Layer  Place along the edge
==========================================  =====  =====  ==========================
``clk_det``                                 south  M5     x = 3.0
``rst_det_n``                               south  M5     x = 10.0
``smp_*``                                   west   M4     y = 59.6 to 70.7
``apr_*``, ``ext_*``                        east   M4     y = 53.6 to 62.4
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
230 buffers, whose upper levels also run on M5 and M6, drives the 6,745
flops, the twelve clock gates and the clock pins of all sixteen SRAMs. The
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
SS       248 ps              56 ps
TT       188 ps              42 ps
FF       157 ps              34 ps
=======  ==================  ==================

The registers of ``clk_det`` lie within 30 ps of each other, its port
registers within 13 ps of the mean at every corner, and the clock pins see
at most 40 ps of slew at TT. The figures are those of the sign-off run
``final-w32`` on the final layout, with extracted wires and 5% derates.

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

The block takes 82.4 mW at TT on the sustained workload (run ``final-w32``).
Of that, 41.0 mW is in the SRAMs, their Liberty power together with the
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
(``shift``), with the constraints in ``constraints/``, at three corners of
the cell libraries: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). ASAP7 has one set of extraction rules, which serves every corner.

The SRAMs have a typical Liberty view only, which the constraints derate by
10%, so every path into or out of a macro is an estimate. ``make views``
builds the hand-off views in ``build/flow/views``:

=============================  ================================================
File                           Content
=============================  ================================================
``sova_detector.gds``          the final layout, with the SRAMs as empty cells
``sova_detector.lef``          the abstract, with every layer in use blocked
``sova_detector.v``            the final netlist, without taps and fill
``sova_detector.spef``         the routed wires, extracted with the kit's rules
``sova_detector_SS.lib``,      a timing model of the functional mode for each
``_TT.lib``, ``_FF.lib``       corner, each written in a session of its own
``sova_detector_func.sdc``,    the block's constraints by mode
``sova_detector_shift.sdc``
=============================  ================================================

The timing models are written without the constraints' input drivers, so
your own drivers must be added in the parent, and they leave out the
crossing exceptions inside the block, which makes them slightly pessimistic.
Their area is the cell area, not the die's. ``make signoff`` also leaves the
sign-off's extracted SPEF for each corner under
``build/signoff/sova_detector/parasitics``.
