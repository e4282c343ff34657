Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. A second review of the
plan, after the first layout, gave R13 to R17, and each of them was first
tested on the design as it then stood. Each finding below has the case that
fails, its severity, the fix now in the specification, and the test or run
that covers it. The covers of R1 to R12 passed in the whole sign-off run
``final-w46`` or in ``make own-checks`` on the same database (throughput
1800.2 Mb/s, latency 139 cycles). Those of R13 to R17, and those of R1 to
R12 again, passed in the whole sign-off run ``final-w32`` and in ``make
own-checks`` on its database. A review of the ECO revision's sections by a
reviewer who had no part in them, given only the requirements and those
sections, gave R18 to R27, whose fixes are in the specification and the
interface. The covers of R18 to R27 that name a bench run or a check
passed in the release run ``release-1.0`` (the ECO revision's whole sign-off
and ``make own-checks-eco``), apart from R20 to R22, which had no test
then. The tests of release 1.1 reached R20 to R22 and gave R28 and R29. Their
covers passed in the release run ``release-1.1``. The review of the plan for
the 1.0 GHz speed grade gave S1 to S5. Their covers passed in run
``fast-dev-1`` and again in the release run ``release-1.2``. The review of
the plan for the compact derivative gave C1 to C5. Their covers are the
baseline run ``compact-baseline``, the designed floorplan's run
``compact-dev-2`` and its sign-off, which passed again in the release run
``release-1.3``. A review of the requests that meet, after release 1.3, by a
reviewer who had no part in the design and who traced each case through the
RTL by hand, gave V1 to V6. Each traced fault was first run on the released
RTL, where V1 and V2 failed and V3 passed (run ``cut-tests``). Their
covers passed in the release run ``release-1.4`` (sign-off's bench on every
configuration and the sector-start bench), and ``make windows`` in a clean
clone of befce87.
The review of the plan for the low-power revision, whose macro clocks stop
when the macros are not accessed, gave L1 and L2. Their covers passed in the
revision's sign-off run ``lp-dev-2`` and again in the release run
``release-1.5``, where ``make gate-report`` on the release build gave the
same figures. The review of the plan for spare cells and a metal-only ECO
gave M1 to M5. M1 is covered by the specification's text, M2, M4 and M5 by
the spare revision's run ``spare-dev-1`` (its floorplan and scan check,
scan shift and spare report), and M3 by the trial's run ``metal-trial-1``,
whose frozen check passed and whose ``rtl`` item stays a tool row. They
passed again in the release run ``release-1.6``. Simulation of the fixed base
and the ECO revision at their ports after release 1.6 showed P1 to P4, each
with inputs that the interface allows. Each was first run on the released
RTL, where all four failed (run ``stream-tests``). After release 1.7, stalls
inside the hold window of noisy sectors showed P5, which the hold steps of P1
brought in. Its fix, the hold laps, was reviewed by working concrete cases
through it with a side-by-side stall bench, which runs each stream with and
without its stall and compares every output pair and error energy. That
review gave P6, three faults of an earlier form of the laps. The cases of P5
fail on the RTL of release 1.7 and those of P6 on that earlier form (commit
9368079), and all of them pass with the fix on the fixed base and the ECO
revision (run ``hold-dev``). After release 1.8, simulation at the ports showed
P7 and P8, two faults of the laps. Their cases fail on the RTL of release 1.8
and pass with the repair (run ``lap-dev``). After release 1.9, simulation at
the ports showed P9, the laps of every other stall in the window; its cases
fail on every released configuration, and it is not repaired (run
``stall-window``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A drain of about 140 pad steps after every sector cuts back-to-back
       4,096-bit sectors to 1.69 Gb/s.
     - serious
     - Sectors follow each other directly. A sector's first step is a restart
       step that stores the previous best final state; pad steps run only
       while no sample waits.
     - Bench runs ``test=workload`` (1800.2 Mb/s over eight back-to-back
       sectors) and ``test=drain`` (idle input after a sector)
   * - R2
     - A saturated distance of 15 with La = +31 gives an extrinsic of -16,
       against the channel and the decoder.
     - serious
     - Companded distances whose top code means "at least 20"; at the top code
       an extrinsic of the sign opposite to the decision is set to 0.
     - Bench run ``test=apriori`` against the model, with a check of the
       sign rule on every output pair
   * - R3
     - After a codeword-end drop, sums four steps from the best path differ by
       up to 635 with branch metrics of 127, and the 10-bit compare picks the
       worse candidate.
     - serious
     - Branch metrics saturate at 100, so compared sums stay within 500; the
       reachability depth of 4 is proved by exhaustive search.
     - ``model/reachability.py`` (D = 4, fails at a one-transition limit or a
       cap of 128); the model's bound check in every case; bench run
       ``test=r3``, whose case reaches a spread of exactly 500
   * - R4
     - Clock gates took only the pipeline enable, so gated flops never saw
       their synchronous reset at power-up with idle streams.
     - serious
     - Gate enables are ORed with the synchronized reset; ``rst_det_n`` is held
       for at least 8 running cycles.
     - Bench run ``test=resets``; the four-state reset check with idle
       streams (``make reset-check``), which fails on the unfixed gate
       enable, as a sign-off fault
   * - R5
     - A tap write in mid-sector either changed detection mid-sector or rebuilt
       the table from old values.
     - serious
     - Two table copies; the rebuild fills the inactive copy, which becomes
       active at the next sector's first pair.
     - Bench run ``test=config`` against the model (taps, predictor and shift
       written in mid-sector)
   * - R6
     - An acknowledge already in the ``clk_cfg`` synchronizer when
       ``rst_det_n`` fell raised ``cfg_ack`` with cleared read data.
     - serious
     - First a detector-ready flag that gated ``cfg_ack`` and the read
       capture, which R15 showed unsafe. Now a detector reset leaves the
       acknowledge and the read data of the ``clk_det`` side alone, so such
       an access completes with the data it read.
     - Bench run ``test=resets``: ``rst_det_n`` at 20 phases of a read and of
       a write
   * - R7
     - A registered ``ext_ready`` lost or repeated pairs on single-cycle lows.
     - serious
     - A two-entry skid buffer at the east edge advances on ``ext_ready``
       itself; only the pipeline enable uses registered state.
     - Bench runs ``test=backpressure`` with seeds 1 and 2, random
       ``ext_ready`` with single-cycle lows
   * - R8
     - The enable waited for an a priori pair on the first pass, and for a
       sample during the drain.
     - moderate
     - The enable needs the a priori pair only when the sector uses it, and
       pad steps need no sample.
     - Bench runs ``test=workload`` (first pass, junk on ``apr_valid``) and
       ``test=drain``
   * - R9
     - With the runner-up alone as competitor, one decided bit of a merge had
       no competitor and left at the cap.
     - moderate
     - Each record keeps a distance for each decided bit and each step starts
       two trackers.
     - ``model/quality.py`` against max-log-MAP on the same trellis: BER
       1.60e-3 against 1.48e-3 at s = 6, equal at s = 8 (specification,
       Quality of the window)
   * - R10
     - With a delay of 137, the read of word n met the write of word n + 136
       in the same macro.
     - moderate
     - The rule is on the read-issue distance R, not a multiple of four, at
       most 255.
     - The wrapper assertion in every run of ``make bench``, which enables
       assertions; R = 134
   * - R11
     - A registered best-state search made the last decode read of a bank meet
       its first rewrite.
     - minor
     - The converge read of word 31 is issued in the cycle after its write;
       the search finishes while the read is in flight.
     - The wrapper assertion in every run of ``make bench``
   * - R12
     - The kit's 32x46 model ORs writes and drives X when idle, corrupting
       words from step 128 on.
     - minor
     - The project's own macro models overwrite, give X for unwritten words and
       outside the cycle after a read.
     - Every bench case runs past step 128 with the project's models
   * - R13
     - A repeat pass whose first pair waits for its a priori pair stopped the
       pad steps, so the previous pass's last LLRs, from which the decoder
       computes that a priori pair, never left. Both streams obeyed
       valid/ready and the block hung.
     - serious
     - A pad step is due whenever the next real step cannot be taken, for
       want of a sample pair, of its a priori pair or of a finished rebuild.
     - Bench run ``test=repeat``, in which a priori pairs are given only after
       the previous sector's last output (it hung before the fix)
   * - R14
     - The last three bits of a sector are settled by the choice of the best
       final state, for which no distance was kept, so they always left at the
       top code, even when two final states differed by one.
     - moderate
     - A restart word carries, for each of the three bits, the best final
       state that decides it the other way and its gap, and starts trackers
       from them.
     - Model check of the end reliabilities against the final path metrics;
       bench run ``test=commit,ends,start`` against the model (case ``ends``)
   * - R15
     - The detector-ready flag, cleared at once by ``rst_det_n``, gated 17
       ``clk_cfg`` flops with no timing relation to ``clk_cfg``, so a reset
       just before an edge could load part of the read data or leave
       ``cfg_ack`` metastable.
     - serious
     - The flag is gone. The ``clk_det`` side of the register port keeps its
       acknowledge and read data through a detector reset and waits to perform
       an access until the reset ends. No ``clk_cfg`` flop depends on
       ``rst_det_n``.
     - Sign-off's crossing check with ``rst_det_n`` declared to reach only its
       synchronizer, which fails on the old netlist (the raw reset reached the
       flag's second stage); bench run ``test=resets`` and the four-state
       reset check (a detector reset at 20 phases of a read and of a write,
       each access performed exactly once)
   * - R16
     - A sector's first step whitened its samples with samples and bits from
       before the sector, which are unknown, so the correct path of a noiseless
       sector was charged an error in that step.
     - moderate
     - The first step compares the raw samples with the four-tap target, from
       a raw table that each copy holds beside the whitened one.
     - Model check that a noiseless sector's written path costs 0 in every
       step and that a sector's outputs do not depend on the sector before it;
       bench run ``test=commit,ends,start`` (case ``start``)
   * - R17
     - A change of target and predictor takes six register writes. With each
       write starting a rebuild, a sector that began between them was detected
       with a target that was never programmed.
     - serious
     - The table registers are staged, and a write to ``TABLE_COMMIT`` commits
       all of them at once, to take effect at one sector boundary.
     - Bench run ``test=commit,ends,start`` (case ``commit``, with writes
       spread across a sector boundary); model check of the same case; the
       bench's check that a table write without a commit starts no rebuild
   * - R18
     - The ECO limit applies to runs "next to" a codeword boundary. With b the
       first bit of a codeword, a run from a(b-1) to a(b+2) crosses the
       boundary but ends outside a(b-2) to a(b+1), and a run from a(b-5) to
       a(b-2) lies wholly before it, so either could be read as limited or
       not.
     - moderate
     - A run is counted by its last bit: the first is kept, the second
       pruned. The specification states this as the reading implemented,
       which the drive maker must confirm before the revision is used, and
       that another reading would change the mask only in the two boundary
       steps and the two steps after them.
     - ECO bench run ``test=r3,boundary`` (case ``boundary``, with a crossing
       run kept at bit 122 and runs ending in the four bits pruned);
       ``make reachability-eco`` (D = 4, bound 500)
   * - R19
     - The interface limited runs ending in the two bits on either side of
       every codeword boundary, which includes the first two bits of a sector
       that follows another at once. The ECO limits no run there.
     - minor
     - The interface limits runs ending in the two bits before or after each
       codeword boundary inside a sector and in a sector's last two bits.
       Runs that reach back across a sector's start are not limited to two,
       because a sector's first step has no run mask.
     - ECO bench run ``test=r3,boundary`` (case ``boundary``, four sectors
       back to back, with a control run ending at bit 3 of a sector that
       follows another at once)
   * - R20
     - A sector cut short by ``smp_first`` inside it: the ECO sections did not
       say whether its last two bits get the limit of two, and they kept the
       base limit in every real step, which includes a sector's first step.
     - minor
     - The cut sector's last step is not a codeword end and not a boundary
       step, so its last two bits keep the limit of three. The base limit
       holds in every real step with ``run_en``.
     - Bench run ``test=drain,cuts`` on the fixed base and ``test=drain,scaling,cuts``
       on the ECO revision (case ``cuts``: cuts in the first codeword, a later one,
       the codeword-end step, the step after it and one pair before a codeword end,
       at ``CW_LEN`` 128 and 40, back to back, a priori input on and off); ECO run
       ``test=r3,boundary,cut_runs`` (case ``cut_runs``: runs ending at a cut
       sector's last two bits kept, the next sector's first boundary pruned where
       its own count puts it)
   * - R21
     - A first pair transferred at the port but held in the input buffer by
       ``ext_ready`` back-pressure, a table rebuild or missing a priori LLRs,
       with a ``CTRL[1]`` write while it waits. "Taken" did not say which
       value the sector gets.
     - moderate
     - ``CTRL`` (both bits) and ``CW_LEN`` are copied when the sector's first
       pair leaves the input buffer into the pipeline, so a held pair takes
       the value in force when it leaves. The interface says so once under
       When configuration takes effect, and in its ECO table.
     - Sector-start bench (``make start-bench``) on the base, the fixed base
       and the ECO revision: a ``CTRL`` write performed, by its probes, while a
       first pair waits in the input buffer behind ``ext_ready`` back-pressure,
       a missing a priori pair and a table rebuild, each sector checked against
       the model; base runs ``test=config`` and ``test=commit,ends,start`` for
       writes between sectors
   * - R22
     - A ``CTRL`` write performed in the same ``clk_det`` cycle in which a
       sector's first pair is taken into the pipeline.
     - minor
     - The sector gets the old value and the new one applies from the next
       sector, because the first step samples the register before the write
       lands. The interface's table of requests that meet has this row.
     - Sector-start bench, sector 4 of case ``ctrl_start``: the write strobe
       and the take strobe probed in the same cycle, the sector checked with the
       old value and the next one with the new; ``make start-bench-early``
       moves the write one cycle earlier and passes only when that check fails
   * - R23
     - A test of ``ERR_LO``/``ERR_HI`` or of the scan chains written for the
       base fails on the ECO revision with the same stimulus, while the
       interface named only one register bit and some output values as
       different.
     - minor
     - The interface's ECO table lists the error energy among the values that
       differ, because decisions near boundaries differ, and has a Scan row:
       53 added flops, each joined to an existing chain just ahead of the
       register it copies, so the chains grow by 53 in total, and each
       revision's scan-shift check prints its own chain map.
     - The error energy against the ECO model in every ECO bench run; the
       scan-shift check of ``make own-checks-eco`` on the ECO's final netlist
   * - R24
     - The ECO sections gave no cell budget, so nothing showed that the late
       changes fit the 400 added or moved cells allowed, or why the scaling
       bit travels with every step rather than in a per-sector queue.
     - minor
     - The specification gives the budget and the counts of run
       ``eco-dev-1`` (338 added, none moved or resized, 52 removed), and
       rejects the queue because a sector cut by ``smp_first`` can be one
       pair long, so up to about 139 sectors can be in flight.
     - The goal of at most 400 cells added and moved in the ECO revision's
       sign-off: run ``release-1.0`` gave ``cells_added=338 cells_moved=0``
       (first seen in run ``eco-dev-1``).
   * - R25
     - The ECO sections did not say how the revision is built from the frozen
       base or which checks sign it off.
     - minor
     - Already handled in the repository: the patches, the ECO stage on the
       base's routed database, the revision's own sign-off configuration and
       its views. The specification now references them under Building and
       signing off the ECO revision.
     - ``make eco-final`` and the ECO revision's sign-off run, whose frozen and
       equivalence checks passed after the fixes of run ``eco-dev-1``
   * - R26
     - A ``CTRL[1]`` write raised in the first ``clk_cfg`` cycle after
       ``rst_cfg_n``, or performed in the first ``clk_det`` cycle after
       ``rst_det_n``, might be lost or reach the wrong sector.
     - minor
     - None needed, because the reset rules of ``CTRL[0]`` hold for
       ``CTRL[1]`` as stated. The specification names the test.
     - ECO bench run ``test=resets,scale_timing`` (test ``scale_timing``
       writes ``CTRL[1]`` in both first cycles and checks the read-back and
       the next sector's outputs)
   * - R27
     - Both revisions read ``ID`` 0x5356, so software cannot tell them apart
       by the identifier.
     - minor
     - None. Software can write 1 to ``CTRL[1]`` and read it back while no
       sector runs (the base reads 0), and a new ``ID`` would be a third
       functional change that the late changes do not ask for.
     - Model self-test (``CTRL`` reads 0x0001 in the base and 0x0003 in the
       ECO revision after a write of 0xFFFF)
   * - R28
     - Bench run ``test=drain,cuts``: after a sector cut short by
       ``smp_first``, ``ERR_LO``/``ERR_HI`` of the sector that cut it held the
       cut sector's energy as well (357,291 against 191,666 after sector 7 of
       case ``cuts``), because the error monitor restarted its sum only after a
       pair with ``smp_last``.
     - moderate
     - A fault of the base. The fixed base and the ECO revision restart the sum
       at every sector's first step (``eco/fix.patch``), made as a functional
       ECO on the base's routed database with its own sign-off configuration.
       The base as frozen keeps the failing run as an open row.
     - Bench run ``test=drain,cuts`` on the fixed base and
       ``test=drain,scaling,cuts`` on the ECO revision; the same run fails on
       the base, listed in ``signoff/pending``
   * - R29
     - A cut sector ends, but the interface did not say whether it has a last
       pair, so ``ext_last``, ``SEC_COUNT``, ``ERR`` and the codeword count at
       the cut were undefined, and the counter rule "a codeword ends at the
       sector's last pair" disagreed with "the sector it cuts ends without a
       codeword end".
     - minor
     - A cut sector has no last pair. None of its pairs carries ``ext_last``,
       the cut ends no codeword, it is not counted in ``SEC_COUNT`` and its
       error energy is not reported. The counters count a codeword end at
       every ``CW_LEN`` bits and at a pair with ``smp_last``.
     - Case ``cuts`` in both revisions, with the counters and ``ERR`` read
       against the model after its full pad run and at the end; model
       self-test of cut sectors (``make model-check``)
   * - S1
     - The trial that gained 160 ps ran from ``table_select_q[2]`` to
       ``u_error1.magnitude_q[113]``, in the branch errors of the branch
       metrics, on the sample-to-LLR path, while the sibling endpoint
       ``magnitude_q[23]`` behind the untreated ``table_select_q[3]`` kept
       about -75 ps at 1000 ps. The error monitor's own worst path
       (``capture_bits_q[4]`` to ``error_q[17]``) had no trial.
     - serious
     - Families are named by unit, and a family counts as closed only when
       every endpoint is. The branch errors of both units and the error
       monitor are separate groups.
     - Run ``fast-groups`` (each family a row of its own); the grade's
       sign-off, whose setup check covers every endpoint (worst +37.0 ps at
       SS, at ``u_error0.magnitude_q[102]``)
   * - S2
     - The group table of the plan missed the ACS restart (+58.8 ps at
       1111 ps, -52.2 ps at 1000 ps) and the LLR address (+67.1 ps, -43.9 ps),
       and the timing ECO stopped at +25 ps, so many more endpoints lie under
       +111 ps.
     - serious
     - The released database is timed at 1000 ps first, and every failing
       endpoint is grouped by unit with the means and SLVT count of its group.
     - Run ``fast-groups`` (``make fast-groups``), committed as a run record
   * - S3
     - The latency cap is 140 cycles and the bench measures 139, so one
       stage can be added on the sample-to-LLR path, but two on-path families
       miss by about 75 and 44 ps and one stage serves only one.
     - serious
     - At most one stage on that path, given to the family that thresholds
       and placement close worst; a stage ahead of the ACS moves the
       delay-line distance from 134 to 135 entries. Thresholds, sizing and
       placement closed every family, so no stage was added.
     - Bench run ``test=workload`` at 1.0 ns: latency 139 cycles (sign-off
       bench and ``make fast-bench``)
   * - S4
     - An SLVT scan flop's clock-to-output at FF is about 12 ps shorter than
       RVT's, so the worst hold path (+9.8 ps between two ``bit_metric_q``
       flops) and the SRAM data inputs (14.2 ps) fall under their targets if
       their launch flops are swapped.
     - serious
     - Hold is budgeted with the threshold plan, the hold buffers are counted
       with their setup cost, and the SRAM-input hold repair runs after the
       swaps (specification, section Hold budget).
     - The grade's sign-off, hold at FF +11.4 ps; ``make threshold-report``:
       ``bit_metric_q`` scan paths +14.6 ps with RVT launch flops, SRAM inputs
       +13.7 ps worst, 907 hold buffers with at least +53.7 ps of setup
   * - S5
     - The testbench takes its clock from ``+period_ns`` with a default of
       1.111, and the project's own bench targets, power workload and figure
       check did not add it, so they would read 1800.2 Mb/s and 900 MHz
       activity.
     - serious
     - Every bench and power run of the grade is at 1.0 ns, and the figure
       check takes its throughput goal from the limits it is given.
     - The grade's sign-off bench and power at 1.0 ns (2000.0 Mb/s, 91.9 mW
       at TT); ``make own-checks-fast`` (figures against 2000 Mb/s); the same
       check fails the fixed base's 1.111 ns log (1800.18 Mb/s)
   * - C1
     - A centred macro group leaves about 4,880 um2 of rows west of the west
       column for about 4,890 um2 of branch metrics, tables, ACS and
       best-state logic before taps, tree and repair, so logic spills past
       both columns.
     - serious
     - The west column stands at x = 99 um, from the area split of the units
       at 60% (specification, section Compact derivative).
     - Run ``compact-baseline``: the branch metrics straddle both columns and
       880 and 913 placed nets cross them against 907 free tracks; run
       ``compact-dev-2``: 519 and 451 (``make crossings``, ``make unit-map``)
   * - C2
     - Stacks of three north and south around one straight channel still put
       six macros at every x of a column, so they give no more east-west room.
     - serious
     - The columns stay straight unless the crossings exceed the free tracks;
       a regrouping would stagger the stacks so that a west-east line meets
       one stack at each x.
     - Run ``compact-dev-2``: each straight column carries about half of its
       free tracks at global route (492 and 439 routes against 948 and 907),
       so no regrouping was made
   * - C3
     - The global-route gate compared the compact with the base's sign-off
       slack after the timing ECO, which the base itself misses at that stage
       by about 61 ps.
     - serious
     - The compact is judged stage by stage against the base's figures from
       the same scripts and corner; at global route within 10 ps of -21.5 ps
       of setup at SS and +7.9 ps of hold at FF, with no overflow in the final
       congestion table.
     - Stage tables in runs ``compact-baseline`` (hold -7.1 ps at FF, missed)
       and ``compact-dev-2`` (setup +20.6 ps, hold +11.9 ps, no overflow)
   * - C4
     - The plan's track supply over a column was overstated.
     - minor
     - The supply is counted from the layout's own tracks, straps and macro
       obstructions, and the sparser M6 grid over the SRAMs is held back
       unless the crossings need it and the IR drop allows it.
     - ``make crossings``: 948 and 907 free M4 and M6 tracks a column (537 and
       502 of them over the macros); the compact's sign-off IR drop with the
       base's grid
   * - C5
     - The base's global target density of 0.55 is used up by a core that
       starts at 55%, so every region spreads to that and the ACS ends above
       the base's worst tile.
     - minor
     - The target density is 0.68, and the ACS state registers and their
       fan-in cones are padded by one site on each side.
     - ``make region-density`` on the global-route checkpoint of run
       ``compact-dev-2``; ``make margins`` on the compact's sign-off
       parasitics (ACS and output-stage densities)
   * - V1
     - A cutting first pair that waits for a table rebuild whose copy the cut
       sector's outputs still hold, or for a priori pairs that the decoder
       sends only after those outputs, takes no step, because pad steps
       followed only a last pair, so the detector hangs.
     - serious
     - Pad steps also run while a cutting first pair waits, and the first of
       them restarts the trellis (the cut fix, eco/cut.patch, in every
       released configuration).
     - Case ``cut_waits`` (a commit 20 pairs into a sector on the other copy
       and a cut 50 pairs in, a commit before any output then a cut, a
       cutting pair whose a priori pairs are withheld until the cut sector's
       last output) and the changed decoder of ``cuts``: deadlock on the
       released RTL, pass with the fix
   * - V2
     - A priori pairs that the decoder sent ahead for a sector that is then
       cut stay in the skid buffer and are taken by the cutting sector or by
       the next sector with a priori input.
     - serious
     - The pairs held for a cut sector are dropped once, when the cutting
       pair is next, and the interface states the decoder's two rules
       (interface, sections Streams and Requests that meet).
     - Case ``cut_apriori`` (one and two pairs ahead, cutting sectors with and
       without a priori input, a later sector with it): pair 750 fails on
       the released RTL, pass with the fix
   * - V3
     - A sector that starts during pad steps, the usual short gap between
       sectors, was never run.
     - serious
     - The bench counts the pad steps before each such start at the ports and
       the vectors state them for the model.
     - Case ``pad_starts``: gaps of 1, 2, 15, 16, 17, 31, 32, 100 and 135
       cycles and a full pad run, with and without a priori input, and one
       with ``ext_ready`` low; passes on the released RTL, so no fault
   * - V4
     - A commit performed in the take cycle of a first pair or in the cycle
       before has no stated outcome.
     - minor
     - The interface states the window of two cycles and its outcome
       (section Requests that meet).
     - Sector-start bench, commits at the take cycle and at each of the two
       cycles before it
   * - V5
     - No run writes ``CLEAR``, alone or in the cycle of a count.
     - minor
     - Runs write it alone and in the cycle of each count event.
     - Main bench ``CLEAR`` checks; sector-start bench at the codeword end,
       the sector end and the error update
   * - V6
     - The latency statement excludes back-pressure but not an input gap
       inside a sector.
     - minor
     - The interface states that the 140 cycles hold for gap-free sectors
       without back-pressure, and that a hold delays the outputs by its
       length (section Latency).
     - The bench's latency check, which exempts pairs held by gaps, stalls
       and back-pressure; ``make windows`` (139 cycles at 20 and 48 bits)
   * - L1
     - A gate on one delay macro drives its clock pin with no buffer: about
       220 ps of slew at TT and 184 ps of delay at SS, since the clock tree
       builder leaves a net with one sink alone.
     - serious
     - Step n writes delay macro n mod 4 and reads macro (n + 2) mod 4, so
       one gate serves each pair accessed together (0 and 2, 1 and 3) and
       every gated net has two or three clock pins, which the tree builder
       buffers and balances. The enables' budget counts the gate and the
       buffers behind it (specification, section Low-power revision).
     - Sign-off run ``lp-dev-2`` and ``make gate-report`` on its
       parasitics: clock-pin slew 50.6 ps at TT (every macro and register),
       the gates' output transitions at most 41.8 ps at SS, insertion 293.8
       ps latest and skew 30.4 ps at SS and port registers within 9.4 ps of
       the mean by the project's clock script, the enables' setup at the
       gates at least +245.6 ps at SS and the SRAM input hold at least
       +11.4 ps at FF; ``make lp-gate-check`` with its planted fault
   * - L2
     - Holding the write word at banks not written saves about 0.15 mW, not
       the 2.4 mW stated.
     - minor
     - The item is dropped: all data, address and control pins of the
       sixteen macros take about 0.2 mW on the workload.
     - The power split of sign-off run ``lp-dev-2`` beside the fixed
       base's of ``release-1.4`` (specification, section Low-power revision,
       Layout and measured power): the macros' power fell by 13.52 mW, at
       their clock pins, whose Liberty energy dwarfs the other pins'
   * - M1
     - Gating ``cfg_ack`` with the ``rst_cfg_n`` pin puts a path under both
       the reset's 1.1 ns bound and the port's 2.5 ns output budget, whose
       required time is then -1.4 ns at any length, and lets ``cfg_ack`` fall
       at any phase of ``clk_cfg``, where the register master's flop can catch
       it metastable.
     - serious
     - The payload is dropped, and the finding that ``cfg_ack`` should be
       held low from the pin's fall is withdrawn. The acknowledge stays
       registered, with the two edges after ``rst_cfg_n`` falls at which it
       can still rise for a write already performed (interface, section
       Resets; specification, section Spare cells and metal-only fixes).
     - The specification's text; no run
   * - M2
     - Spare scan flops with every input tied never shift and fail the scan
       checks, spares added after the stitch are on no chain, and the
       stitch's removal of idle drivers deletes every spare buffer.
     - serious
     - Spares go in between global placement and the stitch. Spare flops
       keep their clock on their domain's ungated tree, scan enable on
       ``scan_en`` and only D tied, so the stitch chains them, and the
       removal of idle drivers leaves dont_touch cells.
     - The floorplan and scan check on the spare revision's placement, and
       the scan-shift simulation through every chain of its final netlist
       with the spare flops in them (run ``spare-dev-1``)
   * - M3
     - An incremental route on the routed database moves neighbouring wires
       and the clock trunk, and the released ECO stages refill and repair,
       which breaks the base layers and the held layers of a metal-only fix.
     - serious
     - The metal-only stage routes in a scratch session read from the DEF,
       with every other net as special wiring, splices only the new
       connections back, runs no filler, antenna or repair step, and reads
       hold at FF as sign-off does before it names the changed masks. A trial
       that keeps the function qualifies it.
     - The trial's sign-off run with its frozen check on the base layers and
       the held layers, and its hold at FF beside the spare revision's (run
       ``metal-trial``)
   * - M4
     - The kit has no two-input multiplexer, and the spare set had no AND2.
     - minor
     - The set names AND2 and AO22 and no multiplexer.
     - The spare report on the spare revision's final database (run
       ``spare-dev-1``)
   * - M5
     - A 15 um reach needs a grid of about 21 um, some 45 groups, and spare
       flops beside a gated leaf would be clocked only when that unit runs.
     - minor
     - Groups stand on a grid of 20.04 by 17.82 um, 45 sites, plus the port
       and control groups, and every spare flop hangs on the ungated tree.
     - The spare report on the spare revision's final database: the
       farthest point from a spare of each kind and each spare flop's clock
       (run ``spare-dev-1``)
   * - P1
     - A sector that has started stalls, for a missing a priori pair or a
       sample gap, while the last outputs of the sector before are still in
       the pipeline. No step runs until the stall ends, so a decoder that
       waits for those outputs (one or two pairs sent ahead after a sector
       end, or the kept pairs of a cut sector without a priori input) hangs
       the block.
     - serious
     - Hold steps run while the running sector stalls and the last real
       step of the sector before is on its way to the output FIFO; they move
       the pipeline on and leave the trellis as it is (eco/stream.patch).
     - Cases ``stall_ahead``, ``stall_ahead_two`` and ``stall_cut``: deadlock
       on the RTL without the repair, pass with it (run ``stream-tests``)
   * - P2
     - The same stall by a sample gap early in the next sector delays the
       last outputs of the sector before by the gap, beyond 140 cycles,
       although their own pairs came without a gap.
     - serious
     - The hold steps of P1.
     - Case ``stall_gap``: latency of 539 cycles on the RTL without the
       repair, within 140 with it (run ``stream-tests``)
   * - P3
     - A priori pairs sent ahead for a sector that then starts without the
       a priori input stay in the skid buffer, and the next sector with the
       a priori input takes them, two pairs late from then on.
     - serious
     - A first pair taken while ``CTRL[0]`` is 0 clears the skid buffer
       (eco/stream.patch).
     - Case ``apriori_clear``: sector C's first output pair carries the LLRs
       of the stale pairs on the RTL without the repair, pass with it (run
       ``stream-tests``)
   * - P4
     - The mirrored reference -T(~q) is G(q) >>> s plus one whenever 2^s
       does not divide G(q), so decisions and LLRs differ from the exact
       metric, as with a predictor at s = 8 (24 of 32 mirrored references
       one too high).
     - major
     - Each table entry carries a flag set when the shift drops a set bit,
       and the mirrored reference subtracts it (eco/stream.patch); the model
       and the vectors follow.
     - Case ``exact`` (predictor 10 and 6 at s = 8, twelve noisy sectors of
       150 to 300 pairs): fails on the RTL without the repair, pass with it
       (run ``stream-tests``); the model's table checks
   * - P5
     - A stall of sector B inside the hold window of the sector A before
       it, while A's last real step is fewer than 136 advances old, changes
       B's outputs. With a decoder that sends two of B's a priori pairs ahead
       and then waits for A's last output pair, at noise sigma 10, B's pair
       1, written 0 then 1, leaves as 0, 0 with LLRs +20 and +20. Of 160 such
       sectors 153 changed, and 77 of their 640 bits 0 to 3 were wrong, all
       with a magnitude of at least 14, against 6 wrong and none that large
       without the stall. An equalizer pause of 400 cycles after B's pair 0
       turns 0, 1 with LLRs +20 and -20 into 1, 0 with -20 and +20.
     - serious
     - A stall runs one lap of 128 hold steps, or two when it begins fewer
       than 8 advances after A's last real step. A hold word is not written
       to the banks, and the delay line counts the hold steps in a row. A
       pass that starts at a hold word takes the start state saved at the
       same place a lap earlier. The output stage drops 128 advances per lap
       from the later of the advance after A's last step and the ninth hold
       step, so B decodes exactly as without the stall (eco/hold.patch on
       the fixed base's stack, eco/hold_eco.patch on the ECO revision's).
     - Cases ``stall_noisy_ahead``, ``stall_noisy_gap``, ``stall_noisy_cut``
       and ``stall_noisy_late``, each stalled sector compared with its
       outputs without the stall and its wait counted at the ports: they
       fail on the RTL of release 1.7 and pass with the fix (run
       ``hold-dev``). The side-by-side stall bench, 473 stall and 110
       window-edge cases on the fixed base and the ECO revision
   * - P6
     - An earlier form of the hold laps had three faults. In a second lap the
       delay line read 128 pairs back, so the last pairs of the sector before
       that left then took the a priori LLRs and samples of the pair 128
       earlier. A lap that began in the advance that ends the window was left
       out of the drop, which fell one lap short (a stall 7 advances after
       the sector before's last step repeated its last pair and hung the
       block, and one at 135 dropped nothing). After a stall more than 128
       steps into the window, the outputs that leave before the laps reach
       the banks were lost.
     - serious
     - The delay line counts every hold step in a row with 8 bits and clears
       the count on the next real or pad step. The drop is loaded once a lap
       that starts in the same advance has been counted. It starts at the
       later of the advance after the sector before's last step and the
       ninth hold step, so the outputs before it, decided before the stall,
       leave as they are.
     - Case ``stall_apriori_laps`` (11 wrong pairs), case
       ``stall_window_edge`` (531 wrong pairs and 141 extra ones, then the
       watchdog) and the ECO run ``r3_boundary_cut_runs`` (a wrong pair
       after a random gap at end age 135): they fail on that form (commit
       9368079) and pass with the fix (run ``hold-dev``). The side-by-side
       stall bench, which found all three
   * - P7
     - Sector A of 128 pairs, B of 33 pairs two idle cycles later, then 33
       idle cycles before the first pair of C, which cuts B; C pauses two
       cycles after its pair 2. B stalls inside A's window and runs a lap,
       and C stalls inside B's. B's 33 outputs leave without ``ext_first``
       and carry A's decisions of pairs 38 on, at LLR magnitude 20.
     - serious
     - The count of steps since the last real step, which a first pair
       copies into the end age, does not move on hold steps, since a lap
       leaves the running sector's steps where they stood; the window of a
       sector cut after its laps then counts from its last step without
       them (eco/lap.patch).
     - Case ``stall_cut_lap``: 113 wrong output pairs on the RTL of release
       1.8, pass with the repair (run ``lap-dev``). The side-by-side stall
       bench: 72 cut-chain variants, 80 random streams with cuts and gaps,
       and a check that the drop is never loaded again while it runs
   * - P8
     - B right after A (128 pairs), with a one-cycle gap before B's pair 3:
       the stall starts two laps, B's pairs 3 and 4 are taken and the source
       then waits 255 cycles, and B's first output leaves 395 cycles after
       its pair (267 with the gap at pair 20, 60 or 100).
     - serious
     - The first cycle of a stall inside the window takes no step, as a
       stall outside it does, and laps start from its second cycle. That
       cycle delays the sector before's pairs by one, to 140, so it is
       taken once until no window is open; a later stall runs laps at once
       (eco/lap.patch).
     - Case ``stall_one_gap``: 510 cycles of ``smp_ready`` low and 169 pairs
       late on the RTL of release 1.8; with the repair no wait and at most
       140 cycles for the pairs before the gap (run ``lap-dev``)
   * - P9
     - B right after A (128 pairs), with a gap of two cycles before B's pair
       1: B's pairs 1 and 2 are taken, the source then waits 255 cycles and
       B's pair 0 leaves 396 cycles after it was taken. A gap of two or
       more cycles elsewhere in the window, or a second one-cycle gap in the
       same window, waits up to 127 cycles and holds the pairs before it
       for 268.
     - serious
     - Not made. The sector before's last outputs and the stalled sector's
       first ones come from one pass, which must run on time for the one
       and after the stall for the other; with four single-port banks and
       both pass engines busy in every step only the held cycle or whole
       laps keep the outputs exact (run record ``stall-window``). The cost
       is stated in the interface (Latency, Requests that meet).
     - Cases ``stall_two_gap``, ``stall_late_gap`` and ``stall_second_gap``
       fail on the fixed base, the ECO revision, the low-power revision and
       the grade (run ``stall-window``); they are a listed miss, in no
       bench run
