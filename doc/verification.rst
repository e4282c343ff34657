Verification of sova_detector
=============================

``sova_detector`` is verified at its ports against a bit-exact reference
model. A self-checking testbench, ``sova_detector_tb``, plays the model's
vectors into the detector, compares every output pair and register value with
the model's, and checks the stream and register-port rules of the interface in
every cycle. The same runs pass in Verilator, as sign-off runs them, and in
the four-state simulator. Sign-off then measures their line and branch
coverage and the share of injected faults (mutants) that they catch.

Reference model and vectors
---------------------------

The model computes every bit that the detector shows at its ports, step by
step rather than cycle by cycle, as described in Reference model, section
Files. The bench therefore owns all timing: stream gaps, back-pressure,
register access timing and resets. ``gen_cases.py`` writes each case into
``tests/cases/`` in the formats of sova_detector specification, section Test
vectors.

====================================  ==================================================
Command                               Result
====================================  ==================================================
``make cases``                        regenerates ``tests/cases/`` (about 20 s)
``make cases CHECK_CASES=1``          also fails when the files differ from git
``make model-check``                  self-test of the model and the reachability proof
``check_model.py --all-vectors``      replays every committed case from its files
====================================  ==================================================

The bench issues a vector's register write once the stated number of pairs has
been taken, and the model applies it before that pair. The generator places
every write so that the outcome does not depend on the register port's timing
or on the rebuild time, and asserts these rules. The margins are given in
Reference model, section Vectors. As a result, in a correct design the next
sector never waits for a table rebuild.

Testbench
---------

The testbench instantiates the detector once, with ``clk_det`` at the period
given by ``+period_ns`` (1.111 ns) and ``clk_cfg`` at the period given by
``+cfg_period_ns`` (5 ns), at a phase that the seed sets. Every run prints
where ``clk_cfg`` first rises against ``clk_det``. ``+test`` selects the case and the stimulus, and ``+seed``
seeds the random gaps, back-pressure and register-port hold times. A run
passes when its last line is ``BENCH PASS``. It stops at the tenth error, or
at the count that ``+error_limit`` gives, with ``BENCH FAIL`` and the first
error.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Run
     - Stimulus
     - Covers
   * - ``+test=workload``
     - eight sectors of 4096 bits back to back, no gaps, ``ext_ready`` high, junk on
       ``apr_valid``
     - throughput (``FIGURE throughput_mbps``, 1800.18) and latency (139 cycles), sectors
       with no idle cycle (R1), a priori input off (R8)
   * - ``+test=backpressure +seed=1`` and ``+seed=2``
     - ``ext_ready`` low in 25% of cycles, mostly single cycles, sample gaps in 10% of pairs
     - the output skid buffer (R7), a full pad run under back-pressure
   * - ``+test=apriori +seed=3``
     - rare gaps on both inputs
     - a priori LLRs, the top-code sign rule (R2), s = 8
   * - ``+test=cwlen +seed=4``
     - ``ext_ready`` low in 6% of cycles in the second half of the case, rare input gaps
     - codeword lengths 40 to 128, the limits of ``CW_LEN``, short last codewords
   * - ``+test=r3,exact +seed=5``
     - two cases in turn, as ``cwlen``
     - ``r3``: compared sums at the bound of 500 (R3); ``exact``: a predictor of 10
       and 6 at s = 8, where 24 of the 32 table entries are inexact, over twelve
       noisy sectors of 150 to 300 pairs, so that every mirrored reference must
       carry its entry's flag (P4)
   * - ``+test=config +seed=6``
     - as ``cwlen``
     - table writes and commits in mid-sector, a restarted rebuild, both predictor taps,
       coloured noise (R5)
   * - ``+test=resets +seed=7 +cfg_period_ns=5.037``
     - reset values and write masks of all 64 addresses, two short sectors; ``clk_cfg``
       at 5.037 ns, so that the sweeps meet ``clk_det`` at every phase
     - ``rst_det_n`` in mid-traffic after a committed write, ``rst_cfg_n`` in mid-traffic
       and across a read, an access in the first cycle after each reset, ``rst_det_n``
       at 20 phases of a read and of a write and released at 20 phases of a waiting
       request, each access acknowledged exactly once with the value of its time (R4, R6,
       R15); table writes without a commit start no rebuild (R17); ``rst_cfg_n`` at 20
       points of a ``CW_LEN`` write (and of a ``CTRL[1]`` write in the ECO revision),
       judged by reading the register back
   * - ``+test=drain,cuts,cut_waits,stall_ahead,stall_ahead_two,stall_cut,stall_gap +seed=8``
     - seven cases in turn, the first three as ``cwlen``, the four stall cases on
       their schedules
     - ``drain``: a full pad run with idle input, a first pair without ``smp_first``,
       status after the pad run, then ``CLEAR`` written a bit at a time and every
       counter and HI half checked as counts since the clear (V5); ``cuts``: sectors cut short by ``smp_first`` (R20, R28,
       R29); ``cut_waits``: cutting pairs that wait for a rebuild or for their a priori
       pairs (V1); the stall cases: sectors that stall once started while the sector
       before still has outputs in the pipeline, below
   * - ``+test=tables +seed=9``
     - no gaps, ``ext_ready`` high, writes served without holding the input
     - a rebuild started before any output has left, a rebuild into a copy freed with no
       stall, saturated branch metrics at s = 4 with a priori costs
   * - ``+test=repeat,pad_starts,cut_apriori,apriori_clear,``
       ``stall_noisy_gap,stall_noisy_cut,stall_noisy_late,``
       ``stall_noisy_ahead,stall_apriori_laps +seed=10``
     - ``repeat``: three sectors, each read twice; the a priori pairs of each repeat pass
       are given only after the first pass's last output has been taken and ``STATUS``
       shows the pad run ended, while its first sample pair is offered at once;
       ``pad_starts`` and ``cut_apriori`` time each sector start as their vectors state;
       ``apriori_clear`` and the five stall cases on their schedules
     - ``repeat``: pad steps while a first pair waits for its a priori pair (R13), which
       deadlocked on the RTL before that fix; ``pad_starts``: sectors that start during
       pad steps (V3); ``cut_apriori``: a priori pairs sent ahead of a cut (V2);
       ``apriori_clear``: a priori pairs sent ahead for a sector that runs without them;
       the stall cases: noisy sectors that stall inside the hold window and must decode
       exactly as without the stall (P5, P6), below
   * - ``+test=commit,ends,start,stall_window_edge,``
       ``stall_cut_lap,stall_one_gap +seed=11``
     - six cases in turn, each from a reset of both domains, the first three as
       ``cwlen`` and the three stall cases on their schedules
     - ``commit``: a new target and predictor written over six writes across a sector
       boundary and committed later, a second commit during a rebuild (R17), and
       ``STATUS`` read from each commit until the rebuilt copy is swapped in; ``ends``:
       sectors at s = 8 whose last three bits get codes below 7 (R14); ``start``: a
       predictor of 16 and -6 with sectors back to back and after pad runs (R16);
       ``stall_window_edge``: laps that begin in the last advances of the hold window
       (P6); ``stall_cut_lap``: a cut sector that ran a lap, cut by a sector that
       stalls in its turn (P7); ``stall_one_gap``: one-cycle gaps inside the hold
       window, with the latency of the pairs before them and the source's waits
       checked (P8), below

The R numbers refer to Design review. In every run but ``tables`` and the
stall cases the bench holds the sample input while it serves a vector write,
so that the write lands before the next sector even under back-pressure. A held input stalls the
pipeline, which can hide a rebuild that starts only after a stall. ``tables``
therefore serves its writes with the input running, so that its sectors start
on time only if the rebuild rules hold with no stall at all.

Random sample and a priori gaps and the input holds for writes fall anywhere
in a sector, hold windows included, so sectors of the random runs also stall
while the sector before is still leaving. The bench prints how many sectors
of each case did. In run ``hold-dev`` that happened to 62 sectors outside the
stall cases on the fixed base and to 68 on the ECO revision. The stall cases
come last in their runs, because a run stops at its first failing case.

Checks in every run
~~~~~~~~~~~~~~~~~~~

===============================  ===================================================================
Item                             Check
===============================  ===================================================================
output pairs                     every pair equals the model's (bits, LLRs, ``ext_first``,
                                 ``ext_last``), in order, and none follows the last one for 300 cycles
output hold                      an offered pair stays unchanged until ``ext_ready`` takes it
LLR range and sign rule          ``ext_llr`` is never -32, ``ext_llr`` plus La gives a value of the
                                 compand table, and no top-code extrinsic opposes its decision
latency                          at most 140 cycles for every pair that no gap, stall or
                                 back-pressure delayed
reset                            ``smp_ready``, ``apr_ready`` and ``ext_valid`` low from the third
                                 edge in reset to the first edge after it
unknown values                   no X or Z on any output from the third edge after release
a priori stream                  ``apr_ready`` low while no sector or ``CTRL`` uses the input, and
                                 every a priori pair of the case taken
register writes                  each write reads back as written, with ``CW_LEN`` limited to 40..128
status and counters              ``STATUS``, ``ERR``, ``CW_COUNT`` and ``SEC_COUNT`` against the
                                 model after every full pad run and at the end of the case
register port protocol           ``cfg_ack`` only for a request, never for a request first seen during
                                 a detector reset while that reset lasts, high until ``cfg_req``
                                 falls, read data 0 for a write and stable while acknowledged, both
                                 cleared within three edges of ``rst_cfg_n``
