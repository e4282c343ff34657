stall-window: stalls of two or more cycles, and second stalls, inside the hold window
=====================================================================================

A stall of a started sector while the last real step of the sector before is
still on its way to the output FIFO (the hold window) runs laps of 128 hold
steps, but for the first cycle of the first such stall, which is held without
a step. So a stall of two or more cycles, or a second stall in one window,
holds the stalled sector for 128 or 256 cycles, and the pairs offered during
the laps wait. This run measures that at the ports and sets out why the input
stage is left as it is. Cycles count ``clk_det`` rising edges from the
transfer of sector A's first pair.

What was run
------------

``make stall-window-cases THREADS=8`` on a clean clone of commit 08b8d0a, which
runs the cases ``stall_two_gap``, ``stall_late_gap`` and ``stall_second_gap``
(Verification of sova_detector, section What is not verified) on the fixed
base's and the ECO revision's RTL, each case in a run of its own with no error
limit. The same four cases (``stall_one_gap`` with them) were also run by hand
with the same bench, built on the low-power revision's RTL at 1.111 ns and on
the grade's RTL at 1.0 ns; the compact derivative has the fixed base's RTL
and the spare revision the low-power revision's, so they were not run apart.
Every case plays A of 128 pairs and B of 128 pairs right after it, noiseless,
in the reset configuration (s = 6) without a priori input, ``ext_ready``
high.

=====================  ==============================  ==============  ==========  ==========
Case                   Gaps in B                       Cycles waiting  Pairs late  Largest
                                                                                   latency
=====================  ==============================  ==============  ==========  ==========
``stall_two_gap``      2 cycles before pair 1          255             3           396
``stall_late_gap``     2 before pair 20, 60 and 100;   628             270         268
                       3 before 20; 8 before 60
``stall_second_gap``   1 before pairs 20 and 30, 3     381             119         268
                       and 13, 60 and 70
=====================  ==============================  ==============  ==========  ==========

Cycles waiting are the cycles in which a pair of B is offered with
``smp_ready`` low; pairs late are B's pairs taken before a gap that left more
than 140 cycles plus B's gap cycles after they were taken, and the largest
latency is theirs, in cycles.

The figures are the same on all four RTL copies. In every run each output
pair equals the vectors (the stream without the gaps), and every pair of the
sector before leaves within 140 cycles (largest 140). ``stall_one_gap`` passes
on all four. The cases fail on every released configuration, and ``make
stall-window-cases`` ends with "6 of 6 runs fail".

Why the input stage is left as it is
------------------------------------

The cases ask for three things at once: the pairs after a gap are taken one
a cycle, the stalled sector's pairs taken before the gap leave later by the
gap alone, and the sector before leaves within 140 cycles, while every output
stays exactly as without the gaps. The reasoning below, from the
specification (sections Banks and epochs, Main path, Pipeline and latency,
Memories) and ``rtl/trace_banks.sv``, finds that the banks and pass engines of
this design cannot meet all three; it is an argument, not a proof, and no
model checker or other design was run on it.

* The schedule. One step counter moves on the pipeline enable. Step n goes to
  word n mod 32 of bank (n / 32) mod 4. The pass of epoch e starts in the
  step after word 31 of epoch e is written, at the best state after that
  step, converges bank e and then decodes bank e - 1, one word a cycle. A pass
  takes 64 steps and one starts every 32, so both engines read in every step
  of a stream, and each bank, three single-port macros, is written,
  converged, idle and decoded in turn, one access a step; the decode of a
  bank ends in the step before its rewrite (R11). The project's macro models
  stop on a read and a write in one cycle.
* The shared pass. Let A's last step be word w of epoch E, so B's first
  step, a restart word, follows it. B's first 31 - w pairs sit in bank E
  above the restart word and A's last w + 1 below it, and one decode half,
  that of pass E + 1, yields both. For B's pairs that pass must start at the
  best state after B's pair 62 - w and converge over all of bank E + 1, since
  a step's decisions depend on where its traceback starts (a sector's outputs
  depend on the pad steps before it: Main path). A's last pair leaves 139
  cycles after it was taken and may leave at most one cycle later. So where
  B stalls d cycles before its pair 62 - w, A's part of bank E must be
  decoded on time and B's part d cycles later: two traversals of bank E where
  the schedule has one.
* The extra traversal. A's part needs only the restart word and A's words
  (the path continues at the stored state and every tracker stops there), so
  it could be decoded on time from the restart word down. In those steps the
  late pass E + 1 still decodes B's part of bank E, in min(d, w + 1) of them,
  and the pass of epoch E + 2 converges, so that traversal needs a third
  engine and a second port on bank E's macros. Pass E's converge half does
  traverse A's words, 64 steps before their decode, and could decode them
  there into a buffer of up to 32 output steps, but only if pass E too starts
  on time when B's pair 30 - w is late; its reads of bank E then meet the
  late writes of B's words into the same single-port bank in the same steps
  for a stall before B's pair k, k < 31 - w, of 31 - w to 62 - w - k
  cycles. A read moved later
  delays A beyond 140 cycles, and a write moved later stops the pipeline, so
  the source waits.
* The laps. Any hold count other than whole laps of 128 moves B's later steps
  against the epochs, and their outputs differ from the stream without the
  stall (Main path), so the input stage can only hold the first cycle, which
  the latency limit allows once, or run whole laps. A lap takes 128 cycles in
  which the input cannot advance the banks, and with one pair a cycle
  sustained those cycles are never made up: a pair that arrives during them
  waits, or 128 of them wait in a buffer of about 3,800 flops (30 bits a
  pair), which the outline's ceiling (46.4% against 47% at the floorplan, run
  ``release-1.9``) does not hold.
* The aligned end. With w = 31, as in these cases, pass E + 1 decodes only
  A and could start on time over B's unwritten words, whose outputs it does
  not give. That needs passes, reorder buffer, delay line and output stage on
  an enable of their own that moves while the input stalls, with a delay-line
  read distance that is then no longer fixed (R10). It would mend only the
  stream whose sector before ends at an epoch's last word, and it changes
  units beyond the input stage.

So the repair was not made, no RTL was changed, and no layout or sign-off run
belongs to this record: the released databases and figures of
``release-1.9`` stand. What the stall costs is stated in the interface
(Latency, Requests that meet) and the integration notes (Cuts and the
decoder).
