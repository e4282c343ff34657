lap-dev: the end age after a cut sector's laps, and one held cycle before any lap
==================================================================================

Two faults of the hold laps of release 1.8 showed at the ports of the fixed
base and of the ECO revision, with legal input and ``ext_ready`` high
throughout. Cycles below count ``clk_det`` rising edges from the transfer of
sector A's first pair.

Faults
------

A cut sector that stalled during the laps lost its outputs when the sector
that cut it stalled too. A of 128 pairs, two idle cycles, B of 33 pairs, 33
idle cycles, then C's first pair cutting B; C's pairs 0 and 1 are transferred
at once and pair 2 when ``smp_ready`` rises after B's lap, and C pauses two
cycles before its pair 3. B's 33 output pairs left without ``ext_first`` and
carried A's decisions of pairs 38 to 70. The count of advances since the last
real step (``since_real_q``), which C's first pair copies into the end age,
moved on every hold step of B's lap, although a lap leaves the running
sector's steps where they stood. B's last step was thus taken to be 128
advances older than it was: C's stall ran one lap where two were due, the
window end and the drop came at the wrong advances, and the drop was loaded
again in cycle 303 while 91 advances of the first lap's drop remained, so
the banks' replayed words of A left as B's outputs.

A one-cycle gap inside the hold window held the stalled sector for 128 or
256 cycles. With B right after A and a one-cycle pause before B's pair 3,
the stall started two laps, B's pairs 3 and 4 were taken, and the source then
waited 255 cycles; B's first output pair left 395 cycles after its pair was
taken (267 with the pause at pair 20, 60 or 100), where the interface's
latency rule allows the length of the pause, one cycle.

Repair
------

``eco/lap.patch``, applied after ``eco/hold.patch`` (fixed base, grade,
compact, low-power and spare revisions) and after ``eco/hold_eco.patch`` (ECO
revision), changes the input stage alone:

* ``since_real_q`` keeps its value on hold steps, so it counts the real and
  pad steps since the last real step. The end age, which counts the sector
  before's steps, still moves on every advance, hold steps included.
* The first cycle of a stall inside the window takes no step, as a stall
  outside the window does; ``stall_held_q`` is set, and hold steps start in
  the stall's second cycle. The held cycle delays the steps on their way to
  the output FIFO by one, from 139 to 140 cycles, so only one is taken until
  the end age next reaches 136 (no window open); a later stall runs laps at
  once. A one-cycle gap therefore costs one cycle, and a longer stall inside
  the window costs the held cycle and the laps, or its own length if that is
  longer.

A stall of two or more cycles still runs whole laps. The laps keep the
stalled sector's decisions exact only in whole laps of 128 steps, and the
latency limit of 140 cycles leaves the sector before one cycle above its 139,
so it can be held for no second cycle.

Failing run
-----------

The new main-bench cases (commit 3a72185) on the stacks without
``eco/lap.patch`` (``make fix-bench`` and ``make eco-bench`` with the
patch left out of the lists), each case on its own with ``+error_limit``
raised:

==================  ==========  ==================================================================
Case                Revision    Errors
==================  ==========  ==================================================================
``stall_cut_lap``   fixed base  113 wrong output pairs (pair 128 bits 01 where the model gives 11,
                                no ``ext_first``), and 0 idle cycles before C's first output
                                where the two laps' 256 are due
``stall_cut_lap``   ECO         the same
``stall_one_gap``   fixed base  510 cycles of an offered pair with ``smp_ready`` low, 169 pairs
                                above the limit and the gap (395 cycles at the gap before pair 3,
                                267 later), two later groups' pairs late against the schedule
``stall_one_gap``   ECO         the same
==================  ==========  ==================================================================

The full bench on that RTL also fails the runs ``drain_cuts_waits``,
``repeat_pad_starts_cut_apriori`` and ``commit_ends_start`` on the hold-count
check, whose expected gap now leaves out the held first cycle (one idle cycle
more than expected in each, for example 473 against 472 before pair 184 of
``stall_gap``).

Runs on the repair
------------------

At 63fc884 (bench and vectors of 3a72185): ``make fix-bench`` and ``make
eco-bench``, all twelve runs pass; in ``stall_one_gap`` the 183 pairs held by
a gap of their own sector leave at most 140 cycles after they were taken and
no offered pair waits. ``make start-bench``, ``start-bench-early`` and
``start-bench-late``: the six runs pass on the five stacks (128 hold steps in
``cut_ready`` and ``cut_rebuild``, 384 in ``restart``), and the early and
late runs fail as they must. ``model/check_model.py``: 77 passed.