memories                         one access a cycle in each macro (the wrappers' assertions, R10 and
                                 R11), and no unknown control or address (the models' errors)
progress                         a failure after 4,000 cycles with no sample, a priori or output pair
                                 transferred (a deadlock), and a watchdog of 20 cycles a pair plus
                                 100,000
===============================  ===================================================================

The ``workload`` and ``tables`` runs also require every sample pair after the
first to be taken in the cycle it is offered, because nothing stalls their
pipeline. In ``tables``, which does not hold the input for writes, the bench
also fails when a sector starts before a write due within the previous sector
has landed.

Running the bench
-----------------

Run ``make bench`` for the two-state runs and ``make bench-4state`` for the
four-state runs. Both print one line for each run and leave the logs in
``build/bench/logs`` and ``build/bench/4state``. The run list and the
plusargs are in ``tests/bench.mk``, and ``design.json`` repeats the plusargs
for sign-off.

===================  ==========  ===========  ==========
Run                  Pairs       Verilator    Four-state
===================  ==========  ===========  ==========
workload             16,384      146 ms       1,035 ms
backpressure_1       3,072       58 ms        512 ms
backpressure_2       3,072       55 ms        578 ms
apriori              8,192       88 ms        710 ms
cwlen                6,028       92 ms        483 ms
r3 (with ``exact``)  3,532       58 ms        not run
config               10,240      127 ms       722 ms
resets               164         82 ms        419 ms
drain_cuts_waits     9,691       231 ms       not run
tables               2,561       77 ms        483 ms
repeat_pad_starts\_  12,990      446 ms       not run
cut_apriori
commit_ends_start    13,516      222 ms       not run
total                89,442      1.7 s        .
===================  ==========  ===========  ==========

The pairs and Verilator times are those of run ``lap-dev``, ``make
fix-bench THREADS=4`` on the fixed base with every repair at commit 63fc884,
which carries the bench and vectors of 3a72185, beside another bench run. A run's pairs are the sum of the
pairs that its log states for each case. The times exclude the build (about
40 s), and the total stays far below the 40 s that sign-off allows for all
runs together. The four-state figures are those of release 1.0. The
four-state simulator has not run ``r3``, ``drain_cuts_waits``,
``repeat_pad_starts_cut_apriori`` or ``commit_ends_start`` with the stall, a
priori and exact-reference cases, which the base as frozen fails. ``make
bench`` enables assertions (``--assert``), as sign-off does.

Where the runs are made
-----------------------

=====================================  ===========================================================
Runs                                   Made by
=====================================  ===========================================================
main testbench, all twelve runs        CI on the RTL of the fixed base and the ECO revision
                                       (sign-off's bench, coverage and mutant checks)
                                       and of the low-power revision (bench and coverage);
                                       ``make signoff`` on the RTL, the synthesized and the final
                                       netlists of every configuration
sector-start bench, six runs           CI (``make start-bench``, ``start-bench-early``,
                                       ``start-bench-late``) and ``make signoff``, on the fixed
                                       base, ECO revision, compact, low-power and spare RTL; the
                                       grade's copy runs ``start`` alone at 1.0 ns in ``make
                                       signoff``
``make limits``, ``make windows``      ``make signoff`` only, on the base, fixed base, ECO and
                                       low-power RTL
low-power gate check                   CI, with its planted fault (see Low-power revision)
commit-after-pad bench, two seeds      CI (``make pad-commit``, ``pad-commit-fault``), on the base,
                                       fixed base, ECO revision, compact and low-power RTL
=====================================  ===========================================================

Four-state runs
---------------

The four-state simulator runs the same testbench, RTL and macro models with
the same plusargs. Every flop and memory word starts unknown, and the macro
models return X for a word never written (R12). These runs therefore show that
reset clears every flop whose value reaches a port, that no word read before
it was written reaches a port, and that the clock gates pass the reset (R4).
The bench's check of unknown outputs applies from the third ``clk_det`` edge
after reset release.

Coverage
--------

Sign-off's coverage check runs every run with line and branch coverage and
counts a module's instances as one. With the twelve runs of sign-off run
``final-w32`` it reached 100% of lines (810 of 810) and 99.7% of branches
(369 of 370), as the ten runs had before the fixes of R13 to R17 (764 of 764
and 346 of 347). The branch never taken is the
saturation of the error monitor's 32-bit sum
(``energy_q <= sum[32] ? 32'hFFFF_FFFF : sum[31:0]``). One bit adds at most
256 squared (65,536) to the sum, so a sector must hold at least 32,768 pairs of
extreme samples to reach 2^32. The longest bench sector holds 3,072 pairs.

In release 1.1 the base as frozen fails the run ``test=drain,cuts`` (see Cut
sectors), so sign-off measures its coverage no more. The fixed base, with the
same twelve runs, reached 100% of lines and 99.7% of branches in run
``release-1.1``, the same branch left untaken.

Mutants
-------

Sign-off draws 30 mutants over the whole RTL and 20 more in control logic,
each one bit of an operator, condition, constant or register inverted or
stuck, or a lost reset. A mutant is caught when a run fails or hangs. Mutants
that a proof shows to change no output are replaced, and so are those that
change only an idle RAM's pins.

=====================================  =================  ==================
Sign-off run                           All (bar 85%)      Control (bar 70%)
=====================================  =================  ==================
nine runs, before ``tables``           26 of 30           17 of 20
ten runs, with ``tables``              28 of 30           19 of 20
twelve runs, ``final-w32``             28 of 30           19 of 20
twelve runs, ``release-1.7``           27 of 30           19 of 20
twelve runs, ``release-1.9``           27 of 30           19 of 20
=====================================  =================  ==================

In release 1.1 the fixed base caught 28 of 30 and 19 of 20 in run
``release-1.1``, with survivors 11, 19 and 94, the same three changes as in
``final-w32``. The base as frozen is not judged, because one of its runs
fails with no mutant on.

On the RTL with the stream repairs every configuration of run
``release-1.7`` draws the same mutants and left survivors 8, 13 and 19 of
the whole RTL and 95 of the control logic (96 in the ECO revision). Run
``release-1.9``, with the hold laps and their repair, left the same changes
as survivors 8, 13, 19 and 96 (97 in the ECO revision) on every
configuration; none of its drawn mutants lies in the lines of
``eco/lap.patch``, whose hand-made changes are under Stalls after a sector
start. 13, 19
and 95 are the changes of survivors 10, 18 and 94 below. Survivor 8 sticks
``restart_due_q`` at 1 in ``pad_due & restart_due_q``, so every pad step
restarts the trellis, not only the first after a real step. It cannot show
at the ports, by the argument below, which is not a proof.

The first pad step after a real step restarts in both designs, also after
hold steps, because ``restart_due_q`` changes only on real and pad steps.
Pad steps have zero branch metrics, so from that step on every live state's
metric is 0 in both designs and the best state is 0. The mutant changes only
the decision words of the later pad steps of a run and the end entries of
the first word of a sector that starts after them. A traceback meets those
words going backward only before the first pad step's restart word, which
is the same in both designs, sets the main path and ends every tracker. Pad
words push no output, and the restart flag feeds no control, so the stream
handshakes, the outputs, their timing and the registers are unchanged. The
mutant applied by hand to a copy of the fixed base's RTL passed all twelve
sign-off runs in Verilator. A random bench that ran both designs side by
side on the same inputs (sectors of 1 to 400 pairs, a quarter of them cut,
gaps of up to 700 cycles, ``ext_ready`` low at random, register writes with
commits, ``CLEAR`` and reads), over twelve seeds of a million cycles with
1.2 million pad steps and 0.85 million hold steps, found no port difference
and no difference in the decoded steps, while about 100,000 decision words a
seed differed. That bench held ``scan_en`` at 0, used one clock ratio and
is not kept in the project.

The draw of ``final-w32``, on the RTL with the fixes of R13 to R17, left
three survivors: 11 (``bm_run_en_q`` loses its reset), 19 (``ack_q`` stuck at
1 in the bridge's ``finish``) and 94 (``filled_q`` stuck at 1). They are the
same changes as survivors 10, 18 and 94 below, with the verdicts given
there.

The seven survivors of the nine-run draw and their verdicts are below. Each
killed mutant was also applied by hand to a copy of the RTL, and only the
``tables`` run failed on it.

====  ================================================  ===========================================
No.   Mutant                                            Verdict
====  ================================================  ===========================================
10    ``bm_run_en_q`` in the branch-metric pipeline     cannot show at the ports, see below
      loses its reset
12    bit 2 of the error magnitude of pattern 29        killed by ``tables``, output pair 843
      (second bit) stuck at 0 in ``value >= 20``        differs from the model
18    ``ack_q`` stuck at 1 in the register bridge's     cannot show under the interface, see below
      ``finish``
19    saturated branch metric 96 instead of 100         killed by ``tables``, output pair 173
      (bit 2 of ``BM_MAX`` inverted, one branch)        differs from the model
94    ``filled_q`` of the reorder buffer stuck at 1     cannot show at the ports, see below
97    the condition that updates ``out_copy_q`` in      killed by ``tables``, pair 2211 (the third
      the output stage inverted                         of sector 2) waits with ``smp_ready`` low
102   ``swapped_q`` of the target table stuck at 1      killed by ``tables``, pair 163 (the third
                                                        of sector 1) waits with ``smp_ready`` low
====  ================================================  ===========================================

Mutant 10 is masked by the pipeline. The branch-metric clock gate is enabled
during reset, and ``bm_run_en_q`` loads ``run_en_q[3]``, which reset clears at
its first edge. From the second of at least eight reset cycles on, the flop
holds 0 in both designs.

Mutant 18 changes ``finish`` only while a request is pending and not yet
acknowledged with ``cfg_req`` low. A master may lower ``cfg_req`` early only
when ``rst_cfg_n`` cuts the request, and the bridge's own reset follows two
``clk_cfg`` edges later. In those two edges the mutant withdraws the request
one edge early. Whether the cut access reaches ``clk_det`` depends on the
phase of the clocks, and ``cfg_ack`` and ``cfg_rdata`` may take up to three
edges to clear (Interface of sova_detector, section Resets), so no test can
require either outcome.

Mutant 94 makes the first decode epoch after reset present 32 reset entries
to the output stage. Their valid bit is 0, so they push no output, and their
only effect is that ``out_copy_valid`` rises about 32 steps early with copy 0.
Before the first real output, the target table then finds copy 1 free until
the first swap and copy 0 not free after it, exactly as it does from the swap
flag. The two rules differ only after a second swap, which needs a rebuild into
copy 0, which waits until a step of copy 1 has left the output stage.

Mutant 97 lets a rebuild start only after a stall, and mutant 102 only after
the first output has left. In the other runs a held input or back-pressure
always supplied the stall in time, and no first sector was short enough.
``tables`` runs with no stall at all, writes a table register in a first
sector of 161 pairs and starts each sector as early as the rebuild rule
allows, so a late rebuild makes a first pair wait.

Mutant 19 lowers one saturated branch metric to 96. Mutant 12 lowers the capped
metric of one pattern to a small value when its error magnitude is 20 to 23
and, below 23, its a priori cost is large. Either matters only where the
altered metric competes within 20 of a winning sum. Sector 1 of ``tables`` runs
at s = 4 with noise of sigma 10 and strong a priori LLRs, so most branch
metrics saturate and compete with unsaturated ones. The model, with each
mutant applied to its branch metrics, predicts 420 differing output pairs for
mutant 19 and 23 in four places for mutant 12.

Cut sectors
-----------

Case ``cuts`` plays 16 sectors, twelve of them cut short by the next sector's
``smp_first`` and each followed by the cutting sector at once. The cuts fall
at these places, counted in pairs kept:

===========================================  ============  ===========
Place of the cut                             ``CW_LEN``    Pairs kept
===========================================  ============  ===========
first codeword                               128, 40       10, 7
a single pair                                128           1
inside a later codeword                      128, 40       150, 90
codeword-end step                            128, 40       64, 20
step after a codeword end                    128, 40       65, 41
one pair before a codeword end               128, 40       63, 39
a short sector after a whole one             40            5
===========================================  ============  ===========

The a priori input is off for the first cuts and on from the cutting sector
of the 150-pair cut, whose ``CTRL`` write lands inside the cut sector and
takes effect at the cutting sector's first pair. A sector with a full pad run
in the middle of the case receives two writes each to ``CW_LEN`` and ``CTRL``,
of which the second must apply, and the last cut runs with the input off
again. Every output pair, with its ``ext_first`` and ``ext_last``, is compared
with the model, and ``STATUS``, ``ERR``, ``CW_COUNT`` and ``SEC_COUNT`` are
read after the full pad run and at the end.

On the base as frozen the run ``test=drain,cuts`` fails: every output pair
matches, but ``ERR`` after sector 7 reads 357,291 where the model gives
191,666 (R28). The fixed base and the ECO revision pass it. The failing run
stays in the base's bench and is listed in ``signoff/pending``, with the base's
coverage and mutants, which sign-off judges only when every run passes.

In release 1.4 the decoder of ``cuts`` follows the interface's rule for a
priori pairs at a cut: where a sector with a priori input cuts another with a
priori input, it sends the cutting sector's a priori pairs 160 cycles after
the cutting pair, once it has received the cut sector's last output pair,
because the detector drops the a priori pairs that it holds when a cutting
pair is next to be taken. Before, it sent them right behind the cut sector's
pairs, which the interface now forbids. The case keeps its sectors, cuts,
writes and checks, and its vectors are unchanged apart from the new pad
file. The outputs do not depend on the 160 pad steps, so only the bench's
count at the ports pins them.

Case ``cut_waits`` (V1) plays three cuts whose cutting pair must wait. In the
first, a commit lands after the first swap since reset, before any output has
left, and the cut follows. In the second, sector Z runs on one copy, sector A
on the other copy back to back, a commit lands 20 pairs into A and A is cut
50 pairs in, so the rebuild needs the copy that Z's outputs hold. In the
third, the cutting sector uses the a priori input and the decoder withholds
its pairs for 160 cycles, checking that the cut sector's last output pair has
arrived first. The pad steps before the two rebuild waits (140 and 150) were
counted by the bench on the fixed RTL and follow from the rebuild's timing
(about 200 steps less the steps from the swap to the cut), and the generator
states them. Case ``cut_apriori`` (V2) cuts sectors whose decoder has sent one
and two a priori pairs beyond the cut, as a decoder that cannot know the cut
would, with the cutting sector's a priori input off (it then starts at once,
and a later sector with a priori input must get its own pairs) and on (its
pairs withheld for 160 cycles).

Sector starts during pad steps
------------------------------

Case ``pad_starts`` (V3) starts sectors 1, 2, 15, 16, 17, 31, 32, 100 and 135
idle cycles after the previous sector's last pair, each with and without a
priori input (its pairs sent ahead, so they never hold the start), after a
full pad run with and without a priori input, and once after a gap of 100
cycles whose first 24 have ``ext_ready`` low. Each such start, and each cut in
the cases above, has a line in ``NAME.pad.hex`` with the pad steps before it,
which the model runs. The bench times the start as the line says and counts
the pad steps at the ports: with ``ext_ready`` high and no gaps in the new
sector, they equal the idle output cycles between the old sector's last
output pair and the new sector's first. A count that differs from the line
fails the run (shown with a count of 16 stated for the 15-cycle gap). The
count under ``ext_ready`` low, 76, follows because each low cycle while
outputs are leaving costs one step.

Stalls after a sector start
---------------------------

Twelve cases stall a sector after its first pair has been taken, while the last
outputs of the sector before are still in the pipeline, and a thirteenth sends
a priori pairs ahead for a sector that then runs without them. The bench
plays each from a reset of both domains, with ``ext_ready`` high and no
random gaps, on the schedule in its ``NAME.sched.hex``. Cycles are counted in
``clk_det`` rising edges from the release of ``rst_det_n``, and pairs that
the schedule does not time follow one a cycle. In the stall cases A is the
sector before and B the sector that stalls, and B's pairs are counted from
its first. The cases with groups time each later group well after the B
before has left.

======================  ==============================================================
Case                    Schedule
======================  ==============================================================
``stall_ahead``         ``CTRL[0]`` set, sector A (100 pairs) in cycles 105 to 204 with
                        its a priori pairs, one a priori pair of sector B in cycle 205,
                        B's first pairs from cycle 220, and B's next a priori pair only
                        after A's last output pair has been received
``stall_ahead_two``     the same with two of B's a priori pairs, in cycles 205 and 206
``stall_cut``           sector A without a priori input, pairs 0 to 40 in cycles 33 to
                        73 and 41 to 119 in cycles 175 to 253, ``CTRL[0]`` written 1 in
                        the pause, B's a priori pairs 0 and 1 in cycles 135 and 136, B's
                        first pair cutting A in cycle 254, and B's a priori pair 2 only
                        after A's last output pair
``stall_gap``           sector A (184 pairs) in cycles 36 to 219 and sector B, both
                        without a priori input, B's pairs 0 to 14 from cycle 293 and the
                        rest from cycle 708
``apriori_clear``       sector A with a priori input and a full pad run, two junk a
                        priori pairs sent after A's, ``CTRL[0]`` written 0 for sector B
                        and 1 for sector C, whose a priori pairs the decoder sends from
                        C's first
``stall_noisy_ahead``   ``METRIC_SHIFT`` 4 (s = 8) committed and ``CTRL[0]`` set before
                        any pair, then five groups of A and B, each of 120 pairs at
                        noise sigma 10 with every a priori LLR 0. A's pairs come back to
                        back from cycle 600 with their a priori pairs, and B's follow at
                        once. The decoder sends B's a priori pairs 0 and 1 right after
                        A's and the rest once it has A's last output pair, so B's pair 2
                        stalls two steps after A's last. It sends a later A's a priori
                        pairs once it has the whole B before.
``stall_apriori_laps``  the same with three groups, each A of 200 pairs, and a priori
                        LLRs that agree with the written bits but for a tenth of them.
                        A's last pairs leave during the second lap, so their LLRs show
                        the a priori LLRs that the output stage took for them.
``stall_noisy_gap``     the reset configuration (s = 6) without a priori input at noise
                        sigma 4, two groups of A and B of 128 pairs each from cycle 40.
                        B's first pair comes 40 idle cycles after A's last, and its pair
                        1 after a pause of 400 cycles, far longer than the lap.
``stall_noisy_cut``     s = 8 at noise sigma 10 without a priori input, three groups
                        from cycle 400. Each A of 200 pairs is cut after 90, 60 and 100
                        pairs by B (100 pairs) with no idle cycle. B's pair 3 comes
                        after a gap of 20 cycles (two laps, then the pair waits for
                        their end), pair 10 after 300 cycles (one lap, then the
                        pipeline waits for the pair) and pair 1 after one cycle (held
                        for that cycle, no lap).
``stall_noisy_late``    s = 8 at noise sigma 10 with the a priori input, three groups
                        from cycle 600 of A (128 pairs) and B (160 pairs) at once. The
                        decoder holds B's a priori pair 100 until it has A's last
                        output pair. B's pair 128 comes after a gap of 200 cycles, so
                        that its lap ends the window in its eighth advance, and pair 6
                        after 30 cycles, so that a second lap ends it in its second.
``stall_window_edge``   as ``stall_noisy_late``, with B of 140 pairs. Pair 135 comes
                        after a gap of 20 cycles, and its lap ends the window in its
                        first advance. Pair 94 comes after 200 cycles, with B started
                        35 idle cycles after A, and its lap ends the window in its
                        seventh. Pair 7 comes after 30 cycles, and its second lap ends
                        the window in its first advance while A's last pairs leave.
``stall_cut_lap``       the reset configuration without a priori input, noiseless. A
                        (128 pairs) in cycles 40 to 167, B (33 pairs) from cycle 170,
                        then 33 idle cycles before C's first pair, which cuts B in
                        cycle 236, so B runs a lap inside A's window. C's pairs 1 and 2
                        wait for that lap, pair 2 is transferred in cycle 334 and pair
                        3 in cycle 337, so C stalls three steps after B's last and runs
                        two laps; C has 128 pairs.
``stall_one_gap``       the reset configuration without a priori input, noiseless, four
                        groups from cycle 40 of A and B of 128 pairs, B right after A.
                        B's pair 3, 20, 60 and 100 in turn comes one cycle late. The
                        case expects every offered pair to be taken at once, and holds
                        each of B's pairs before the gap to the latency limit plus the
                        one gap cycle.
``stall_two_gap``       as ``stall_one_gap``, one group, with no pair in the two cycles
                        after B's pair 0. Not in any bench run: it fails on the released
                        RTL (What is not verified).
``stall_late_gap``      as ``stall_one_gap``, five groups, gaps of two cycles before B's
                        pair 20, 60 and 100, of three before pair 20 and of eight before
                        pair 60. Not in any bench run, as ``stall_two_gap``.
``stall_second_gap``    as ``stall_one_gap``, three groups, each with two one-cycle gaps in
                        B: before pairs 20 and 30, 3 and 13, and 60 and 70. Not in any
                        bench run, as ``stall_two_gap``.
======================  ==============================================================

A stall inside the hold window, while the last real step of the sector
before is fewer than 136 advances old, runs one lap of 128 hold steps, or two
when it begins fewer than 8 advances after that step, from its second cycle
if it is the first stall of that window and from its first cycle if not (sova_detector specification, section Stalls inside
a sector). The first four stall cases decode almost wholly at the top code.
The six noisy ones place the stall at many points of the window in sectors
that decode below it, so a hold step that disturbed the trellis, the banks,
the passes or the delay line would change the stalled sector's outputs.

The bench fails a timed pair that is not transferred in its cycle. It checks
the latency of every output pair except those whose own sector stalled after
they were taken, so the sector before a stall is always checked, and it fails
an output pair that escapes the check for any other reason. It compares every
output pair of the stalled sector with the model, whose hold steps change no
output, so that sector must decode exactly as it does without the stall.

The bench also counts the hold steps at the ports. The sector before leaves
during the laps, and the stalled sector's outputs then follow as they would
without the stall, so its wait shows as one gap in the output stream, but for
the held first cycle, which delays the outputs of the sector before instead.
The gap comes before the sector's first output pair or, after a stall more
than 128 pairs into the sector, before the output pair 128 places earlier
than the stalled one (pair 7 for a stall at pair 135), because the outputs of
the pairs before that leave before the laps reach the banks. The bench
expects the gap to equal the pad steps before the sector (only where the gap
comes before its first pair), plus the hold steps that the schedule states,
plus the cycles in which the stalled pair was still missing after the held
cycle and the laps.
Every other output pair of the sector must follow without a gap. The check
was seen to fail with a stated count of 127 or 129 in ``stall_ahead``. The
generator derives the counts from the schedule and the model, as given in
sova_detector specification, section Test vectors. Run ``lap-dev`` measured
the same gaps on the fixed base and the ECO revision:

=================================  ==========  ========  =====  =======  ===
Case                               Stalled     Pad       Hold   Waiting  Gap
                                   pair of B   steps     steps
=================================  ==========  ========  =====  =======  ===
``stall_ahead``                    1           15        128    0        143
``stall_ahead_two``                2           15        128    0        143
``stall_cut``                      2           0 (cut)   256    0        256
``stall_gap``                      15          73        128    271      472
``stall_noisy_ahead``, 5 groups    2           0         256    0        256
``stall_apriori_laps``, 3 groups   2           0         256    0        256
``stall_noisy_gap``, 2 groups      1           40        128    271      439
``stall_noisy_cut``                3           0 (cut)   256    0        256
``stall_noisy_cut``                10          0 (cut)   128    171      299
``stall_noisy_late``               100         0         128    0        128
``stall_noisy_late``               128         0         128    71       199
``stall_noisy_late``               6           0         256    0        256
``stall_window_edge``              135         0         128    0        128
``stall_window_edge``              94          35        128    71       234
``stall_window_edge``              7           0         256    0        256
``stall_cut_lap`` (C of B)         3           0 (cut)   256    0        256
=================================  ==========  ========  =====  =======  ===

Where the decoder holds an a priori pair back, it receives A's last output
pair during the laps and sends the pair before they end, so no cycle is
spent waiting after them. Where a sample gap outlasts the laps, the rest of
the gap shows as cycles waiting.

Before the hold steps (``eco/stream.patch``), the fixed base failed each of
the first five cases:

===================  ==============================================================
Case                 First error on the fixed base without the repair
===================  ==============================================================
``stall_ahead``      deadlock after 4,000 cycles with none of A's output pairs taken
``stall_ahead_two``  the same
``stall_cut``        the same
``stall_gap``        latency of 539 cycles from A's pair 136 on
``apriori_clear``    output pair 160, C's first, with LLRs of the junk pairs
===================  ==============================================================

The six later cases were also run on earlier RTL. On the RTL of release 1.7
(the fixed base's and the ECO revision's stacks without ``eco/hold.patch``)
the four noisy cases fail, and each fails the gap check as well. On an
earlier form of the hold laps (commit 9368079) two cases failed, and so did
the ECO run ``r3_boundary_cut_runs``. At commit 7de8e27 all twelve runs pass on both
revisions (run ``hold-dev``).

==============================  ===========  ==================================================
Case                            RTL          Errors
==============================  ===========  ==================================================
``stall_noisy_ahead``           release 1.7  14 wrong output pairs in all five B sectors, the
                                             first pair 120 with LLRs -20 and -20 where the
                                             model gives -20 and -6
``stall_noisy_gap``             release 1.7  2 wrong pairs, the first pair 128
``stall_noisy_cut``             release 1.7  4 wrong pairs, the first pair 91
``stall_noisy_late``            release 1.7  1 wrong pair on the fixed base, 8 on the ECO
                                             revision
``stall_apriori_laps``          9368079      11 wrong pairs, the last pairs of each A, pair 197
                                             with LLRs 22 and 0 where the model gives 0 and 0
``stall_window_edge``           9368079      531 wrong pairs and 141 extra output pairs, then
                                             the watchdog
ECO ``r3_boundary_cut_runs``    9368079      wrong pair 1735 after a random gap 135 advances
                                             into a hold window
==============================  ===========  ==================================================

``stall_cut_lap`` and ``stall_one_gap`` were run on the RTL of release 1.8
(the stacks without ``eco/lap.patch``, run ``lap-dev``), on the fixed base and
the ECO revision alike, each case on its own and without the bench's error
limit:

==================  ==================================================================
Case                Errors on the RTL of release 1.8
==================  ==================================================================
``stall_cut_lap``   113 wrong output pairs: B's 33 pairs carry A's decisions of pairs
                    38 on without ``ext_first`` (pair 128 gives bits 01 where the model
                    gives 11), and C's first output pair follows B's last with no idle
                    cycle where the two laps' 256 are due
``stall_one_gap``   510 cycles in which an offered pair waits with ``smp_ready`` low,
                    169 of B's pairs above the latency limit and the gap cycle (395
                    cycles at the gap before pair 3, 267 at the later ones), and the
                    later groups' pairs late against the schedule
==================  ==================================================================

With ``eco/lap.patch`` all twelve runs pass on both revisions (run
``lap-dev``, commit 63fc884). In ``stall_one_gap`` the 183 pairs held by a gap
of their own sector leave at most 140 cycles after they were taken, and every
offered pair is taken at once.

No mutant that sign-off draws lies in the lines of ``eco/lap.patch``. Five
changes of those lines were made by hand and played on the fixed base (run
``lap-dev``): taking laps from a window stall's first cycle, never clearing
the held flag, never setting it, and moving the count since the last real
step on hold steps each fail at least one run, while setting the held flag
also in a cycle without room in the output FIFO passes every run (see What
is not verified).

Sector starts
-------------

A second testbench, ``sector_start_tb``, plays case ``ctrl_start`` (six sectors
of 128 pairs) and places a ``CTRL`` write against the start of each of four
sectors. It observes the design through probes of the input stage and the
register file (the take of a first pair into the pipeline, the register write
strobe, the request synchronizer, ``out_room``, the rebuild and the pad run),
so it is not part of sign-off's bench, which must stay at the ports. ``make
start-bench`` runs it on the fixed base, the ECO revision, the compact, the
low-power and the spare revision, and ``make start-bench-early`` runs the
fixed base and the ECO revision with the last
write moved one cycle earlier, which passes only when the output check fails.
Each scenario also asserts from the probes that the write landed where it
should. Seed 3 gives these cycles:

==========  =============================================  ===========  ===============
Sector      First pair held by                             CTRL write   First pair taken
==========  =============================================  ===========  ===============
1 (R21)     ``ext_ready`` back-pressure (``out_room`` 0)   185          387
2 (R21)     its missing a priori pair                      685          686, ECO 687
3 (R21)     a table rebuild, committed at cycle 1085       1117         1149
4 (R22)     its a priori pair, offered from the request    1495, ECO    1495, ECO 1549
            synchronizer so that the take meets the write  1549
==========  =============================================  ===========  ===============

Back-pressure can hold a first pair only while the output side is full, which
pad steps never make it, so sector 1's first pair arrives while ``ext_ready``
has stalled sector 0's pad run. Its write sets ``apr_en``, so after the
release the pair waits for its a priori pair until the pad run has ended, and
the model's full pad run holds. In the base, the write to sector 2 clears
``apr_en`` and the pair leaves at once without a priori input. In the ECO
revision it changes only ``llr_scale`` and the pair leaves once its a priori
pair is offered. The sector takes the value in force when its first pair
leaves in every case, and with the write one cycle early, sector 4 takes the
new value and the output check fails at pair 512 (base) and 517 (ECO
revision, whose first five pairs scale to the same values). The bench checks
the outputs, the output hold, the read-back of every write and the register
port protocol. It does not compare the counters or the error energy.

Requests that meet
------------------

Each row of the interface's tables of requests that meet is reached by these
tests. Base runs are those above, ECO runs those under ECO revision, and the
sector-start runs those of the sector-start bench below.

=====================================  =====================================================
Row                                    Reached by
=====================================  =====================================================
Register read during traffic           ``tables``, which reads back every write with the
                                       input running; a counter's value between request and
                                       acknowledge is not checked
Configuration write in mid-sector      ``config``, ``cwlen``, ``apriori``, ``cuts``
``CTRL`` write performed in the        sector-start ``start``, sector 4, and its early run
cycle of a sector's first pair
Table write without a commit           ``resets`` (staging check), ``commit`` (a write staged
                                       after a commit)
Table write between a commit and the   ``commit`` (``PRED1`` staged while the commit waits)
start of its rebuild
Commit during a rebuild                ``commit`` (second commit); sector-start ``restart``
                                       shows by probe that it is performed while the rebuild
                                       runs
Commit performed beside a sector's     sector-start ``edges``: in the take cycle and one
first pair leaving the buffer          cycle before (the next sector takes the new set), two
                                       cycles before (the pair waits for the rebuild), and
                                       ``start-bench-late``
Commit with the free copy still in     ``commit`` (commit just after a swap), ``tables``,
use by a sector's outputs              ``cut_waits``; ``STATUS`` followed from each commit
                                       of ``commit`` and ``tables``
Two commits before a sector starts     ``config`` (two commits before sector 1)
Two writes before a sector starts      ``cuts`` (two writes each to ``CW_LEN`` and ``CTRL``)
Write to ``CLEAR`` and a count in      sector-start ``edges``: one cycle before, in and one
one cycle                              cycle after a codeword end, a sector end and an error
                                       update; ``drain`` writes ``CLEAR`` alone, a bit at a
                                       time, and checks the counts since
Back-to-back sectors                   ``workload`` and most other cases
Sector end with idle input             ``drain``, ``backpressure``, ``ends``, ``start``
Next sector's samples wait for their   ``repeat``; sector-start ``start``, sectors 1, 2 and 4
a priori LLRs after a sector end
A sector starts during pad steps       ``pad_starts``
``smp_first`` inside a sector          ``cuts``; a commit, ``CW_LEN`` and ``CTRL`` taking
                                       effect at a cutting pair: sector-start ``cut_ready``
                                       and ``cut_rebuild``
Cutting first pair that waits          ``cut_waits``, ``cuts``; sector-start ``cut_rebuild``
A priori pairs held for a cut sector   ``cut_apriori``; sector-start ``cut_apriori`` (drop
                                       seen by probe)
A priori pairs held when a sector      ``apriori_clear``
starts without the a priori input
A started sector stalls while the      the ten stall cases, random gaps and holds for writes
sector before is still leaving         in the runs that have them, sector-start
                                       ``cut_ready``, ``cut_rebuild`` and ``restart``
ECO, write in mid-sector               ECO ``scaling``, ``cuts``
ECO, two writes before a sector        ECO ``cuts`` (``CTRL`` 3, then 1)
starts
ECO, back-to-back sectors with         ECO ``scaling``; sector-start ``start``, sectors 4 and 5
different values
ECO, sector end with idle input, or    ECO ``scaling`` (full pad run), sector-start ``start``,
waiting for a priori LLRs              sector 2
ECO, register request and              ECO ``scale_timing``
``rst_det_n``
ECO, register request cut by           ECO ``resets``: ``rst_cfg_n`` at 20 points of a
``rst_cfg_n``                          ``CTRL[1]`` write, read back
Register request cut by ``rst_cfg_n``  ``resets``: 20 points of a ``CW_LEN`` write at
                                       ``clk_cfg`` 5.037 ns, read back; where the outcome
                                       depends on the clock phase either value is accepted
=====================================  =====================================================

Sector-start bench runs
-----------------------

``make start-bench`` plays six runs of the sector-start bench on the fixed
base, the ECO revision, the compact, the low-power and the spare revision.
The bench predicts the ``clk_det`` cycle that performs a register write from
the edge times of both clocks, releases a sample pair against it and checks
the cycle at the write strobe.

===============  ====================================================================
Run              Covers
===============  ====================================================================
``start``        ``CTRL`` writes at held and taken first pairs (R21, R22)
``edges``        ``TABLE_COMMIT`` performed in the take cycle of a first pair, one and
                 two cycles before it (V4); ``CLEAR`` one cycle before, in and after a
                 codeword end, a sector end and an error-energy update (V5)
``cut_ready``    a commit, ``CW_LEN`` and ``CTRL`` written in a sector that is cut and
                 taken by the cutting sector without a wait
``cut_rebuild``  the same, with the cutting pair waiting for a rebuild whose copy the
                 earlier cut sector's outputs hold (V1)
``cut_apriori``  a priori pairs offered past a cut until the cutting pair is
                 transferred, dropped (V2)
``restart``      the ``commit`` case, its second commit performed while the rebuild
                 runs (probe of the rebuild's running flag)
===============  ====================================================================

The bench stops the stream by starving the input wherever the stop falls,
hold windows included, and a stop inside a window runs laps of hold steps
(128 in ``cut_ready`` and ``cut_rebuild``, 384 in ``restart``). Hold steps
change no output, so every output pair is compared with the vectors, which
hold none. Where the pairs are then released against an exact cycle, and in
the V5 error-energy steps, the bench lowers ``ext_ready`` a few pairs ahead
until no step advances, and then takes single output pairs, each of which
lets exactly one pair in. The error-energy steps must step the push of the
sector before's last step one pair at a time inside a hold window, where a
starved stall would run a whole lap. The model
runs no pad steps after a cut sector in this case's vectors, so the bench
holds the cutting sector's first a priori pair until the pad steps fill
whole 32-step epochs, after which the outputs are those without pad steps.
``make start-bench-late`` makes sector 2's first pair one cycle late against
its commit and must fail the V4 output check at pair 256.

Commit after a pad run
----------------------

``tests/pad_commit/pad_commit_tb.sv`` checks at the ports the interface's
rule for a commit made just after a sector start that follows a pad run: the
pad steps carry the earlier copy, so the rebuild stays busy until that
sector's first output leaves, and finishes within 64 cycles after it. In each
of two rounds a sector starts on a copy rebuilt during the sector before,
after the pad run has ended (round 1) or 100 cycles after the last pair,
during the pad run (round 2), and ``TABLE_COMMIT`` is written as soon as its
first pair is transferred. Every ``STATUS`` read performed by the cycle of
that first output must show the rebuild busy with the new copy active, and
every read requested more than 64 cycles after it must show the rebuild
finished. The first output must leave within 140 cycles of the start. In
round 2 the next sector follows with no gap, so its first pair waits, and
``smp_ready`` must stay low until after that output and rise within 66
cycles of it. Two commits whose copy is free at once serve as controls and
must finish within 66 cycles.

``make pad-commit`` runs seeds 3 and 7 on the base, fixed base, ECO revision,
compact and low-power RTL. On every run the first output left 139 cycles
after the start and, in round 2, the waiting pair 62 cycles after that
output. ``make pad-commit-fault`` plants ``tests/faults/pad_commit_early.patch``
in a copy of the fixed base, whose pad steps carry the copy that the next
sector takes, and passes only when the run fails with round 1's early finish
and round 2's early take. CI runs both.

Limits
------

``make limits`` runs a second testbench, ``limits_tb``, on the base, the fixed
base and the ECO revision's RTL. It preloads ``CW_COUNT`` and ``SEC_COUNT``
just below 2^32 inside the register file and checks the LO and HI reads
before, across and after the wrap, with the detector idle and in traffic.
With all taps 0 it plays sectors of sample -128 of 131,071, 131,072, 131,200
and 64 pairs, which must give ``ERR`` values of FFFF8000, FFFFFFFF, FFFFFFFF
and 00200000. Because the preload and the timing of the reads use names
inside the design, the bench runs on RTL only.

``make windows`` writes the model's workload, cwlen, apriori and cuts vectors
at ``WINDOW_BITS`` 20 and 48 and plays them with the sign-off plusargs on a
copy of each revision's testbench whose detector takes the window and whose
latency bound is 140 cycles plus one per two window bits above 32. The
sign-off bench itself sets no parameter. The largest latency measured is 139
cycles at both windows, within the interface's 140 as well. On the base as
frozen the cuts run ends in the bench's deadlock check at sector 5, whose a
priori pairs the decoder withholds (V1), as at window 32, and is listed as a
miss.

What is not verified
--------------------

* ``check_model.py --all-vectors`` fails one item, ``ctrl_start: same
  sample pairs as the base case``. The ECO copy of ``ctrl_start`` gives
  sector 2 the a priori input where the base case does not, so the a priori
  fields of that sector's words differ while the samples are equal, and the
  item compares whole words. ``make model-check`` does not run it.
* Windows 20 and 48 are simulated on four cases in Verilator only. The other
  cases, the four-state runs and sign-off use 32.
* No vector shows whether the tracker of end entry 2 is compared at
  ``WINDOW_BITS``/2 - 1 steps or one more, because paths merge well within
  the window in every case. Only the RTL's code and the model's follow the
  specification there.
* A reset pin that changes in a flop's setup window cannot show in an RTL
  simulation. That no ``clk_cfg`` flop depends on ``rst_det_n`` (R15) is
  shown by sign-off's crossing check, which lists ``rst_det_n`` into its
  synchronizer alone.
* The testbench holds ``scan_en`` at 0 and checks ``scan_out`` only for
  unknown values. Scan shift is simulated on the final netlist by the
  project's own scan-shift check (see Sign-off scripts below), not on the RTL.
* The wrap and the saturation are run by ``make limits`` on RTL in Verilator
  only, outside sign-off's coverage, so the saturation branch stays untaken
  there. The HI halves of the counters are 0 around every ``CLEAR``, so only
  ``ERR_HI`` shows that a clear keeps a captured half.
* The pad counts before the two rebuild waits of ``cut_waits`` (140 and 150)
  and the ``ext_ready``-low start of ``pad_starts`` (76) were counted by the
  bench on the fixed RTL and reasoned afterwards, not derived beforehand. In
  ``cuts`` and some starts of ``pad_starts`` the outputs do not depend on the
  count, so only the bench's count at the ports pins it. ``apr_ready`` low in
  the drop cycle and ``STATUS[4]`` during the pad steps of a cut are not
  checked at the ports.
* The noisy stall cases decode below the top code, so their outputs pin the
  hold behaviour. ``stall_ahead``, ``stall_ahead_two``, ``stall_cut`` and
  ``stall_gap`` still decode almost wholly at the top code, and the model
  gives them the same outputs with no pad or hold steps at all. In them only
  the bench's gap check pins the hold steps, and nothing pins the pad steps
  before their second sectors beyond the rule that they equal the idle input
  cycles, which ``pad_starts`` checks.
* Where the pause outlasts the laps (``stall_gap``, ``stall_noisy_gap``), the
  gap at the ports equals the pad steps plus the pause whatever the number of
  laps, so the ports show only that the hold steps fit within the pause.
* A stall cycle inside the hold window in which the output FIFO has no room
  does not use up the held cycle. No case plays back-pressure at the start
  of such a stall, so a design that counts that cycle as held, and starts
  its lap one cycle sooner, passes every run of the main bench (run
  ``lap-dev``).
* ``cut_apriori`` cuts sector 5 at 100 pairs, inside the hold window of
  sector 4. The decoder sends the a priori pair ahead of the cut before the
  cutting pair, and the resulting gap in the sample input is a stall of
  sector 5. A gap of one cycle is held without a lap, but where a random gap
  there lasts longer, the lap that it runs can push sector 5's last output
  pair past the 160-cycle wait that the vectors state, and 138 pad steps are
  counted before sector 6 against the stated 160. Over seeds 1 to 40 the run
  missed the count at 4 seeds (2, 6, 13 and 33) with the lap repair and at
  17 on the RTL of release 1.8 (run ``lap-dev``); the run's own seed (10)
  passes on both.
* The sector-start bench's V5 error-energy steps stop the stream by
  ``ext_ready`` inside a hold window, because a starved stall there runs a
  whole lap and the push of the sector before's last step could then not be
  stepped pair by pair. Every other stop of that bench inside a hold window
  starves the input.
* A side-by-side stall bench ran each stream with and without its stall and
  compared every output pair and error energy, in Verilator on the fixed base
  and the ECO revision. It played 473 cases (stalls 1 to 134 pairs into the
  sector and 1 to 600 cycles long, by samples and by a priori pairs, after
  cuts, with ``ext_ready`` low during a lap, two stalls in one window, and a
  sector before of 64 pairs) and 110 window-edge cases, 149 epoch positions
  on the fixed base, and the fixed base at ``WINDOW_BITS`` 20 and 48. It
  found the three faults of an earlier form of the laps (Design review, P6)
  and passed at commit 7de8e27, but for four runs whose stall comes before
  the sector's first pair. Those run no hold step and differ from the run
  without the stall as their different pad count gives. The bench is not
  kept in the project, and it did not run the netlists, the four-state
  simulator, a cut of a sector with a priori input by one without, a
  rebuild during a lap or a reset during a lap.
* A stall of two or more cycles inside the hold window, or a second stall in
  one window, runs laps, so its sector's pairs after the stall wait and the
  pairs before it leave up to 396 cycles after they were taken (Interface,
  Latency, states this cost). The cases ``stall_two_gap`` (a gap of two
  cycles before pair 1 of a sector B right after a sector A), ``stall_late_gap``
  (two cycles before pair 20, 60 and 100, three before pair 20, eight before
  pair 60) and ``stall_second_gap`` (one-cycle gaps before pairs 20 and 30, 3
  and 13, 60 and 70) expect every pair after a gap to be taken at once, the
  pairs before it to leave within 140 cycles plus their sector's gap cycles,
  the sector before within 140 cycles and every output as without the gaps.
  ``make stall-window-cases`` runs them on the fixed base's and the ECO
  revision's RTL, and all six runs fail (run ``stall-window``): 255, 628 and
  381 cycles with a pair offered and ``smp_ready`` low, 3, 270 and 119 pairs
  late, at most 396, 268 and 268 cycles, on both revisions alike; every
  output equals the vectors and the sector before stays within 140 cycles.
  These cases are in no run list of the bench, CI or sign-off. Why the input
  stage cannot take these pairs at once with the banks and engines of this
  design is set out in run record ``stall-window``.
* The main bench's opt-in check ``+commit_after_pad`` encodes the
  interface's wording before release 1.4 for a commit made just after a
  sector start that follows a pad run, and fails on every revision; it is in
  no run list. The stated outcome is checked by the commit-after-pad bench
  above. A STATUS read takes about 32 ``clk_det`` cycles, so in round 1 the
  reads only bracket the rebuild's end; round 2 gives its exact cycle.
* In the ``rst_cfg_n`` sweeps either value is accepted between the two bounds
  (7 to 9 of 20 points), and an acknowledge at the first two ``clk_cfg``
  edges of the reset is accepted for a write that landed.
* The runs here simulate the RTL with the project's macro models. Runs on the
  synthesized and final netlists belong to sign-off and are not reported here.
* The detector's error rate against a max-log-MAP detector is measured on the
  model alone (sova_detector specification, section Quality of the window).
  The RTL is shown only to equal the model.

Sign-off scripts
----------------

``make own-checks`` runs the checks that the sign-off command does not make.

==================  ==========================================================  =========================
Target              What it checks                                              Shown failing on
==================  ==========================================================  =========================
``scan-shift``      traces the eight chains in the final netlist from           two SI pins swapped, a cut
                    ``scan_in`` to ``scan_out`` and shifts a pattern through    SI pin, one flop with its
                    each with the kit's cell models, at the chain's length      scan enable tied low
                    and polarity
``reset-check``     four-state simulation: reset with both streams idle,        the clock-gate enable
                    then register reads and a short sector; no output may be    without the reset (R4),
                    unknown after release; a detector reset at 20 phases of a   also a sign-off fault;
                    read and of a write, with probes of the ``clk_det`` side:   an acknowledge cleared
                    each access performed once, never in reset (R15)            by the detector reset
``clock-report``    insertion delay and skew of both clocks at SS, TT and FF,   a database with no tree
                    counting flops and macro clock pins; 350 ps and 80 ps
``figures``         SLVT share (at most 32%), utilization, latency and          a log without figures
                    throughput from the bench
==================  ==========================================================  =========================

ECO revision
------------

The ECO revision (sova_detector specification, section ECO revision) is
verified with the same testbench, patched, against the ECO vectors of the
reference model. ``make eco-bench`` and ``make eco-bench-4state`` apply
``eco/rtl.patch`` and ``eco/tb.patch`` to a copy of ``rtl/``, ``tb/`` and
``sim/`` in ``build/eco/src`` and run the ECO run list of ``eco/eco.mk``. The
copy is remade whenever the content of a base source or of either patch
changes. Sign-off takes the same runs from ``eco/design.json`` through
``signoff/sova_detector_eco.toml``, which includes the locked limits of the
base.

The patched testbench differs from the base one in these points:

========================  ==============================================================
Item                      ECO testbench
========================  ==============================================================
vectors                   read from ``tests/cases/eco/``, ``+cases=`` still overrides
``CTRL``                  bits [1:0] read back as written (an all-ones write reads 0003),
                          and both are 0 after ``rst_det_n``
scaling of a sector       taken from the case's ``CTRL`` writes at the sector's first pair
LLR range and sign rule   in a scaled sector every ``ext_llr`` must equal the scaled and
                          limited L - La of some compand value, after the top-code rule
``scale_timing``          a directed test of the register timing of ``CTRL[1]``, below
========================  ==============================================================

Runs
~~~~

Sign-off allows twelve runs, so the three directed vector cases and
``scale_timing`` ride in runs that the base already has. The other nine runs
play the base cases on the ECO vectors with the base plusargs and stimulus,
and cover what they cover in the base. The pairs are those that the logs of
``make eco-bench`` state in run ``hold-dev``, at commit 7de8e27. That run's
times were not recorded, so the three runs whose cases changed with the hold
laps have none. The time of ``r3_boundary_cut_runs`` was measured in the
record run ``release-1.7-record`` (``make eco-bench``) while other runs
shared the machine, and the other times are those of ``make eco-bench`` and
``make eco-bench-4state`` in release 1.0, without the build. The four-state
simulator has not run the four runs that carry the cut, stall, a priori and
exact-reference cases.

====================  ======================================  ======  ============  ==========
Run                   Plusargs                                Pairs   Verilator     Four-state
====================  ======================================  ======  ============  ==========
workload              ``+test=workload``                      16,384  345 ms        1,055 ms
backpressure_1        ``+test=backpressure +seed=1``          3,072   118 ms        682 ms
backpressure_2        ``+test=backpressure +seed=2``          3,072   128 ms        540 ms
apriori               ``+test=apriori +seed=3``               8,192   180 ms        709 ms
cwlen                 ``+test=cwlen +seed=4``                 6,028   160 ms        586 ms
r3_boundary_cut_runs  ``+test=r3,boundary,cut_runs,exact``    4,109   88 ms         not run
                      ``+seed=5``
config                ``+test=config +seed=6``                10,240  208 ms        759 ms
resets_scale          ``+test=resets,scale_timing +seed=7``   328     196 ms        516 ms
drain_scaling\_       ``+test=drain,scaling,cuts,``           10,395  not measured  not run
cuts_waits            ``cut_waits,stall_ahead,``
                      ``stall_ahead_two,stall_cut,``
                      ``stall_gap +seed=8``
tables                ``+test=tables +seed=9``                2,561   84 ms         463 ms
repeat_pad_starts\_   ``+test=repeat,pad_starts,``            12,990  not measured  not run
cut_apriori           ``cut_apriori,apriori_clear,``
                      ``stall_noisy_gap,stall_noisy_cut,``
                      ``stall_noisy_late,``
                      ``stall_noisy_ahead,``
                      ``stall_apriori_laps +seed=10``
commit_ends_start     ``+test=commit,ends,start,``            12,203  not measured  not run
                      ``stall_window_edge +seed=11``
total                                                         89,574  .             .
====================  ======================================  ======  ============  ==========

The new cases cover the following:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Case
     - Run
     - Covers
   * - ``boundary``
     - r3_boundary_cut_runs
     - four sectors back to back at noise sigma 4, two at ``CW_LEN`` 128 and two at 40
       (written in the second sector), the last one ending in a codeword of two bits.
       Runs of three transitions end in the bits next to codeword and sector ends, in the
       first and last codeword of a sector too, where the ECO revision prunes them.
       Control runs end inside a codeword, at a sector's fourth bit and two bits after a
       boundary, where both revisions keep them.
   * - ``scaling``
     - drain_scaling_cuts_waits
     - five sectors. ``CTRL[1]`` is set with the a priori input for the second sector,
       which is almost noiseless, so every bit leaves at the top code while its a priori
       LLRs step L - La through -51 to +52 in both decisions (ties of both signs,
       negative values, the top-code rule, saturation). The bit is cleared for the third
       sector, set again for the fourth, which replays the third at s = 8 where the codes
       spread, after a full pad run, and kept for the fifth without a priori input.
   * - ``cut_runs``
     - r3_boundary_cut_runs
     - three sectors back to back at noise sigma 4 and ``CW_LEN`` 128. Two are cut short,
       one with a run of three transitions ending at its last bit and one at the bit
       before, which the ECO revision keeps, because a cut sector's last step is no
       boundary step (R20). In the sector that cuts the second, a run ending next to its
       first codeword end and one ending at its last bit are pruned, while runs ending
       where a boundary would lie if the codeword count went on from the cut sector, and
       inside a codeword, are kept.
   * - ``cuts``
     - drain_scaling_cuts_waits
     - the base case on the ECO vectors, with ``CTRL`` written 3 and then 1 before one
       sector, so that ``llr_scale`` is set and cleared again before it starts
   * - ``scale_timing``
     - resets_scale
     - the two sectors of the ECO ``resets`` case, played twice. First ``rst_cfg_n`` cuts
       the port in the middle of the first sector while the input is held, and a write of
       0002 to ``CTRL`` is raised so that the first ``clk_cfg`` edge after the release
       sees ``cfg_req``. Then ``rst_det_n`` is asserted with the same write waiting and
       the first pair offered, so the access is performed in the first ``clk_det``
       cycle after the release, the cycle in which that pair enters the input buffer,
       and ``CTRL`` is cleared again in the middle of the first sector. Each write must
       be acknowledged once, read back, and change only the next sector's outputs.

Because the ``resets`` case has no a priori input, the bench forms the scaled
outputs of ``scale_timing`` from the model's unscaled ones, and the result is
exact. The reset value and write mask of ``CTRL[1]`` are also checked by
``resets``, whose all-ones write and detector reset now cover bit 1.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off run ``eco_function`` (``signoff run signoff/sova_detector_eco.toml
--only lock,design,bench,coverage,mutants``) passed all five checks on the
committed ECO vectors of release 1.0. In run ``release-1.1``, with the cut
cases and the error-energy fix, the ECO revision reached 100% of lines and
99.7% of branches and caught 28 of 30 and 19 of 20 mutants, with survivors
11, 19 and 95. Survivor 28 of release 1.0 was proved this time. In run
``release-1.7``, with the stream repairs and their cases, it reached 100% of
lines (878 of 878) and 99.7% of branches (396 of 397) and caught 27 of 30
and 19 of 20, with survivors 8, 13, 19 and 96, the changes of the fixed
base's survivors 8, 13, 19 and 95 (see Mutants).

==========================  =======================  ====================
Check                       Bar                      ``eco_function``
==========================  =======================  ====================
lines                       90%                      100% (838 of 838)
branches                    90%                      99.7% (379 of 380)
mutants, all                85% (26 of 30)           27 of 30
mutants, control            70% (14 of 20)           19 of 20
==========================  =======================  ====================

The branch never taken is again the saturation of the error monitor's sum.
Survivors 11 (``bm_run_en_q`` loses its reset), 19 (``ack_q`` stuck at 1 in
the bridge's ``finish``) and 95 (``filled_q`` stuck at 1) are the changes of
base survivors 10, 18 and 94, with the verdicts given under Mutants.
Survivor 28 sticks ``valid[1]`` at 0 in the dead-state term of candidate 0's
select in state 4, which matters only when candidate 1 is the only valid
one. The same change was proved to change no output in the base (sign-off run
``final-w32``) and in the first run of the ECO check, on the same RTL before
the vectors were committed. In ``eco_function``, and again in ``eco_mutants``
(the mutant check alone), its proof was stopped at its time limit, so the
count of caught mutants depends on how fast the proof runs.

No drawn mutant lies in the lines that the ECO adds. The ECO's own logic was
therefore changed by hand in a copy of ``build/eco/src``, one change at a
time, and the twelve ECO runs were played on each in Verilator:

========================================================  ====================================================
Change                                                    Runs that fail
========================================================  ====================================================
boundary mask removed                                     all twelve
only P[3:0] checked                                       all but resets_scale
only P[4:1] checked                                       all twelve
boundary only in the step that ends a codeword            all twelve
boundary only in the step after a codeword end            all but resets_scale
scaling ignored                                           resets_scale, drain_scaling
magnitude rounded down                                    resets_scale, drain_scaling
ties rounded down                                         drain_scaling
scaling after the clamp                                   drain_scaling
``llr_scale`` taken by every step, not at the first pair  resets_scale, drain_scaling
``llr_scale`` without reset                               resets_scale
``CTRL[1]`` not read back                                 resets_scale, drain_scaling
``llr_scale`` written from ``CTRL[0]``                    apriori, resets_scale, drain_scaling, tables, repeat
``~restart`` dropped from the mask                        none
``run_en`` dropped from the boundary bit                  none
both of the last two                                      workload, repeat, commit_ends_start
========================================================  ====================================================

The mask's ``~restart`` term and the ``run_en`` factor of the class bit guard
the same case, a ``restart`` step after a codeword end, so either one alone
changes no output and no test can catch its loss. Two changes to the scaling
arithmetic, ties rounded down and scaling after the clamp, are caught only by
the ``scaling`` case.

What is not verified in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench shows that the RTL equals the model. Whether the boundary rule,
  as the specification reads it, is the limit that the drive maker wants is
  open until the revised code is qualified.
* The runs simulate the patched RTL. Runs on the ECO netlists, the frozen
  layout check and the ECO's cell goal belong to the whole ECO sign-off and
  are not reported here.
* The points listed for the base under What is not verified apply to the ECO
  revision as well.

1.0 GHz grade
-------------

The grade's RTL is the fixed base's, so it is verified by the same bench,
vectors and runs. Every
run of the grade takes ``+period_ns=1.0``: sign-off adds its clock's period to
its own bench runs, ``make fast-bench`` sets it for the project's runs, and
the power workload is that run's activity at 1.0 GHz. The figure check of
``make own-checks-fast`` takes its throughput goal from the grade's limits
(2000 Mb/s) and fails the fixed base's 1.111 ns workload log, which reads
1800.18 Mb/s.

======================================  =====================================
Check                                   Grade, run ``fast-dev-1``
======================================  =====================================
sign-off bench, twelve runs at 1.0 ns   pass; 2000.0 Mb/s, latency 139 cycles
coverage                                100% of lines, 99.7% of branches
mutants                                 28 of 30 and 19 of 20 caught
gate-level runs on the final netlist    pass
scan shift, reset check, clock report,  pass (``make own-checks-fast``)
figures
sector-start testbench at 1.0 ns        pass; the early run fails at pair 512
======================================  =====================================

The sector-start testbench fixes ``clk_det`` at 1.111 ns in its source.
``make fast-start-bench`` builds a copy under
``build/fast/start`` with both half periods at 0.5 ns and stops unless each
replaced line is found exactly once. With ``clk_cfg`` still at 5 ns, the
register writes land on other ``clk_det`` cycles than at 1.111 ns (cycles
190, 695, 1140 and 1525), and the bench places them against the same held
and taken first pairs. Equivalence of the placed and the final netlist with
the grade's RTL is checked as for the base.

Compact derivative
------------------

The compact's RTL is the fixed base's, so it is verified by the same bench,
vectors and runs at 1.111 ns. Its own checks are those of its layout: the
floorplan and scan checks with a starting utilization of 55 +- 1%, the pin
order, equivalence of the placed and the final netlist with its RTL, and the
project's own checks with the compact's limits.

======================================  =====================================
Check                                   Compact, run ``compact-dev-2``
======================================  =====================================
sign-off bench, twelve runs             pass; 1800.2 Mb/s, latency 139 cycles
coverage                                100% of lines, 99.7% of branches
mutants                                 28 of 30 and 19 of 20 caught
gate-level runs on the synthesized and  pass
final netlists
scan shift, reset check, clock report,  pass (``make own-checks-compact``)
figures
pin order on every edge                 pass (``make compact-pin-order``, and
                                        in ``make own-checks-compact`` on the
                                        final DEF)
sector-start testbench                  pass (``make start-bench``, variant
                                        ``compact``)
hand-off views                          pass (``make check-views-compact``)
======================================  =====================================

The pin-order check (``scripts/pin_plan.py check``) was run on the 1.0 GHz
grade's final DEF, whose pins were placed freely, and failed on all three
edges (first difference on the west edge at place 1, ``smp_ready`` where
``smp_last`` stands). The crossing count fails on a checkpoint with no placed
macros (``1_floorplan.odb``), on a missing file and on a placement checkpoint
named as a global-route one. The density report fails on a missing file.

Low-power revision
------------------

The revision's RTL is the fixed base's with the cut fix and the six macro
clock gates, so it runs the same bench, vectors and runs at 1.111 ns. Its
macro models are the released ones with the read lapse (specification, Read
data where the clock stops). The project's testbenches are used unchanged,
and the revision's own tests stand beside them.

======================================  ==============================================
Check                                   Low-power revision, runs ``lp-dev-2``
                                        and ``release-1.5``
======================================  ==============================================
sign-off bench, twelve runs             pass; 1800.2 Mb/s, latency 139 cycles
coverage                                100% of lines (823 of 823), 99.7% of
                                        branches (372 of 373, the error sum's
                                        saturation, see Coverage)
mutants                                 28 of 30 and 19 of 20 caught; survivors 11,
                                        19 and 95, the same changes as the fixed
                                        base's (see Mutants)
gate-level runs on the synthesized and  pass (sign-off's ``gatesim``)
final netlists
late read in a stall                    sign-off's ``faults`` check: the bench fails
(``tests/faults/lp_late_read.patch``)   with the patch
scan shift, four-state reset check,     pass (``make own-checks-lp``; the reset check
clock report, figures                   simulates the revision's models)
sector-start testbench, six runs        pass (``make start-bench``, variant ``lp``)
``make limits``, ``make windows``       pass, revision ``lp``
gate check, twelve runs                 pass (``make lp-gate-check``); its planted
                                        fault fails (``make lp-gate-check-fault``)
hand-off views                          pass (``make check-views-lp``)
======================================  ==============================================

Read lapse. A stopped macro clock leaves ``rd_out`` as its last read left it,
so the released models' X at the next edge without a read no longer comes
where a gate stops the clock, and logic that samples read data a cycle late
would read the right word. The revision's models therefore also drive X 1.667
ns after a read's edge unless another edge came first. The fault
``lp_late_read`` makes the delay line sample a macro's read data again one
cycle late in a stall. With the revision's models, 9 of the twelve runs fail
on it (``ERR`` or output pairs against the model); with the released models,
all twelve pass (run ``lp-tests``). Sign-off's ``faults`` check plants it in
every sign-off run of the revision.

Gate check. ``tests/lp/gate_check.sv`` is bound into the banks and the delay
line beside the main bench. For each of the six gates it counts the
rises of the gated clock and the ``clk_det`` edges whose enable before the
edge was the access of its macros or ``scan_en``, and stops the run where
the two counts differ at a falling edge. It therefore holds the rule of
the specification, that a macro's clock runs in every cycle in which its
``ce_in`` is high and in no other outside shift. ``make lp-gate-check-fault``
opens bank 2's gate for good (``tests/lp/bank_gate_open.patch``) and passes
only where the workload run stops on that gate; it stops at 2 ns. The main
bench alone passes all twelve runs with that fault, because an edge without
an access changes no output. The check binds to RTL names and runs on RTL
only. Sign-off's mutant draw put one mutant on a gate's enable (98,
``g_bank[2].u_bank_cg.enable`` stuck at 1) and set it aside by its rule as a
change of an idle RAM's pins only; the gate check's planted fault is that
same change.

Where each check of the revision runs:

=====================================  ===========================================================
Runs                                   Made by
=====================================  ===========================================================
sign-off's bench and coverage checks   CI (``ci-lp-checks``) and ``make signoff``
sign-off's mutants, gate-level runs,   ``make signoff``
faults and every layout check
gate check and its planted fault       CI (``ci-lp-checks``)
sector-start bench                     CI (``make start-bench``) and ``make signoff``
``make limits``, ``make windows``      ``make signoff``
own checks                             ``make signoff`` (``make own-checks-lp``)
=====================================  ===========================================================

Not verified for the revision: the gate check and the limit and window runs
use RTL only, and the new runs were not made in the four-state simulator
except the reset check. The models' lapse is fixed at 1.667 ns, one and a
half periods of 1.111 ns, so it serves this clock only; a grade at another
period needs its own value. Power comes from sign-off's power check on the
final netlist's workload run without cell delays, so glitches are left out,
and the macros' power is what their Liberty views and the limits state.

Spare revision and the metal-only trial
---------------------------------------

The spare revision has the low-power revision's RTL, so its bench, coverage,
mutant, gate-level and reset runs are those of that RTL on its own copy and
netlists. What is new is checked on its layout and on the trial:

=====================================  ===========================================================
Check                                  Made by
=====================================  ===========================================================
placement with spares, floorplan and   CI (``ci-spare-flow``: ``make spare-check``)
scan targets
spare report on the placement, and     CI (``ci-spare-flow``)
with one group removed, which must
fail
sector-start bench on the spare RTL    CI (``make start-bench``) and ``make signoff``
sign-off, release bars                 ``make signoff``
own checks (scan shift through every   ``make signoff`` (``make own-checks-spare``)
chain with the spare flops, reset,
clocks, figures) and the spare report
on the final database
spare report with a group removed      ``make signoff`` (``make spare-report-fault``)
metal-only trial, built and signed     ``make signoff`` (``make metal-trial``, then
off with the frozen check              ``signoff/trial_metal_eco.toml``)
trial's scan shift and reset           ``make signoff`` (``make own-checks-trial``)
splice given a route that dropped a    ``make signoff`` (``make metal-trial-fault``)
pin, which must fail
=====================================  ===========================================================

Not verified: sign-off's ``rtl`` check pairs registers by name and reads the
trial's moved register as a changed next state and the spare flop as a
register without a partner, so it fails on the trial (a tool row in
``signoff/pending``); ``equiv`` proves the trial's netlist equal to the
spare revision's synthesized netlist. The trial's netlist ran in sign-off's
gate-level runs but in no other simulation. The spare flops hold 0 in
functional mode and only shift in test, and no test drives a function
through a spare except the trial.
