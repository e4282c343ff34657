stream-tests: the stall, a priori and reference cases on the released RTL and netlists
=====================================================================================

Simulation at the ports after release 1.6 showed four faults (design review
P1 to P4): a sector that has started and then stalls holds the last outputs
of the sector before (a hang where the decoder waits for them, late outputs
after a sample gap), a priori pairs sent ahead for a sector that starts
without the a priori input shift every later a priori sector, and the
mirrored branch-metric reference is one too high wherever 2^s does not
divide G(q). The new cases of the main bench (``stall_ahead``,
``stall_ahead_two``, ``stall_cut``, ``stall_gap``, ``apriori_clear`` and
``exact``, in the runs ``+test=drain,cuts,cut_waits,stall_ahead,
stall_ahead_two,stall_cut,stall_gap +seed=8``,
``+test=repeat,pad_starts,cut_apriori,apriori_clear +seed=10`` and
``+test=r3,exact +seed=5``) and their vectors were first run, each case alone
with the seed of its run, on the RTL as released in 1.6, without the
repair: the fixed base's stack (base, error-energy fix, cut fix), which the
grade, the compact and the low-power and spare revisions share in these
units, the ECO revision's stack, and the low-power revision's, each built
in Verilator with the new bench (commit 384d0a0 holds the bench, the vectors
and the repair).

RTL without the repair
----------------------

All three stacks give the same first error in each case:

===================  ===================================================================
Case                 First error
===================  ===================================================================
``stall_ahead``      BENCH FAIL deadlock: no sample, a priori or output transfer for
                     4000 cycles, 103 of 200 sample pairs, 101 of 200 a priori pairs
                     and 0 output pairs taken
``stall_ahead_two``  the same with 104 and 102
``stall_cut``        the same with 124 of 220 sample pairs and 2 of 100 a priori pairs
``stall_gap``        ERROR cycle 726: pair 136: latency 539 cycles, accepted at cycle
                     188, offered at cycle 727
``apriori_clear``    ERROR cycle 1306: pair 160 (sector 2): expected bit 01 llr 0 0,
                     got bit 01 llr -31 23 (sector C took the two stale pairs)
``exact``            ERROR cycle 985: pair 261 (sector 1): expected llr -14 -14, got
                     -20 -14
===================  ===================================================================

Run with seed 5 instead of its run's 10, ``apriori_clear`` fails at the
same pair with ``llr -4 23``, since the bench draws the stale pairs' values
from the seed. With the repair, every case
passes on the fixed base, the ECO revision, the grade (at 1.0 ns), the
compact and the low-power and spare revisions (``make fix-bench``,
``eco-bench``, ``fast-bench``, ``compact-bench``, ``lp-bench``,
``spare-bench``, all twelve runs each).

Released netlists
-----------------

A checkout of f03e013 rebuilt the fixed base of release 1.6 (``make
fix-final THREADS=2``: the base to GDS and its functional ECOs), whose final
DEF equals the digest of ``runs/release-1.6-defs.sha256``
(c3c36617...). With only the new bench, the vectors and three runs in its
run list copied in (the four stall cases, ``apriori_clear`` and ``exact``,
each with its run's seed), sign-off's gate-level check, ``signoff run
signoff/sova_detector_fix.toml --only gatesim -j 2``, failed all three runs
on both the synthesized and the final netlist, from three random starts and
from all ones (437 s)::

  FAIL  gatesim      0 of 6 items passed, 437 s
        fail final/test=stall_ahead,stall_ahead_two,stall_cut,stall_gap,seed=8: fails from seed1,
             seed2, seed3, ones: BENCH FAIL deadlock: no sample, a priori or output transfer for
             4000 cycles, 103 of 200 sample pairs, 101 of 200 a priori pairs and 0 output pairs
             taken
        fail final/test=apriori_clear,seed=10: ... first: pair 160 (sector 2): expected bit 01
             llr 0 0 first 1 last 0, got bit 01 llr -31 23 first 1 last 0
        fail final/test=exact,seed=5: ... first: pair 261 (sector 1): expected bit 11 llr -14 -14
             first 0 last 0, got bit 11 llr -20 -14 first 0 last 0

The synthesized netlist's lines are the same. A run stops at its first
failure, so on the netlists the stall run shows ``stall_ahead`` alone; the
other three stall cases failed on the RTL, each alone. The other released
configurations' netlists were not rebuilt for this run: the grade and the
compact carry the fixed base's input stage, target table and pass engine,
and the low-power and spare revisions differ only in the macro clocks, and
their RTL fails the same way above.

Counts
------

The generator derives the pad and hold steps of the stall cases from the
cycle schedule (specification, section Test vectors), and the bench counts
the hold steps at the ports as idle output cycles on the repaired RTL:
``stall_ahead`` 15 pad steps then 120 hold steps before B's pair 1,
``stall_ahead_two`` 15 and 119 before pair 2, ``stall_cut`` a cut and 134
before pair 2, ``stall_gap`` 73 pad steps and 48 hold steps before pair 15.
Each hold count is the room left, 136 advances after the last real step of
the sector before, less the advances taken since.