The side-by-side stall bench of run ``hold-dev`` (Verilator, each stream run
with its stalls and without, every output pair and error energy compared;
kept outside the project) was run on the fixed base and the ECO revision with
the repair, with one check added: the drop must never be loaded again while
it runs, which the RTL of release 1.8 trips in the case above ("drop reload at
cycle 303 with 91 left").

=====================================================  =========  ======================
Cases                                                  Count      Failed (fix / ECO)
=====================================================  =========  ======================
stall position and length, samples and a priori pairs  473        0 / 0
window edges, with and without pad steps               110        0 / 0
every place in an epoch                                149        0 / not run
kept a priori pairs, mixed ``CTRL``                    18         4 / 4, the known cases
                                                                  whose pad count differs
cut chains: A, B (5 or 33 pairs) cut by C, B's or C's  72         0 / 0
gap 1, 2 or 33 cycles, C's pause at pair 1, 3 or 10
random streams of 4 to 8 sectors with cuts and gaps    80         0 / 0
random streams with dense gaps in the first 40 pairs   80         0 / 0
=====================================================  =========  ======================

On the RTL of release 1.8 the cut chains fail in 6 of 72 (B of 33 pairs, C's
pause at pair 3), and the 160 random streams pass: their draw did not reach
the fault, so the random streams add no evidence for the first repair beyond
the cut chains. On the fixed base with the repair at ``WINDOW_BITS`` 20 and 48
the 473 matrix cases pass at both, and the 72 cut chains at 20.

Hand-made changes of the repair
-------------------------------

No mutant that sign-off draws lies in the lines of ``eco/lap.patch``, so
five changes were made by hand, each as a patch on the fixed base's stack,
and ``make fix-bench`` played the twelve runs on each:

==========================================================  ==============================================
Change                                                      Result
==========================================================  ==============================================
laps from a window stall's first cycle (held flag taken     fails: hold-count checks in three runs
as always set)
held flag never cleared                                     fails: hold-count checks in two runs
held flag never set                                         fails: deadlock in ``stall_ahead``, and
                                                            latencies of 539 and 159 cycles in two more
                                                            runs
the count since the last real step moves on hold steps      fails: ``stall_cut_lap``, 10 wrong pairs
(the release-1.8 form)                                      before the error limit
held flag also set in a cycle without room in the output    passes every run
FIFO
==========================================================  ==============================================

The last change passes: it counts a stall cycle in which the output FIFO has
no room as the held cycle, so a stall that begins under back-pressure runs
its lap one cycle sooner. The side-by-side bench shows the difference (a
sector after 128 pairs, ``ext_ready`` low for one cycle as B's pair 20 falls
due and the pair two cycles late: no hold step with the repair, a lap of
128 with the change), but no case of the main bench plays back-pressure at
that cycle. It is listed as not verified.

Synthesis
---------

With the repair the medium-effort builds came out above the outlines'
ceilings at the floorplan (a clean clone of 63fc884): fixed base 47.3%
(7,479.9 um2 against 7,315.3 um2 of release 1.8), grade 47.1%, low-power and
spare revisions 47.2%, compact 56.8%; the ECO revision, built for area, 46.6%.
High effort, which also builds at medium and keeps the better, gave the fixed
base 7,338.1 um2, the grade 7,276.2 um2 (estimated worst slack -99 ps against
-173 ps) and the low-power revision 7,327.4 um2; built for area at high
effort the fixed base's RTL gave 7,226.7 um2 and the ECO revision's 7,263.1
um2. The synthesis script builds every configuration at high effort (3fb6e4c),
and the compact is built for area as well (7447be7).

Layout
------

A clean clone of 7447be7, ``make -k -j3 fix-final eco-final fast-final
compact-final lp-final spare-final THREADS=4`` (13 minutes). Flow figures
(the timing ECO stage's final report, SS setup and FF hold):

===========  ===========  ========  ========  ============
Config       Floorplan    Setup     Hold      Placed cells
===========  ===========  ========  ========  ============
fixed base   46.4%        +25.3 ps  +11.0 ps  48,501
ECO          46.0%        +32.6 ps  +11.3 ps  48,049
grade        46.1%        +30.7 ps  +7.8 ps   47,716
compact      54.9%        +27.4 ps  +8.5 ps   47,072
low-power    46.4%        +42.2 ps  +11.9 ps  48,968
spare        46.4%        +30.5 ps  +11.2 ps  49,831
===========  ===========  ========  ========  ============

Sign-off's figures of these databases are in the release record.
