hold-dev: hold steps in laps that leave the stalled sector's outputs as they are
================================================================================

The hold steps of release 1.7 wrote a hold word into the traceback banks for
each step. A stall inside the hold window longer than about an epoch filled
the converge half of the pass that decoded the steps taken before it, so
those steps were decided from the best state after the last real step, with
no tracker started after it, and the steps after the stall sat at other
places in the epochs than without it. The stall cases of the main bench did
not show it, because their sectors decode almost wholly at the top code.

Cause and fix
-------------

A pass reads a fixed span of positions, and the banks hold 128 words, so a
hold word cannot keep a position and be passed over at the same time without
moving the later steps. The repair (``eco/hold.patch``, ``eco/hold_eco.patch``)
runs the hold steps in laps of 128 advances, four epochs, in which nothing is
written to the banks or the delay line. A pass that starts at a hold word
takes the start state that the pass at the same place a lap before took. At
the end of the laps the banks, both passes, the reorder buffer and the delay
line stand as before the stall, and the stalled sector runs on as without it.
The sector before leaves during the laps; the output steps of 128 advances
for each lap after it are the laps' view of the steps and are dropped.

Development
-----------

==========  ============================================================  ===========================
Commit      Form                                                          Result
==========  ============================================================  ===========================
45dd520     laps, drop counted from the window's end, lap count in the    bench outputs matched;
            delay line, four saved start states                           grade 47.6% at floorplan
9368079     registered lap and drop flags, two saved start states         grade 47.0%; three faults
7de8e27     eight-bit count of hold steps in a row in the delay line,     all cases below pass
            drop counts the lap that starts with it, drop from the ninth
            hold step, four saved start states again
==========  ============================================================  ===========================

The first form put the 1.0 GHz grade at 47.6% utilization at the floorplan,
above the outline's 47% ceiling (synthesis 7,516.8 um2 against 7,391.5 um2
before the repair). Registered lap and drop flags took the decisions off the
path to the advance, and synthesis gave 7,398.4 um2.

A bench that ran each stream twice, with its stall and without, and compared
every output pair and error energy (Verilator, fixed base and ECO revision,
EPR4 at sigma 10, not kept in the project) found three faults in 9368079, and
the new main-bench cases found the same:

* The delay line's 7-bit lap count was 0 again in a second lap, so the last
  pairs of the sector before that leave then took the a priori LLRs and
  samples of the pair 128 earlier (stalls 1 to 5 advances after its last
  step).
* The drop was loaded before the lap starting in the same advance was
  counted: a repeated last pair and a hang at 7 advances, no drop at 135.
* With more than 128 steps since the sector before's last one, the output
  steps decided before the stall leave before the laps reach the banks, and
  the word 128 steps back shares its bank place with the last one (first
  flags lost, an extra pair after pad steps). Two saved start states also let
  a lap's early passes decide differently from those they replay.

=====================================  ========  ===========  ========
Side-by-side cases                     Cases     9368079      7de8e27
=====================================  ========  ===========  ========
stall 1 to 134 pairs in, 1 to 600      336       168 failed   0 failed
cycles, by samples and a priori
pairs
decoder waits for the sector before    6         3            0
pad steps before the stalled sector    16        7            0
stall after a cut                      44        8            0
``ext_ready`` low during a lap         24        8            0
two stalls in a window                 10        6            0
64-pair sector before                  32        22           0
window edges with and without pads     110       51           0
every position in an epoch (fixed)     149       32           0
=====================================  ========  ===========  ========

The counts are the fixed base's; the ECO revision gave the same, and so did
the fixed base at ``WINDOW_BITS`` 20 and 48 on 7de8e27 (473 cases each, no
failure). Four further cases stall before the sector's first pair, run no
hold step and a different number of pad steps, and differ from the run
without the stall as the pad count gives.

Failing run of the new bench cases
----------------------------------

On the RTL of the previous release (the stacks without the hold patches),
with the bench of a967a53:

======================  =================================================
Case                    First error
======================  =================================================
``stall_noisy_ahead``   14 wrong pairs in all five B sectors; pair 120
                        expected llr -20 -6, got -20 -20
``stall_noisy_gap``     2 wrong pairs from pair 128
``stall_noisy_cut``     4 wrong pairs from pair 91
``stall_noisy_late``    1 wrong pair (fixed base), 8 (ECO revision)
======================  =================================================

On 9368079 ``stall_apriori_laps`` gave 11 wrong pairs (pair 197 expected llr
0 0, got 22 0), ``stall_window_edge`` 531 wrong pairs and 141 extra outputs,
and the ECO run ``r3_boundary_cut_runs`` a wrong pair 1735 after a random gap
135 advances into a window. On 7de8e27 ``make fix-bench`` and ``make
eco-bench`` pass all twelve runs, and ``make start-bench`` passes every run
on the five stacks, with 128 hold steps in ``cut_ready`` and ``cut_rebuild``
and 384 in ``restart``.

Synthesis and layout
--------------------

The ECO revision's balanced build came out at 7,518.6 um2 and 47.6% at the
floorplan, above the ceiling, while the same RTL before the last RTL change
had given 46.9%: synthesis varies by about 2% with any change of the text.
Built for area (``SYNTH_FOR_AREA``, 9c25241) it has 7,356.6 um2 and 46.6%,
with the clock met by the estimate. A clean clone of 9c25241 then laid out
all six configurations (``make -j3 ...-final THREADS=4``, about 15 minutes).
The flow's own figures at its final stage:

=============  ============  ===========  ============  ==========  ========
Configuration  Synthesis     Floorplan    Setup SS      Hold FF     Cells
=============  ============  ===========  ============  ==========  ========
fixed base     7,315.3 um2   46.3%        +38.0 ps      +11.2 ps    49,000
ECO revision   7,356.6 um2   46.6%        +33.0 ps      +6.9 ps     49,412
1.0 GHz grade  7,422.8 um2   47.0%        +30.3 ps      +6.4 ps     49,622
compact        7,315.3 um2   55.6%        +30.8 ps      +8.4 ps     48,335
low-power      7,319.2 um2   46.3%        +25.8 ps      +11.4 ps    49,381
spare          7,319.2 um2   46.3%        +34.4 ps      +4.6 ps     49,264
=============  ============  ===========  ============  ==========  ========

Sign-off of these databases is run ``release-1.8``.
