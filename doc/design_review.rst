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
own-checks`` on its database.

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
