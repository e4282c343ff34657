stream-dev: the repaired RTL laid out from RTL in all six configurations
========================================================================

Each released configuration was laid out from its repaired RTL with the
flow as committed, in folders of their own (``build/dev/NAME/flow``) from
copies of the patched sources, six side by side at three threads each.

First layout: two floorplans over their ceiling
-----------------------------------------------

The first RTL of the repair froze the pass engines' trackers on a hold word
by enable (``if (!freeze)``). The floorplan step stopped the grade and the
compact, whose outlines are frozen::

  floorplan: cells 6457.9 um2, ... utilization 47.5%
  Error: floorplan: utilization 47.5% is above 47.0%, the netlist no longer fits the frozen outline   (grade)
  floorplan: cells 6343.0 um2, ... utilization 56.1%
  Error: floorplan: utilization 56.1% is above 56.0%, ...                                             (compact)

The fixed base read 46.8% and the ECO revision 47.0%. Synthesis of the
fixed base's RTL alone (the flow's script, four threads) put the growth
where it was: 43,923 cells and 7,213.4 um2 before the repair, 45,497 cells
and 7,385.7 um2 with it. 121 more registers (the 96 table flags, the input
stage's counters) explain 35 um2; the rest came from the 512 tracker
registers of the two engines, which the kit's flops without enable map to a
multiplexer each. Putting the tracker registers of each engine on a clock
gate of their own (enable: advance and not a hold word), as the ACS state
already was, gave 44,151 cells and 7,260.2 um2, 46.8 um2 above the RTL
before the repair; entering the flag as the adder's carry by hand changed
nothing, since synthesis already did. That RTL is commit 384d0a0.

Second layout
-------------

=========  =============  ==============  =========================
Config     Floorplan      Placed cells    Clock, hold buffers
=========  =============  ==============  =========================
fixed      46.0%          48,330          263, 1,101
ECO        46.6%          49,828          258, 1,245
grade      46.8%          49,402          252, 1,042
compact    55.2%          47,660          228, 1,031
low-power  46.0%          48,397          283, 1,173
spare      46.0%          49,218          325, 1,461
=========  =============  ==============  =========================

All six routed with no DRC violation in the router's final check. The fixed
base's final DEF built by ``make fix-final`` at two threads equalled the one
built in a clean clone at eight (digest 9fcb6c00...), as the release-1.6
fixed base rebuilt at two threads equalled its recorded digest.

Sign-off before the faults and the record were renewed
------------------------------------------------------

``signoff run ... --release`` on the fixed base and the compact of that
build (the grade's run was stopped halfway to free the machine) passed
every check but two::

  SIGNOFF FAIL sova_detector_fix (not signed off): 28 passed; failed: record
  SIGNOFF FAIL sova_detector_compact (not signed off): 28 passed; failed: faults, record
        fail measured: 4 recorded figures were not measured: eco_cells_changed, eco_cells_removed,
             eco_cells_resized, eco_nets_rerouted
        fail wire_length_um: 3.4773e+05, recorded as 3.4019e+05 (within 6.8e+03)     (fixed base)
        fail r4_gate_reset: the command exited with 2 and did not print 'RESET CHECK FAIL'   (compact)

The record held the ECO figures, which no longer exist, and the wire
length of the ECO on the base, 2.2% below the new layout's (2.8% for the
compact). The planted reset fault of the grade and the compact patched the
input stage's ``pipe_en`` line in ``rtl/``, which eco/stream.patch holds as
context, so the stack no longer applied; it is now planted in
eco/stream.patch (tests/faults/r4_gate_reset_stream.patch), and the
reset check fails on it (``RESET CHECK FAIL: 462 failures, first: ext_valid
unknown at clk_det cycle 994 after release``) and passes without it. The
commit-after-pad fault, applied to the fixed base's patched copy, was
rewritten on the repaired input stage for the same reason. Commit 5100378
holds both; the record was renewed by the sign-off runs of ``release-1.7``.
In these runs the fixed base read +46.0 ps of setup and +11.1 ps of hold
and 82.35 mW, the compact +40.4 ps, +9.4 ps and 81.82 mW (sign-off's
figures line).

Sector-start testbench with hold steps
--------------------------------------

On the repaired RTL of commit 5100378 ``make start-bench`` failed where
the bench stopped its stream inside a hold window: ``edges`` single-stepped
pairs after sector 5's end to place the V5 error-energy write (``sector 5's
last step never reaches the output stage``), ``cut_rebuild`` failed V1 at
output pair 3721 of sector 15 on the fixed base, ECO, compact, low-power
and spare RTL, and ``restart`` failed on the ECO RTL at pair 3328 of
sector 3. Each stall ran hold steps, which move the outputs of the sector
before on while the new sector's trellis waits; the vectors are the
model's outputs without those steps. The bench now stops the stream there
by ``ext_ready`` instead: the output FIFO fills with the sector before's
outputs, no hold step runs, and single output pairs taken let single
pairs in, so the planned writes keep their exact cycles. A new check
fails the run on any hold step. The base as frozen, whose outputs no
longer match the vectors of the exact reference, left the bench; the early
and late runs use the fixed base and the ECO revision.

With the change every run of the six
tests passed on the fixed base, ECO, compact, low-power and spare RTL,
the early run failed the R22 output check and the late run the V4 check
on the fixed base and the ECO revision, and ``make fast-start-bench``
passed at 1.0 ns. The new hold-step check was seen to fail on a copy of
the bench that stalls by a starved input inside the hold windows too (the
``in_hold_window`` test taken out of ``stop_at``), on the fixed base's RTL::

  cut_ready:   BENCH FAIL hold step with 2868 pairs taken, which the vectors do not have (1 errors)
  cut_rebuild: BENCH FAIL hold step with 3724 pairs taken, which the vectors do not have (4 errors)
  restart:     BENCH FAIL hold step with 1124 pairs taken, which the vectors do not have (1 errors)

``start``, ``edges`` and ``cut_apriori`` passed on that copy. Commit
5c0af2c holds the bench.
