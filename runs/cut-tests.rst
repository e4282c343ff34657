cut-tests: the collision cases on the released RTL and netlists
===============================================================

The review of the requests that meet (V1 to V6) traced three faults by hand.
Before any RTL change the new cases were run on the RTL as released in 1.3
(the base, the fixed base and the ECO revision without the cut fix) with
``make bench``, ``make fix-bench`` and ``make eco-bench``, and on the fixed
base's netlists of release 1.3 by sign-off's bench and gate-level checks
(``signoff run --only bench,gatesim`` on a checkout of 391439d with only the
new bench, vectors and the two changed runs in its run lists, on the
release-1.3 build), and likewise on the ECO revision's, the grade's and the
compact's netlists.

Main testbench
--------------

The base, the fixed base and the ECO revision give the same result, because
the cut handling is the same in all three.

=================  ========  ===================================================================
Case               Result    First error
=================  ========  ===================================================================
``pad_starts``     pass      .
``cut_waits``      fail      deadlock at the first wait (a commit before any output, then a
                             cut): 62 of 1,260 sample pairs and no output pair taken
``cut_waits``,     fail      deadlock at the wait for the copy that sector Z's outputs hold,
first wait cut               512 pairs in
out
``cut_waits``,     fail      sector 5: a priori pairs due 160 cycles after the cutting pair,
third wait alone             but output pair 959 of the cut sector has not been received; then
                             deadlock
``cut_apriori``    fail      pair 750 (sector 3): expected LLRs -31 0, got -5 -9, the later
                             sector having taken a pair sent ahead of the cut
``cuts`` (decoder  fail      sector 5: output pair 424 of the cut sector not received when its
withholds)                   a priori pairs are due; then deadlock
=================  ========  ===================================================================

The two partial ``cut_waits`` were throw-away copies of the case, run to see
each wait fail on its own, and are not committed. In the run lists,
``+test=drain,cuts,cut_waits +seed=8`` ends by the bench's deadlock check and
``+test=repeat,pad_starts,cut_apriori +seed=10`` fails at pair 750. V1 and V2
show as traced; V3 (``pad_starts``) passes on the released RTL, so it closes
a gap in the tests and shows no fault.

Released netlists
-----------------

Sign-off's bench and gate-level simulation of each released configuration
of release 1.3 (fixed base, ECO revision, grade and compact), on its
synthesized and its final netlist, from three random starts and from all
ones, fail both new runs in the same way in all four. The fixed base's
report::

  FAIL  bench   0 of 2 items passed
        fail run/test=drain,cuts,cut_waits,seed=8: BENCH FAIL deadlock: no sample, a priori or
             output transfer for 4000 cycles, 427 of 1383 sample pairs, 64 of 889 a priori pairs
             and 289 output pairs taken, ... a priori pairs of sector 5 withheld for output pair 424
        fail run/test=repeat,pad_starts,cut_apriori,seed=10: BENCH FAIL 10 errors, first: pair
             750 (sector 3): expected bit 11 llr -31 0, got bit 11 llr -22 -5
  FAIL  gatesim
        fail synth/...cut_waits,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL deadlock ...
        fail synth/...cut_apriori,seed=10: fails from seed1, seed2, seed3, ones: ... pair 750 ...
        fail final/...cut_waits,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL deadlock ...
        fail final/...cut_apriori,seed=10: fails from seed1, seed2, seed3, ones: ... pair 750 ...

Sector-start bench
------------------

On the released RTL of all four configurations the new runs ``cut_rebuild``
(a commit and ``CW_LEN`` written in a cut sector, the cutting pair waiting for
a rebuild whose copy the earlier cut sector's outputs hold) and
``cut_apriori`` fail::

  BENCH FAIL progress: no sample, a priori or output pair transferred for 4000 cycles, 3750 of
      3876 pairs in, 3612 out (head valid 1, room 1, a priori head 0, rebuild 1, pad run 0, 3748
      pairs taken)
  ERROR cycle 807: V2: sector 18's first pair taken with an a priori pair held for the cut sector

``edges``, ``cut_ready`` and ``restart`` pass there.

With the fix
------------

With eco/cut.patch on the fixed base and the ECO revision every run of the
main testbench passes, old and new, and so do all six runs of the
sector-start bench on the fixed base, the ECO revision and the compact. With
the fix the cutting pair of ``cut_rebuild`` waits 192 pad steps and that of
``cut_apriori`` 160, and one pair sent ahead is dropped.

Other findings
--------------

The register-port checks found that a commit made just after a sector start
that follows a pad run keeps the rebuild busy until the new sector's first
output leaves, 155 cycles after the old copy's outputs had all left
(``+commit_after_pad``, every revision). The specification's rule, a copy is
free when the last step through the output stage belongs to the other copy,
pad steps included, gives exactly this, but the interface had stated that a
copy is free once its sectors' outputs have left. The interface now states
the rule. They also found that ``cfg_ack`` can rise at the first two
``clk_cfg`` edges after ``rst_cfg_n`` falls, for a write already performed,
where the interface had said that a cut request is never acknowledged; the
interface now says so. Neither changes the RTL.
