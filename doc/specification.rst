sova_detector specification
===========================

``sova_detector`` is the parity-augmented soft-output Viterbi detector of a
hard-disk read channel. Each ``clk_det`` cycle it takes two equalized samples
and two a priori LLRs, runs one radix-4 step of a 16-state trellis, and
returns two decisions with two extrinsic LLRs about 130 cycles later. The
ports and registers are given in the interface document. This document defines what the detector computes,
exactly enough that the reference model in ``model/`` reproduces every output
bit, and how the units, memories, clocks and floorplan carry it out.

Data flow
---------

A sample pair passes these units in order. All of them advance together on
one pipeline enable.

==================  =====================================================================
Unit                Function
==================  =====================================================================
input stage         skid buffers for samples and a priori LLRs, edge registers, sector
                    and codeword position, pad steps
branch metrics      noise whitening, target table with its rebuild engine, 128 branch
                    metrics a step
ACS array           16 state slices, radix-4 add-compare-select with the masks, records
traceback memory    twelve ``fakeram_32x46`` in four banks of three
pass engines        two engines, each with a main path and ``WINDOW_BITS`` trackers
reorder buffer      restores the order of decoded steps
delay line          four ``fakeram7_64x28`` holding samples and a priori LLRs
output stage        extrinsic LLRs, output FIFO, skid buffer on ``ext_ready``
error monitor       squared error of each sector against the decided bits
register port       ``clk_cfg`` bridge, configuration and status registers, counters
==================  =====================================================================

Numbers
-------

Bits a(k) take the values 0 and 1, written as levels x(k) = 2a(k) - 1.
Samples y(k) are 8-bit two's complement. A priori LLRs La(k) are 6-bit two's
complement, -32 to +31, and are 0 when the a priori input is off. Step n
covers bits 2n and 2n+1. ``>>>`` is an arithmetic right shift (division by a
power of two, rounded towards minus infinity). Every quantity below is an
integer, and no intermediate value overflows the widths given.

Configuration seen by a sector (taken at its first pair):

=========  ====================  ==========================================
Symbol     Register              Range
=========  ====================  ==========================================
t0..t3     ``TAP0`` .. ``TAP3``  -32 to +31, reset 16, 16, -16, -16 (EPR4)
p1, p2     ``PRED1``, ``PRED2``  -32 to +31, in units of 1/32, reset 0
s          ``METRIC_SHIFT``      4 to 11 (register value plus 4), reset 6
L          ``CW_LEN``            even, 40 to 128 bits, reset 128
apr_en     ``CTRL[0]``           reset 0
=========  ====================  ==========================================

A branch metric is in LLR units when 2^(2s-9) equals the noise variance in
sample units squared, so set s to match the channel. The reset value s = 6
suits a noise sigma near 3. At sigma 10, s = 8 is the matching value, and
s = 6 then leaves nearly every bit at the top reliability code (see Quality
of the window below).

Branch metrics
--------------

Whitening
~~~~~~~~~

The whitened sample, scaled by 32, is

    Z(k) = 32 y(k) - p1 y(k-1) - p2 y(k-2)

so Z lies within -12288..+12288. The scaled sample is Z'(k) = Z(k) >>> s (11 bits).

The first step of a sector compares the raw samples instead, because the
samples and bits before the sector are unknown. For both of its bits
Z(k) = 32 y(k), and the references come from the raw table below. The
first step's branches need only the five bits a(2n-3) to a(2n+1), which the
trellis provides (R16).

Target table
~~~~~~~~~~~~

The whitened target is the convolution of the target with (32, -p1, -p2):

    H0 = 32 t0
    H1 = 32 t1 - p1 t0
    H2 = 32 t2 - p1 t1 - p2 t0
    H3 = 32 t3 - p1 t2 - p2 t1
    H4 = -p1 t3 - p2 t2
    H5 = -p2 t3

A six-bit pattern q = {a(k-5), a(k-4), a(k-3), a(k-2), a(k-1), a(k)}, written
with a(k-5) as its most significant bit, so that q[j] = a(k-j), has the
noiseless whitened sample

    G(q) = H0 x(k) + H1 x(k-1) + ... + H5 x(k-5)

so G lies within -18432..+18432. The reference of every pattern is exact:

    R(q) = G(q) >>> s

The complement of q has -G(q), so the table holds only the 32 patterns with
a(k-5) = 0, each with a flag that is set when the shift drops a set bit:

    T(i) = G({0, i}) >>> s,   i = 0..31   (12 bits)
    F(i) = 1 when 2^s does not divide G({0, i}), else 0

Since (-G) >>> s is -(G >>> s) - 1 exactly when 2^s does not divide G, the
reference for any pattern is

    R(q) = T(q[4:0])                     when q[5] = 0
    R(q) = -T(~q[4:0]) - F(~q[4:0])      when q[5] = 1

so one table entry and one adder serve both signs, the flag entering the
adder as its carry.

The raw table T0 is built in the same way with p1 = p2 = 0, so that
H0..H3 = 32 t0..32 t3 and H4 = H5 = 0. T0(i) depends only on i[3:0], and
each copy holds its 16 values with their flags F0. The first step of a
sector uses R0(q), formed from T0 and F0 as R(q) is from T and F.

Squared errors and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bit k of the step and each of the 64 patterns q:

    e(k, q)  = Z'(k) - R(q)
    ec(k, q) = e clamped to -31..+31
    sq(k, q) = floor(ec^2 / 4)          (0..240)

The a priori cost of deciding bit value b against La is abs(La) when La > 0 and
b = 1, or La < 0 and b = 0, and 0 otherwise.

A radix-4 branch is named by its seven-bit pattern
P = {a(2n-5), a(2n-4), ..., a(2n+1)}, with a(2n-5) as bit 6 and a(2n+1) as
bit 0. Its metric is

    BM(P) = min(100, sq(2n, P[6:1]) + sq(2n+1, P[5:0])
                     + cost(La(2n), P[1]) + cost(La(2n+1), P[0]))

In a pad step every BM(P) is 0. A hold step uses no branch metric.

Trellis
-------

States
~~~~~~

The state after step n is the four-bit value

    S = {a(2n+1), a(2n), a(2n-1), par}

where par is the running parity (exclusive OR) of the bits of the current
codeword up to a(2n+1). State 0 to 15 is this value read as a binary number.

Each state has four candidate predecessors, which differ in a(2n-2) and
a(2n-3). Candidate c = {c1, c0} = {a(2n-2), a(2n-3)} of state S has the
predecessor

    pred(S, c) = {S[1], c1, c0, S[0] xor S[3] xor S[2]}

Per-survivor bits
~~~~~~~~~~~~~~~~~

Each state keeps the candidate d(S) it chose in the last step, which holds
exactly {a(2n-2), a(2n-3)} of its survivor path. In step n, candidate c of
state S with predecessor p = pred(S, c) and that predecessor's choice
d = d(p) = {d1, d0} takes the branch

    P = {d0, d1, c0, c1, S[1], S[2], S[3]}

so bits a(2n-5) and a(2n-4), which the whitened target needs, come from the
survivor rather than from the state.

Masks
~~~~~

A candidate is valid when all of the following hold:

* its predecessor is alive;
* the run mask is on for the step, and neither P[5:1] nor P[4:0] alternates
  (a run of more than three transitions, 10101 or 01010, that ends in this
  step), or the run mask is off;
* the step does not end a codeword, or the successor's parity S[0] is 0.

The run mask is on in every real step except the first step of a sector. In a
sector's second step it covers runs that begin with the two bits before the
sector, which the first step assumes, so the data written must keep the run
limit across a sector's start. Pad steps have no mask beyond dead predecessors.

Step classes
~~~~~~~~~~~~

A step belongs to one class, decoded from the sector and codeword position
and registered one cycle ahead of the ACS:

=============  ==========================================================
Class bit      Set when
=============  ==========================================================
``restart``    the step is a sector's first step, or the first pad step
               after a sector's last step
``run_en``     a real step that is not a sector's first step
``cw_end``     a real step that ends a codeword: step L/2 - 1 of each
               codeword counted from the sector's first step, or the
               sector's last step (its pair has ``smp_last``)
``pad``        a pad step
``hold``       a hold step (see Sectors, pad steps and flow control)
=============  ==========================================================

A hold step leaves every path metric, survivor record and best state as it
is, and the whitening filter's history of samples and the ECO revision's
note of the codeword end before a step pass over it, so the real step after
it sees the real step before it.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics PM(S) are 10 bits, taken modulo 1024. In a ``restart`` step
the predecessors are replaced by the start values: PM 0 and alive for the
eight states with S[0] = 0, dead for the others, and every d(S) = 0.

For each state and candidate the sum is

    sigma(c) = (PM(pred(S, c)) + BM(P)) mod 1024

Sum a is below sum b when (a - b) mod 1024 >= 512. Candidate c wins when it
is valid and, against every other valid candidate c', its sum is below that
of c', or equal to it with c < c'. The state's new path metric is the
winner's sum, d(S) becomes the winner c*, and the state is alive when any
candidate is valid. A state with no valid candidate is dead; its record is
{7, 7, 0} and its path metric is not used.

The record of a state holds, for each of the two bits that the step decides,
the distance to the best valid candidate that decides that bit the other way:

    Dn = min over valid c with c1 != c*1 of (sigma(c) - sigma(c*)) mod 1024
    Do = min over valid c with c0 != c*0 of (sigma(c) - sigma(c*)) mod 1024

Each distance is stored in a three-bit companded code. A distance with no
valid candidate gets code 7.

======  ==========  ===========
Code    Distance    Value used
======  ==========  ===========
0       0           0
1       1           1
2       2 to 3      2
3       4 to 5      4
4       6 to 8      6
5       9 to 13     9
6       14 to 19    14
7       20 or more  20 (at least)
======  ==========  ===========

The record is eight bits: [1:0] c*, [4:2] the code of Dn, [7:5] the code of
Do. The 16 records form the 128-bit decision word of the step, state S in
bits [8S+7:8S].

Compared-sum bound
~~~~~~~~~~~~~~~~~~

The modular compare is right only while the sums being compared lie within
511 of each other. Branch metrics are at most 100. After a codeword end or a
restart only the eight even-parity states are alive, and the run mask prunes
some branches, so a live state is not reachable from every other in one step.
From every live state, every state that can be alive is reached within four
radix-4 steps under every mask and class sequence (the reachability depth,
proved below). The path metric of any live state is
therefore at most 4 x 100 above the best one four steps earlier, which is no
higher than any present metric, and a sum adds one more branch metric: any
two compared sums differ by at most 5 x 100 = 500. The model checks this
bound in every step it runs.

The proof is an exhaustive search (``model/reachability.py``, run by
``make reachability``). Its extended state is the trellis state with the two
survivor bits that the run mask reads. For every start state that can be
alive after a codeword end, a restart or any ordinary step, and every
position of the next codeword end, it finds the number of steps after which
every state that can be alive is reached by a valid path. The largest such
number is the depth D, and the bound is (D + 1) times the branch-metric cap.

==========================================  ===  =====  ======
Run                                         D    Bound  Result
==========================================  ===  =====  ======
as specified                                4    500    pass
run limit of two transitions                4    500    pass
run limit of one transition (a bad input)   6    700    fail
branch-metric cap of 128 (a bad input)      4    640    fail
==========================================  ===  =====  ======

D = 4 is exact: no smaller depth holds even with the most favourable
survivor bits. The bench case ``r3`` reaches a spread of exactly 500 at step
278: a noiseless sector at s = 4 makes every branch off the written path cost
100, and a 24-bit pattern across a codeword end leaves state 15 comparing
400 + 100 with 0 + 0. The other cases reach 335 to 415.

Best state
~~~~~~~~~~

The best state after a step is the live state with the lowest path metric by
the modular order, the lowest state number on a tie.

Traceback
---------

Decision words
~~~~~~~~~~~~~~

Every step, real, pad or hold, writes one 138-bit word into the traceback
memory:

==========  ==================================================================
Bits        Content
==========  ==================================================================
[127:0]     the 16 records; in a ``restart`` word, bits [23:0] hold the three
            end entries instead of records 0 to 2
[128]       ``valid``: a real step, whose output leaves the block
[129]       ``restart``: as the step class
[130]       ``last``: the sector's last step
[131]       ``first``: the sector's first step, or a hold step (a hold word
            has ``first`` set and ``valid`` clear, which no other word has,
            and is never written to a bank)
[135:132]   for a ``restart`` step, the best state after the step before (0 for
            the first step after reset); else 0
[136]       the table copy that the step used
[137]       0
==========  ==================================================================

The end entries describe the final states of the step before a ``restart``
step, which is a sector's last step, a pad step or a hold step. Let B be the stored state
and PM the path metrics after that step. Entry e (e = 0, 1, 2) concerns state
bit b = 3 - e. Its state A_e is the live state whose bit b differs from that
of B and whose path metric is lowest by the modular order, the lowest state
number on a tie. Its gap is (PM(A_e) - PM(B)) mod 1024. Entry e occupies bits
[8e+7:8e] of the word: [3:0] A_e, [6:4] the compand code of the gap and [7]
0. When no live state differs from B in bit b, the entry holds state 0 and
code 7. In the first ``restart`` word after reset the entries are not
defined, and no output depends on them.

Banks and epochs
~~~~~~~~~~~~~~~~

Steps are counted from reset, pads included: step n is word n mod 32 of epoch
n / 32, which is written to bank (n / 32) mod 4. A bank is three macros side
by side, bits [45:0], [91:46] and [137:92].

The pass of epoch e starts once word 31 of epoch e has been written. Its
engine (e mod 2) reads bank e mod 4 from word 31 down to word 0 (converge),
then bank (e - 1) mod 4 from word 31 down to word 0 (decode), one word a
cycle. In every epoch one bank is written, one is converged, one waits and
one is decoded, so each single-port bank sees at most one access a cycle.

The converge read of word 31 is issued in the cycle after that word is
written, and the best-state search finishes while the read is in flight. This
alignment has no slack: one cycle later and the last decode read of a bank
meets that bank's first write of the next round (R11).

Main path
~~~~~~~~~

The pass starts at M = the best state after step 32e + 31. The pass of epoch
0 after a reset has no earlier bank, so its decode half yields no output, and
the logic that decides which steps leave the block never depends on a word
that was not written since reset. In each word it
reads, for step m, it takes the record r of state M_m. If the word is a
``restart`` word, the path continues at the stored state in bits [135:132]:
M_(m-1) = that state. Otherwise M_(m-1) = pred(M_m, r.c). In the decode half
the step's decisions are a(2m) = M_m[2] and a(2m+1) = M_m[3].

A hold step keeps its place in the count of steps, but its word is not
written, so the bank keeps the word that it held a lap of 128 steps (four
epochs) before. A pass that starts at a hold word starts at the state at
which its engine last started at a real or pad word. Hold steps come in
whole laps (see Stalls inside a sector), so the last two passes of the laps
run as the two passes that the stall found running, and after the laps the
banks, both passes, the reorder buffer and the delay line stand as they stood
before the first hold step. The steps that follow take the places that they
take without the stall. A sector's outputs
therefore do not depend on its hold steps, while they depend on the number of
pad steps before it.

Trackers and reliabilities
~~~~~~~~~~~~~~~~~~~~~~~~~~

In each word of the last ``WINDOW_BITS``/2 words of the converge half and in
every word of the decode half, except a ``restart`` word, the engine starts
two trackers at step m - 1: one at pred(M_m, r.c xor 2) carrying the code of
Dn, and one at pred(M_m, r.c xor 1) carrying the code of Do. The trackers
thus follow the single-flip paths, and their distances are the max-log
distances at the merge. When the best candidate that flips the newer bit is
c xor 3 rather than c xor 2, the tracker still follows c xor 2, so its older
bits are approximate.

A ``restart`` word in the same range starts three trackers at step m - 1
instead, one at the state of each end entry, carrying the entry's code. The
choice of the best final state is thus treated as a merge, and the last three
bits of a sector get the distance to the best final state that decides them
the other way (R14). The trackers of entries 0 and 1 live like the others. The
tracker of entry 2 takes the second place of the engine's tracker store, so
it is compared at one step fewer (``WINDOW_BITS``/2 - 1). Its first
comparison, at step m - 1, cannot lower a code, because a state that differs
from B in bit 3 or 2 makes entry 0 or 1 no worse.

In each word, before the new trackers start, the reliability codes of step m
begin at 7. Every tracker at step m whose state differs from M_m in bit 3
lowers the code of a(2m+1) to its own code if that is smaller, and one that
differs in bit 2 does the same for a(2m). Each tracker then moves to
pred(T, c) of its own record's choice in that word. A tracker ends after it
has been compared at ``WINDOW_BITS``/2 steps, and every tracker ends at a
``restart`` word, after its comparison there, before the new ones start. The
engine therefore holds at most ``WINDOW_BITS`` trackers.

Extrinsic LLRs
~~~~~~~~~~~~~~

For a decided bit a with reliability code r, value V(r) from the compand
table, and the delayed a priori LLR La of the same bit:

    L   = +V(r) when a = 0, -V(r) when a = 1
    ext = L - La, limited to -31..+31

When r = 7 the true distance is unknown above 20, so an ext whose sign is
opposite to the decision (ext < 0 for a = 0, ext > 0 for a = 1) is set to 0
(R2).

Reorder buffer and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode half yields a bank's steps from word 31 down to word 0. A 32-entry
buffer, written in descending and read in ascending address order in
alternate epochs, restores the order. The four ``fakeram7_64x28`` macros
delay each step's 28-bit word {La(2n+1), La(2n), y(2n+1), y(2n)} round-robin:
step n goes to macro n mod 4 at address (n / 4) mod 64. The word written with
step n is read by an access issued R steps later. R is not a multiple of
four, so that access never meets the write of the same step in one macro
(R10), and it is at most 255.

Error monitor
~~~~~~~~~~~~~

For each output bit k of a sector the monitor computes

    yhat(k) = t0 x(k) + t1 x(k-1) + t2 x(k-2) + t3 x(k-3)
    err(k)  = (y(k) - yhat(k))^2

with the decided bits, the delayed samples and the taps of the table copy in
bit [136] of the step's word. Bits before the sector's first bit are taken as
bit value 0 (level -1). The sum over the sector's bits, saturated at 2^32 - 1, is copied to
``ERR_LO``/``ERR_HI`` after the sector's last output pair enters the output
FIFO, so ``ERR_LO`` reads the new value no later than 3 ``clk_det`` cycles
after the cycle in which that pair is transferred at the port, or earlier,
while the pair still waits with ``ext_ready`` low. The sum restarts at 0 with
the first bit of every sector. A sector cut short by ``smp_first`` has no
last pair, so its sum is dropped and ``ERR_LO``/``ERR_HI`` keep the energy
of the last sector ended by ``smp_last``. The base as frozen restarts the sum
only after a last pair, so there a cut sector's sum runs on into the next
sector (see Error-energy fix).

Sectors, pad steps and flow control
-----------------------------------

Sectors follow each other directly (R1). The first step of a sector is a
``restart`` step, and its word carries the best state after the previous
step, so a pass that reaches it continues into the previous sector from that
state. Trackers stop there, and the end entries of the word start new ones in
the previous sector.

A pair with ``smp_first`` inside a sector cuts that sector short. Its step is
the new sector's first step, a ``restart`` step that follows the cut sector's
last real step at once, with no pad step between. The cut sector's last step
has no ``last`` flag and ends a codeword only where the codeword length puts
an end, so in the ECO revision it is a boundary step only then. Its outputs
are formed like any others, and the traceback treats the cut exactly as a
sector end followed at once by the next sector.

Pad steps run only after a sector's last step, while the next step cannot be
taken: no sample pair waits, or the waiting pair needs an a priori pair and
none waits, or the waiting pair is a sector's first and the table rebuild has
not finished. A repeat pass therefore never waits for a priori LLRs that the
decoder can only compute from the previous pass's last outputs (R13). A waiting a
priori pair alone never starts a pad step. The first pad step after a last
step is a ``restart`` step. Pad steps never take an a priori pair. The pad run ends
after the pad step that both completes at least P pad steps and fills word 31
of an epoch, where P is the smallest number of pad steps that moves the
sector's last step into the output FIFO (136 steps in this pipeline). A
sector arriving during the pad run stops it at once. Because the next sector
then starts at word 0 of an epoch and every tracker stops at the restart word,
the outputs do not depend on P.

The pipeline advances on one enable::

    real step ready = sample pair waits
                      and (a priori not needed or a priori pair waits)
                      and not (the pair is a first pair and the rebuild is unfinished)
    pad step due    = pad run and not real step ready
    advance         = output FIFO has room and (real step ready or pad step due)

The a priori input is needed for a pair when the sector of that pair has
``apr_en`` set (for a first pair, the value in ``CTRL``; else the running
sector's). The enable is formed from registers alone. Only the output skid
buffer at the east edge uses ``ext_ready`` directly (R7). The FIFO absorbs
the steps already in flight when the enable falls.

Cuts that wait
~~~~~~~~~~~~~~

In the base as frozen a cutting first pair that cannot go starts no pad
step, because the pad run follows only a last step. When the wait depends on
the cut sector's outputs leaving (a rebuild whose target copy they still
hold, or a decoder that sends the cutting sector's a priori pairs only after
it has received them), no step is ever taken again (V1). The a priori pairs
that the decoder sent ahead for the cut sector also stay in the skid buffer
and are taken by the cutting sector or by the next sector that uses the a
priori input (V2). From release 1.4 every released configuration carries the
cut fix, which changes only the input stage::

    cut waits       = sample pair waits and it has smp_first and inside a sector
    a priori drop   = cut waits and the running sector uses a priori
                      and no drop yet for this pair
    real step ready = sample pair waits
                      and (a priori not needed or (a priori pair waits and not a priori drop))
                      and not (the pair is a first pair and the rebuild is unfinished)
    pad step due    = (pad run or cut waits) and not real step ready

A drop clears both entries of the a priori skid buffer and holds ``apr_ready``
low for that cycle. One flop notes that the drop was made for the waiting
pair and clears when a pair is taken, so a pair sent after the drop is kept.
The first pad step after any real step is a ``restart`` step, so the cut
sector's last step is followed by a restart word exactly as a last step is,
and the traceback ends it at its best state. The pad steps of a cut stop when
the cutting pair is taken. They do not set the pad run flag, so ``STATUS[4]``
and the end of a pad run after a last step are unchanged.

Stalls inside a sector
~~~~~~~~~~~~~~~~~~~~~~

Once a sector's first pair is taken, the pad run is over, and a missing
sample pair or a priori pair would stop every step. The last outputs of the
sector before, still in the pipeline, would then wait for the running
sector's later steps: a decoder that sends the running sector's a priori
pairs only after it has received them, or a cut of a sector without a priori
input whose kept pairs run out, would never see them. The input stage
therefore runs hold steps while the running sector stalls and the last real
step of the sector before is on its way to the output FIFO, which it reaches
P = 136 advances after it was taken::

    end age         = advances since the last real step of the sector before the
                      running one (counted up to P, and P after reset)
    window stall    = inside a sector and end age < P
                      and not cut waits and not real step ready
    held            = set in a cycle with a window stall, no lap running and
                      room in the output FIFO; cleared in a cycle whose end
                      age is P
    hold step due   = a lap is running or (window stall and held)
    lap             = 128 hold steps, followed at once by another lap while
                      the end age after its last step is below P
    advance         = output FIFO has room
                      and (real step ready or pad step due or hold step due)

Two counters of eight bits hold the end age: one counts the real and pad
steps since the last real step, and a sector's first pair copies it, plus
one, into the other, which then counts on with every advance. A lap leaves
the running sector's steps where they stood (see Main path), so its hold
steps do not age that sector's last step, while the sector before's steps
move on during the laps. The first cycle of the first window stall takes no
step, as a stall outside the window does, and hold steps run from its second
cycle. That cycle delays the steps on their way to the output FIFO by one,
which the latency limit leaves room for once (see Pipeline and latency), so
it is taken only while ``held`` is clear, and a later stall before the end
age has reached P runs hold steps from its first cycle. The first window
stall, if it lasts one cycle, thus costs the running sector that cycle
alone; a later one runs laps even if it lasts one cycle. Hold steps run in
laps of 128, and a lap once begun runs to its end even if the missing pair
arrives. Every other window stall therefore runs one lap, or two when it
begins fewer than 8 advances after the last real step of the sector before,
and holds the running sector for the laps (and the held cycle) or for its
own length, whichever is longer. A hold step leaves the trellis as it is
(see Step classes). Its word is not written to the banks, and the delay line
neither writes nor moves its write index on it, while the delay line's read
index moves on with the lap's count of hold steps (see Main path). It takes
no sample or a priori pair and does not move the codeword position.

The sector before thus leaves within the latency limit, at most one cycle
later than in an unbroken stream, whatever the running sector does. Its last step reaches the output FIFO in
the advance in which the end age reaches P, during the laps. From the ninth
hold step on, the advances yield the laps' view of the steps, and after each
lap they yield the same again. The output stage therefore drops the steps of
128 advances for each lap that ran, starting at the later of the advance
after the sector before's last step and the ninth hold step. Output steps
before that start, which a stall late in the window lets through, were
decided before the stall. The running sector's outputs are thus exactly those
without the stall. Once the end age has reached P and the last lap has ended,
a stall stops every step as before.

A first pair taken while ``CTRL[0]`` is 0 clears both entries of the a priori
skid buffer, the pair transferred in the same cycle included. Pairs that the
decoder sent ahead for that sector belong to no sector, so a later sector
with the a priori input starts with its own pairs.

Configuration and table copies
------------------------------

``CTRL`` and ``CW_LEN`` are copied into the running settings when a sector's
first pair is taken. The table registers (``METRIC_SHIFT``, ``TAP0`` to
``TAP3``, ``PRED1`` and ``PRED2``) are staging registers: a write changes only
the staged value. Writing 1 to ``TABLE_COMMIT[0]`` copies all seven staged
values into the committed set at once and marks a rebuild as requested, so a
change of target and predictor that takes several writes reaches the detector
whole, at one sector boundary (R17). The rebuild engine starts when a rebuild
is requested and the inactive copy is free. From the committed set it computes
H0 to H5 and T(0) to T(31), then H0 to H5 again with p1 = p2 = 0 and T0(0) to
T0(15), into the inactive copy (62 cycles). The copy keeps the taps, the
predictor and the shift that it used. A copy is free when it differs from the copy of the last step
that left the output stage (pad steps included). Before any step has left the
output stage after reset, a copy is free only if no sector has yet swapped
to the other copy, since steps of the first sector may still be in flight. Copy 0 is active after reset, and both copies then hold the
reset configuration. A commit during the rebuild starts it again. When a sector's
first pair is taken and a finished copy waits, that copy becomes active for
the sector (R5). Each step carries its copy's index, so steps of the previous
sector still in the pipeline keep their own table.

Pipeline and latency
--------------------

===============================================  ===========
Part                                             Cycles
===============================================  ===========
bank schedule (fill, converge, decode, reorder)  128
input register, branch metrics, ACS, record,     at most 12
bank write, bank read, engine, output register
sample to LLR, without back-pressure             at most 140
===============================================  ===========

The schedule does not depend on ``WINDOW_BITS``, so the latency is the same
at every window size. Without back-pressure an output pair is offered 139
cycles after its sample pair was taken. The held first cycle of a stall
inside the hold window (see Stalls inside a sector) delays the pairs on their
way by one cycle, to 140, once until the window closes.

Clocks and resets
-----------------

The clock gates on ``clk_det``, one or more for each unit, take the pipeline
enable ORed with the synchronized reset, so that a reset reaches every gated
flop (R4). Every functional flop has a synchronous reset, because the scan
flops have no asynchronous one. The exception is the read holding register of
the register port, which every read loads before its acknowledge rises. The
register bridge, the skid buffers, the FIFO and the read holding registers
run on the free clock.

Register bridge
~~~~~~~~~~~~~~~

The ``clk_cfg`` side captures a request into holding registers and raises a
request level, which crosses through a two-flop synchronizer. The ``clk_det``
side performs the access, holds the read data and raises an acknowledge level,
which crosses back through a second synchronizer. Address, write data and read
data stay stable while their level is high (a qualified crossing). The
``clk_cfg`` side starts a request only when the synchronized acknowledge is
low.

The ``clk_det`` side of the bridge (the request synchronizer, the acknowledge
level and the read holding register) belongs to the register port. It is
reset by ``rst_cfg_n`` through a synchronizer of its own on ``clk_det``, and
a detector reset leaves it alone. An access is performed only while the
detector is out of reset, so one that arrives during a detector reset waits
and is performed in the first cycle after it. An access performed before a
detector reset keeps its acknowledge and read data until the four-phase
handshake ends, so it completes with the data of the access (R6). No flop
on ``clk_cfg`` depends on ``rst_det_n``, and nothing on either side changes
in step with a reset pin (R15).

Memories
--------

The logic reads a macro's output only in the cycle after a read access, and
holds it in a register when the pipeline is stalled then. The project's own
simulation models of both macros overwrite on write, give X for a read of a
word never written, and stop the simulation with an error on a read and a
write in one cycle (R10, R11, R12).

Test vectors
------------

The model writes each bench case into ``tests/cases/`` as hex files, one
value a line:

==================  =============================================================
File                Line
==================  =============================================================
``NAME.in.hex``     one sample pair: [15:0] ``smp_data``, [27:16] ``apr_llr``,
                    [28] ``smp_first``, [29] ``smp_last``, [30] the pad run
                    completes after this last pair before the next pair is offered
``NAME.cfg.hex``    one register write: [15:0] data, [21:16] address,
                    [41:22] the number of pairs taken before the write is issued
``NAME.out.hex``    one output pair: [1:0] ``ext_bit``, [13:2] ``ext_llr``,
                    [14] ``ext_first``, [15] ``ext_last``
``NAME.reg.hex``    one sector: [31:0] the error energy after its last output
                    pair, [63:32] the codeword count and [95:64] the sector
                    count after its last pair
``NAME.pad.hex``    one sector start after a stated number of pad steps:
                    [19:0] its first pair, [31:20] the pad steps before it,
                    [43:32] the wait in cycles, [47:44] how the bench times
                    it (1 after an input gap, 2 a cut at once, 3 a cut whose
                    a priori pairs are withheld), [51:48] the a priori pairs
                    sent ahead of a cut, [59:52] the cycles of ``ext_ready``
                    low at the start of a gap
``NAME.sched.hex``  one offer on the case's schedule: [19:0] its pair, [21:20]
                    what is offered (0 the sample pair, 1 its a priori pair, 2
                    a junk a priori pair sent just before that a priori pair),
                    [33:22] the cycle of its transfer, counted in ``clk_det``
                    rising edges from the release of ``rst_det_n`` (0 for
                    none), [45:34] the number of output pairs received before
                    it is offered, [57:46] for a sample pair the pad steps
                    before it if it starts a sector, else the hold steps
                    before it
==================  =============================================================

A write at pair index k applies before pair k. The generator keeps every
write at least 64 pairs ahead of the next sector, so that the register port
has finished, and leaves a commit 96 pairs for its rebuild, counted from
the later of the commit and the point where the inactive copy is free (192
pairs after the first pair of the last sector that swapped copies). The next
sector then never waits for a rebuild. Case ``ctrl_start`` is the
exception: its own testbench performs its writes at sector starts and places
each by probes, so a write at a sector's first pair index lands while that
pair waits in the input buffer, and one at the index after it lands in the
cycle that takes the first pair. The ``apr_llr`` field is 0 in sectors
without a priori input, and whether a sector uses it follows from the
``CTRL`` writes. Bit 30 is also set on the last pair of each case. A pair
with bit 28 set that does not follow a pair with bit 29 cuts the sector
before it.

A case with ``NAME.sched.hex`` is played on that schedule with ``ext_ready``
high and no random gaps. A pair that the schedule does not time follows the
one before it on its stream as soon as the detector takes it. A pair
transferred in cycle c is taken in cycle c + 1, so the pad steps before a
first pair equal the idle cycles between its transfer and that of the last
pair before it. A sector that stalls until the decoder has received the last
output pair of the sector before runs laps of 128 hold steps until that
sector's last step reaches the output FIFO, 136 steps after it was taken. A
pair that is one cycle late at the first stall of a window is held for that
cycle and runs no lap, so its line states no hold steps; every case plays at
most one stall in a window but for ``stall_second_gap``. The cases
``stall_two_gap``, ``stall_late_gap`` and ``stall_second_gap`` state no hold
steps for stalls that do run laps: they state the behaviour that the
interface's Latency paragraph asks of a stall inside a sector, fail on the
released RTL and are kept outside the bench runs (Verification of
sova_detector, section What is not verified). The model takes the hold steps that the lines
state, which must be none or the laps that the stall runs, and the testbench
counts them at the ports as idle output cycles between the last output pair
of the sector before and the first of the stalled sector; the held first
cycle of the stall shows among the outputs of the sector before instead. The
generator places the writes of these cases against their schedule rather
than by the margins above.

Quality of the window
---------------------

``model/quality.py`` (``make quality``, 37 s) runs 24 sectors of 4096 bits of
the model's channel (EPR4, white Gaussian noise of sigma 10 sample units,
codewords of 128 bits) through the block's algorithm and through a max-log-MAP
detector on the expanded 64-state trellis {a(2n-3) .. a(2n+1), par}, with
the same quantized branch metrics, masks and start values (R9). The LLRs of
the reference are clipped to +-20 before the comparison. Weak bits are those
whose reference LLR lies within +-19.

===  ======  ========  ========  =========  ==========  ===========  ========
s    Window  BER       BER MAP   Mean diff  Weak bits   Correlation  Top code
===  ======  ========  ========  =========  ==========  ===========  ========
6    32      1.60e-03  1.48e-03  0.015      3.62        0.9996       0.998
6    20      1.60e-03  1.48e-03  0.016      3.82        0.9996       0.998
6    48      1.60e-03  1.48e-03  0.015      3.32        0.9997       0.998
8    32      1.65e-03  1.65e-03  1.528      2.24        0.9880       0.436
8    20      1.65e-03  1.65e-03  1.530      2.25        0.9880       0.436
8    48      1.65e-03  1.65e-03  1.526      2.24        0.9881       0.436
===  ======  ========  ========  =========  ==========  ===========  ========

The decisions of the two detectors agree on 99.94% of bits or more. The window
changes little at this noise, because competing paths merge within a few
steps, so the window can be chosen for size within 20 to 48.

Floorplan
---------

Data flows from west to east, and the floorplan follows it. The die is a 2:1
rectangle sized from the synthesized netlist at 46% utilization of the core,
182.52 x 91.26 um with a core of 180.36 x 89.10 um at a window of 32 (run
``final-w32``). The outline was frozen at RTL freeze, and the floorplan now
keeps it and stops on a netlist above 47% utilization (run ``clean-base``).

============  =====================================================================
Region        Contents
============  =====================================================================
west          sample skid buffer and port registers, the branch-metric pipeline
centre-west   the ACS array, whose 16 slices the placer keeps together
centre        the twelve traceback macros in two columns of six, banks 0 and 1 west
              and 2 and 3 east, pin edges facing a shared 24 um channel that holds
              bank control, the decision-word register, the read registers and both
              pass engines
east          reorder buffer, output stage and FIFO, error monitor, a priori skid
              buffer and port registers
north-east    the four delay macros, flush with the corner, pins west
south         register bridge and configuration registers, by the south pins
============  =====================================================================

Each 32x46 macro has its 100 signal pins on one M4 edge, so the west column is
mirrored and the east column is not. The channel width follows from the buses
along it: the 138-bit write word to all twelve macros, four banks' address
and controls, and the 138-bit read word of each pass engine, about 440 wires
on the vertical layers, take 11 um; the channel's cells (about 8,000 cells)
take 20 um at 60% fill along the 67 um column. Cells keep 2.16 um (eight rows)
off every macro.

Pins stand on their edges: ``clk_det`` at the south-west corner, the sample
stream on the west edge, the a priori and extrinsic streams on the east edge
below the delay macros, the register port and scan on the south edge. Port
registers sit at their edges, so each port path is a register and a short
wire.

Clock tree and power
--------------------

``clk_det`` enters at the south-west corner. A buffered trunk on M5 and M6
with a non-default rule (0.12 and 0.16 um wide, the widest legal widths
near double, at double spacing) carries it to the centre of the sinks, and a balanced
tree drives the flops, the clock gates and all sixteen macro clock pins, which
hang on the register tree rather than on a tree of their own. The targets at
SS are 350 ps of insertion delay and 80 ps of skew, and the port registers are
clocked within 55 ps of the mean arrival. ``clk_cfg`` drives only the register
bridge, with a small tree in the south.

The grid runs from the M1 and M2 rails through M5 straps every 5.4 um and M6
straps to M7 straps 0.544 um wide every 4.32 um, which the SoC's grid feeds
from above. Each SRAM has its own denser M5 straps and M6 straps every
1.35 um, so each 6 um delay macro has four of each supply. The static drop must stay under 2%
of the supply on each rail with 1.2 mW per 32x46 and 0.9 mW per 64x28 macro
at the workload's power.

Derived sizes and margins
-------------------------

===============================  =================================================
Item                             Size and margin
===============================  =================================================
branch metrics                   64 squared errors a bit, 128 metrics a step,
                                 7 bits, cap 100
compared sums                    at most 500 apart by the depth-4 proof; the
                                 modular compare needs 511, a margin of 11
decision word                    16 records of 8 bits and 10 spare bits, 138 bits,
                                 three 46-bit macros a bank; a restart word
                                 reuses records 0 to 2 for its end entries
traceback memory                 4 banks of 32 words; the schedule fills,
                                 converges, decodes and reorders in 128 cycles
delay line                       4 x 64 = 256 words; read distance R = 134, not a
                                 multiple of four, at most 255
latency                          139 cycles measured against the limit of 140
                                 (bench run ``test=workload``); the held cycle of
                                 a stall inside the hold window takes the cycle of
                                 margin (140, case ``stall_one_gap``)
throughput                       one pair a cycle, 1800.2 Mb/s at 1.111 ns
register access                  about 5 ``clk_cfg`` cycles from request to
                                 acknowledge, 9 for a whole four-phase access
cells                            ``WINDOW_BITS`` = 32: 44,243 synthesized (6,782
                                 flops), 48,396 placed with 248 clock and 1,007
                                 hold buffers, 2,783 taps, 16 macros (run
                                 ``release-1.0``, base)
window                           about 111 placed cells a bit. Before the fixes of
                                 R13 to R17, 46 was the value nearest 48,000
                                 placed cells (run ``window-size``). The fixes
                                 add about 2,400 cells, so the planned window of
                                 32 now places 48,379 (run ``final-w32``)
===============================  =================================================

The flop count is about twice the plan's 3,400 (6,782 at a window of 32): the branch-metric pipeline
registers its 128 errors, squares and metrics, each ACS slice registers its
four candidate sums so that no select mux closes the recursion, and both
table copies hold their 32 entries and 16 raw entries in flops. All timing figures rest on the
macros' typical-only Liberty views with a 10% derate, so they are estimates
for the paths that touch the macros.

Error-energy fix
----------------

The design above is that of the fixed base, which every released
configuration carries. The base as frozen (``rtl/``, commit 8321cc7) differs
in the error monitor, below, in the cut handling (Cuts that wait), in having
no hold steps and no clear of the a priori skid buffer at a sector start
(Stalls inside a sector), and in its mirrored references, which are
-T(~q[4:0]) with no flag. The base restarts the monitor's sum only in the cycle after a
sector's last step reaches it, so a sector cut short by ``smp_first`` adds
its sum to that of the sector that cut it (R28). The fixed base restarts the
sum at every sector's first step as well, as Error monitor above states. It
carries a first-step flag beside the valid flag of each of the monitor's three
stages, and the sum stage takes 0 as its base when that flag or the update
flag is set.

The fixed base is laid out from its own RTL. ``eco/fix.patch`` changes the
error monitor, ``eco/cut.patch`` the input stage (Cuts that wait),
``eco/stream.patch`` the input stage, the table, the branch errors, the
whitening filter, the ACS array and the pass engines (Stalls inside a
sector, Target table), ``eco/hold.patch`` the input stage, the banks, the
pass engines, the delay line and the output stage (the hold laps, Main path)
and ``eco/lap.patch`` the input stage (Stalls inside a sector), applied in
that order to a copy of the sources under ``build/fix/src``,
and ``make fix-final`` runs the base's synthesis and layout scripts on that
copy with the base's outline, pins and floorplan, its port budgets counted
from sign-off's reference register at FF as in the low-power revision. The
fixed base has its own sign-off configuration,
``signoff/sova_detector_fix.toml``, with the same locked limits. The ECO
revision carries the same repairs.

ECO revision
------------

The block ships in two revisions, the fixed base and the ECO revision. The
fixed base is the design described above, and its outputs do not change. The
ECO revision adds two late changes to the fixed base's repairs: a tighter
run limit next to codeword boundaries, which is always on, and a scaling of
the extrinsic LLRs, which ``CTRL[1]`` turns on. The ports, the pipeline, the latency and the memories are those of
the base.

The drive maker has not yet qualified the revised code, and the decoder's
owners have not yet approved the scaling.

Boundary steps
~~~~~~~~~~~~~~

A codeword boundary lies between the last bit of one codeword and the first
bit of the next in the same sector, and after the sector's last bit.
Codewords have an even length and start at even bit offsets from the
sector's first bit, so the two bits on either side of a boundary are the two
bits of the step that ends a codeword and the two bits of the step after it.

A boundary step is a real step with ``run_en`` set that ends a codeword
(``cw_end``, which includes the sector's last step) or directly follows a
step that ended one. The sector's last step is therefore a boundary step,
and a last codeword of one step makes that step a boundary step on both
counts. The sector's first step never is one, in back-to-back sectors too,
because its run mask is off and a run ending in its bits would need bits from
before the sector. Pad steps are never boundary steps. At every ``CW_LEN``,
40 and 128 bits included, only the positions of the boundary steps change,
and two boundaries share a step only with a short last codeword.

A sector cut short by ``smp_first`` inside it ends without a codeword end,
so its last step is not a boundary step and its last two bits keep the
limit of three.

Boundary mask
~~~~~~~~~~~~~

In a boundary step a candidate is also invalid when P[3:0] or P[4:1]
alternates (1010 or 0101). That is a run of three transitions ending at
a(2n+1) or at a(2n), one of the four bits next to the boundary. The base
limit of three transitions (P[4:0] or P[5:1] alternating) stays in force in
every real step with ``run_en``, boundary steps included.

A run is counted by its last bit. With b the first bit of a codeword, the
limit of two applies to runs that end at a(b-2), a(b-1), a(b) or a(b+1). A
run from a(b-1) to a(b+2) crosses the boundary but ends outside these four
bits, so it keeps the limit of three, while a run from a(b-5) to a(b-2),
which lies wholly before the boundary, is pruned. This is the reading
implemented, and the drive maker, who owns the revised code, must confirm it
before the ECO revision is used. Another reading, such as one that limits
every run crossing the boundary or touching one of the four bits, would
change the mask only in the two boundary steps and the two steps after them.

P[4:1] = {c0, c1, S[1], S[2]} and P[3:0] = {c1, S[1], S[2], S[3]} do not
read the survivor bits, so the mask is a constant of each state and
candidate. In the ACS it reads

    boundary and not restart and RUN_BOUNDARY(S, c)

A ``restart`` step is never a boundary step, and the term only keeps the
logic exact.

The class bit ``boundary`` is registered one cycle ahead of the ACS with the
other class bits, from the class bits of the step entering the last
branch-metric register and of the step in that register:

    bm_boundary_q <= run_en_q[3] and (cw_end_q[3] or bm_cw_end_q)

=============  ==========================================================
Class bit      Set when (ECO revision only)
=============  ==========================================================
``boundary``   a real step with ``run_en`` that has ``cw_end`` or follows
               a step with ``cw_end``
=============  ==========================================================

Compared-sum bound of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary mask prunes more branches, so the reachability depth was proved
again with ``make reachability-eco`` (``model/reachability.py --revision
eco``). The search adds a boundary class and lets the real step classes
follow each other only as codeword ends allow: after a codeword end comes a
boundary step or another codeword end, and after any other real step comes
an ordinary step or a codeword end. Every codeword end carries the boundary
mask as well as the parity mask.

================================================================  ===  =====  ======
Run                                                               D    Bound  Result
================================================================  ===  =====  ======
ECO revision as specified (``--revision eco``)                    4    500    pass
real step classes in any order (``--revision eco --any-order``)   4    500    pass
boundary limit of one transition (a bad input)                    5    600    fail
================================================================  ===  =====  ======

D stays 4, so compared sums differ by at most 500 and the modular compare
keeps its margin of 11 in the ECO revision. With the optimistic rule no
smaller depth holds either. The bench case ``r3`` still reaches a spread of
exactly 500 in the ECO revision, and the other ECO cases reach 335 to 414
(``make cases-eco``).

LLR scaling
~~~~~~~~~~~

When ``llr_scale`` is set for a sector, the output stage scales the
extrinsic LLR before its clamp. The value scaled is

    ext_raw = L - La       (-51 to +52, since abs(L) <= 20 and La is -32 to +31)

and the output is

    ext = sign(ext_raw) x floor((3 abs(ext_raw) + 2) / 4), limited to -31..+31

which is 3/4 rounded to nearest, with ties away from zero, symmetric about
zero. The top-code rule (R2) then applies as before. Scaling keeps the sign
and maps every nonzero value to a nonzero one, so it zeroes the same
outputs as the base rule. When ``llr_scale`` is clear, the base rule applies
exactly.

=======  ===========  ======
ext_raw  3/4 ext_raw  ext
=======  ===========  ======
1        0.75         1
2        1.5          2
3        2.25         2
6        4.5          5
-2       -1.5         -2
-6       -4.5         -5
40       30           30
41       30.75        31
42       31.5         31
52       39           31
=======  ===========  ======

At 42 the rounded value 32 is limited to 31.

``llr_scale`` is ``CTRL[1]``. Like ``apr_en`` it is taken when a sector's
first pair is taken, so every output pair of a sector uses the value in
effect then. The input stage copies it into ``stp_scale_q`` with each
sector's first step and holds it until the next one. Each step carries it
through the branch-metric and ACS pipeline into bit [137] of its decision
word, which is 0 in the base, through the pass engines and a bit beside its
reorder-buffer entry (``scale_q``) to the output stage. Pad steps carry the
value of the sector before them, and no output depends on it.

The output FIFO of the ECO revision holds each pair's two differences
L - La in full (seven bits each), the two top-code flags and the scaling
bit, and the clamp, the scaling and the top-code rule follow the FIFO's read
port, ahead of the skid buffer. The difference is ready too late in the cycle
for a scaling in front of the FIFO (run ``eco-trial-1``), while the path from
the FIFO to the skid buffer has most of a cycle. The outputs follow the rule
above, and the latency is that of the base.

ECO vectors
~~~~~~~~~~~

``tests/cases/eco/`` holds the vectors of the ECO revision in the formats
given under Test vectors. Every base case is there under its own name, with the
same sample pairs and writes and the outputs of the ECO model, so a
testbench can run the ECO RTL on them. The exception is ``ctrl_start``,
whose ``CTRL`` writes set ``CTRL[1]`` as well in the ECO revision. Three
directed cases differ from the base model on their own stimulus and therefore
fail on the base RTL: ``boundary`` (runs of three transitions next to codeword
and sector ends), ``scaling`` (``CTRL[1]`` set and cleared between sectors)
and ``cut_runs`` (runs ending at a cut sector's last two bits, which are kept,
and next to the first boundary of the sector that cut it). Their
contents and the outputs that differ are listed in the reference model's
notes, section ECO revision. The testbench's directed test ``scale_timing``
replays ``resets`` with ``CTRL[1]`` written in the first ``clk_cfg`` cycle
after ``rst_cfg_n`` and in the first ``clk_det`` cycle after ``rst_det_n``,
and checks the read-back and the next sector's outputs.

Building and signing off the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base RTL stays frozen. The RTL and testbench changes of the ECO revision
are kept as patches (``eco/fix.patch``, ``eco/rtl.patch``, ``eco/tb.patch``,
``eco/cut.patch``, ``eco/stream_eco.patch``, ``eco/hold_eco.patch`` and
``eco/lap.patch``, applied in that order), which
make applies to a copy of the base sources under ``build/eco/src``. The
model's revision switch and the vectors in ``tests/cases/eco/`` are test
inputs that the project writes, and they are kept with the model and the base
vectors, so only the testbench change is a patch.

``make eco-final`` lays the revision out from that copy with the base's
synthesis and layout scripts, outline, pins and floorplan, as the fixed base
is. The ECO revision has its own sign-off configuration with the same locked
limits as the base. Equivalence compares the final netlist with the
revision's own synthesis of the patched RTL. ``make views`` writes the GDS, netlist, LEF, SPEF, constraints and
timing models of each revision.

Cell budget
~~~~~~~~~~~

The requirements allow 400 added or moved cells for the two changes made as
an ECO on the routed base. The ECO revision is laid out from its RTL, as
every released configuration is, so no ECO cell count applies to it. The
scaling bit travels with every step rather than in a queue of per-sector
bits, because a sector cut by ``smp_first`` can be a single pair long, so up
to about 139 sectors can be in flight.

Speed grade: 1.0 GHz
--------------------

The block has a second speed grade, ``sova_detector_fast``, for drives that
read at 2.0 Gb/s. It runs ``clk_det`` at 1000 ps and has the fixed base's
function, the error-energy fix included from the first synthesis. What the
SoC sees is the base's: the top module and its ports, the outline (182.52 x
91.26 um), the pin sides and pin order, the clock entry at the south-west
corner, ``clk_cfg`` at 200 MHz and scan shift at 100 MHz with the same chains
by domain. The grade drops into the same place in the SoC floorplan.

The grade is implemented from RTL. ``make fast-final`` applies
the fixed base's patches (``eco/fix.patch``, ``eco/cut.patch``,
``eco/stream.patch``, ``eco/hold.patch`` and ``eco/lap.patch``) to a copy of
``rtl/`` under ``build/fast/src``, synthesizes it against
``constraints/sova_detector_fast_func.sdc`` and runs the base's floorplan,
macro, pin, power-grid, scan, placement, clock-tree, routing and timing-ECO
scripts in ``build/fast/flow``. The scripts choose the constraints by
``SDC_NAME``. No grade patch of the RTL was needed (see Timing closure below), so
the grade's RTL is the fixed base's and its latency stays 139 cycles.

Budgets at 1000 ps
~~~~~~~~~~~~~~~~~~

The outside port budgets stay at the base's absolute times, because the
equalizer and the decoder around the block do not get faster. The inside
budget of a port path is the period less the outside budget and the 35 ps of
setup uncertainty, so the whole 111 ps that the period loses comes out of the
block's share.

==========================================  ===========  ===========
Item                                        900 MHz      1.0 GHz
==========================================  ===========  ===========
``clk_det`` period                          1111 ps      1000 ps
setup uncertainty                           35 ps        35 ps
sample inputs, outside                      450 ps       450 ps
sample inputs, inside (period - 450 - 35)   626 ps       515 ps
a priori in and LLRs out, outside           610 ps       610 ps
a priori in and LLRs out, inside            466 ps       355 ps
register port, outside (``clk_cfg``)        2500 ps      2500 ps
scan ports in functional mode               555 ps       500 ps
port registers against the mean arrival     55 ps        50 ps
crossing and reset bound                    1.1 ns       1.0 ns
throughput, back-to-back sectors            1800.2 Mb/s  2000.0 Mb/s
macro power for the IR-drop analysis        1.2, 0.9 mW  1.34, 1.0 mW
==========================================  ===========  ===========

The port budgets count from the mean clock arrival at the registers. A port
register clocked t later than the mean gains t on its input paths and loses t
on its output paths, so its clock is held within 5% of the period of the mean,
which is 50 ps at 1000 ps. The scan ports keep half a period in functional
mode, as in the base. Each crossing and each reset pin is bounded by one
``clk_det`` period, the shortest time a synchronizer's first stage waits for
the next edge. At 1.0 ns the sustained workload moves 2 x (N - 1) bits in
(N - 1) cycles, 2000.0 Mb/s, with no bubble to spare.

Timing closure
~~~~~~~~~~~~~~

Timed at 1000 ps, the fixed base's released database fails at every endpoint
with less than 111 ps of setup slack at 1111 ps: 715 endpoints, worst
-71.5 ps, in 19 groups by unit and family (run ``fast-groups``). The worst are
the error monitor (``capture_bits_q`` to ``error_q``, -71.5 ps, off the
sample-to-LLR path), the branch errors of both branch-metric units
(``table_select_q`` to ``magnitude_q``, -68.0 and -65.3 ps), the ACS
recursion (-66.3 ps), the ACS restart (-52.2 ps) and the LLR address
(-44.0 ps). The means are, in order, thresholds and sizing, then placement,
then a pipeline stage. Wire delay is at most 2% of any group's worst path, so
placement has little to give. Swapping the LVT and RVT cells on the failing
paths to SLVT in that session, without sizing, closes 14 of the 19 groups on
their own swaps, and all of them once 5,150 cells are swapped (15.7% SLVT),
with only +0.3 ps left.
Latency is 139 of at most 140 cycles, and the held cycle of a stall inside
the hold window takes the cycle left, so no stage can be added on the
sample-to-LLR path. The error monitor lies off that path and could take a
stage freely.

The grade's own synthesis at 1000 ps and the base's layout scripts closed
every family without a stage, so none was added. Synthesis maps the logic
onto all three thresholds with the period in view, and the placement, clock
tree, global-route and timing-ECO repairs size and swap the cells of the paths
that remain short. The first build (run ``fast-dev-1``) ended with +30.6 ps
of setup at SS by the flow's own timing, and sign-off measured +37.0 ps
(func, SS, with OCV) and +11.4 ps of hold at FF.

Threshold plan
~~~~~~~~~~~~~~

At most 32% of the cells may be SLVT, about 15,600 of the grade's 48,755, and
the ACS array and branch metrics alone hold more logic than that, so
thresholds are given path by path and never unit by unit. The flops stay on
the scan flop's RVT view (6,600 of 6,797) unless a repair picks a faster one
for a late launch, and the clock tree uses SLVT buffers as in the base
(242 cells). The logic is mapped by synthesis and repaired at each stage
with all three thresholds open. The table counts the cells ahead of each
register family on the grade's layout (``make threshold-report``, run
``fast-dev-1``). A cell that feeds several families counts in each.

=========================================  ======  ======  ==============================
Logic ahead of                             Cells   SLVT    Why it is fast
=========================================  ======  ======  ==============================
branch errors, ``magnitude_q`` (unit 0)    4,146   19.9%   carry chains of the error sums
branch errors, ``magnitude_q`` (unit 1)    4,232   18.5%   the same
ACS decision records, ``dw_records_q``     4,727   18.6%   compare and select of the
                                                           recursion
ACS sums, ``sigma_q``                      3,906   16.9%   add of the recursion
ACS selects, ``select_q``                  5,553   12.1%   compare of the recursion
best-state tree (``group_q``, ``low_q``,   971     30.6%   three compare levels in one
``high_q``, ``best_q``)                                    cycle
error monitor (``capture_bits_q``,         117 to  20 to   squares and the energy sum
``energy_q``, ``history_q``)               230     25%
pass engines and reorder buffer            about   3.3 to  memory-paced, slack to spare
                                           2,400   3.8%
=========================================  ======  ======  ==============================

The whole grade is 7.8% SLVT (3,801 cells), against 5.1% in the base at
900 MHz, which leaves about 11,800 cells of headroom under the cap. LVT holds
8,927 cells and RVT the rest.

Hold budget
~~~~~~~~~~~

Hold does not depend on the period, but an SLVT launch flop's
clock-to-output at FF is about 12 ps shorter than RVT's, so each swap of a
flop costs that much hold. The repairs swap only 105 flops to SLVT, and none
of the tight hold paths in the table below is launched by one. Of the 748
hold endpoints under 20 ps at FF, 27 have an SLVT launch flop. The timing
ECO stage runs the SRAM-input hold repair after every other repair, so after
the threshold swaps. Figures from ``make threshold-report`` on the grade's
sign-off parasitics (run ``fast-dev-1``):

==========================================  ===========================
Item                                        1.0 GHz grade
==========================================  ===========================
worst hold at FF                            +11.4 ps (a table copy's
                                            scan input)
scan paths between ``bit_metric_q`` flops   +14.6 ps, RVT launch
SRAM data inputs at FF                      +13.7 ps worst, 4 of 776
                                            under the flow's 15 ps
                                            target, none under 0
hold buffers                                907 (base 1,007), 71.4 um2
setup cost of the hold buffers              smallest setup slack through
                                            one +53.7 ps at SS, none
                                            under 50 ps
==========================================  ===========================

The four SRAM inputs under 15 ps remained after the stage's third and last
round. They keep at least 13.7 ps at FF, which sign-off passes.

Power
~~~~~

Dynamic power rises with the clock. The sustained workload at 1.0 ns draws
91.9 mW at TT against the fixed base's 82.4 mW at 900 MHz, and the static
drop with 1.34 mW per 32x46 and 1.0 mW per 64x28 macro is 1.39% on the worse
rail, under the 2% limit (run ``fast-dev-1``).

Compact derivative
------------------

The derivative ``sova_detector_compact`` has the fixed base's function at
900 MHz on an outline sized at 55% starting utilization instead of 46%, so
that the two detectors of an SoC take 16% less area. Everything else that the
SoC sees is the fixed base's: the top module and its ports, the pin sides and
pin order, ``clk_det`` at 1111 ps entering at the south-west corner,
``clk_cfg`` at 200 MHz, scan shift at 100 MHz with eight chains by domain, the
outside port budgets, the port-register window of 55 ps and the supply limits.
The compact uses the base's functional and shift constraints as they are.

The compact is implemented from RTL (``make compact-final``). Make applies
the fixed base's patches to a copy of ``rtl/`` under ``build/compact/src``,
synthesizes it at 1111 ps and runs the base's layout scripts in
``build/compact/flow`` with the floorplan settings of ``compact/``. The
settings give the outline, the macro group's place, the placement density,
the ACS padding and the pin plan. Without them the scripts build the released
databases unchanged.

Outline
~~~~~~~

The first netlist of the compact is the fixed base's RTL synthesized at
1111 ps: 6,214.1 um2 of cells and 1,168.3 um2 of macros. At 55% it needs a
core of 13,422 um2. The die is a 2:1 rectangle on the row grid (0.27 um) and
the site grid (0.054 um), with the core 1.08 um in from each edge as in the
base.

=========================  ====================  ====================  ====================
Item                       fixed base            309 rows (chosen)     310 rows
=========================  ====================  ====================  ====================
die                        182.52 x 91.26 um     166.86 x 83.43 um     167.40 x 83.70 um
die area                   16,657 um2            13,921 um2            14,011 um2
core                       180.36 x 89.10 um     164.70 x 81.27 um     165.24 x 81.54 um
utilization at floorplan   45.9%                 55.2%                 54.8%
=========================  ====================  ====================  ====================

Both candidates lie inside the locked die-area goal of 13,800 to 14,100 um2,
and 309 rows come nearer to 55%. The floorplan stops on a netlist above 56%.

Floorplan
~~~~~~~~~

The base's floorplan does not scale to the smaller core. With the macro group
at the centre, the rows west of the west column are 62 x 81 um, about
4,880 um2, while the units that belong west of it hold about 4,890 um2 of
cells before taps, the clock tree and repair. The table counts the cells of
each unit by its registers' fan-in cones on the compact's first netlist
(``make unit-map``).

==========================================  ======  ==========
Unit                                        Cells   Area (um2)
==========================================  ======  ==========
branch metrics                              18,525  2,549
ACS array, 16 state slices                  7,632   1,098
best-state tree and decision-word register  4,851   592
target tables                               3,259   578
input stage                                 530     74
pass engines                                4,494   632
reorder buffer, delay line, output stage,   3,726   512
error monitor
register port and resets                    1,062   157
bank control                                207     15
==========================================  ======  ==========

The macro group's place comes from this split. About 4,890 um2 at 60% need
about 100 um of rows, and the west column stands at x = 99 um (98.93 on the
site grid). The channel stays 24 um wide, because the buses along it are the
base's. The east column's keep-out ends at x = 137.30 um, which leaves a strip
28.5 um wide for the delay macros, flush with the north-east corner, and the
output stage. The macros keep the base's orientations: the west column
mirrored (MY) and the east column not (R0), so that both pin edges face the
channel.

East-west wires must cross the columns. Over a macro only M6 runs east-west,
and beside a column only the 13.7 um of core above and below it. ``make
crossings`` counts the signal nets with pins on both sides of each column
against the M4 and M6 tracks that run free along the column's whole width,
from the placed design, and the routes across each column at global route.
At the design's minimum spacing the west column leaves 948 tracks free (537
over the macros, 411 beside) and the east column 907 (502 and 405); with the
wide-metal spacing next to the straps, 882 and 847.

===============================  ======================  ======================
Nets across a column             centred group           group at x = 99 um
                                 (run                    (run
                                 ``compact-baseline``)   ``compact-dev-2``)
===============================  ======================  ======================
west column, placed              880                     519
east column, placed              913                     451
west column, global routes       856                     492
east column, global routes       886                     439
free M4 and M6 tracks            907 and 907             948 and 907
===============================  ======================  ======================

With the centred group the branch metrics spread over both columns and the
crossings use every free track. With the group at x = 99 um the branch metrics
and the ACS array stay west, and each column carries about half of its
supply. The stacks therefore stay in two straight columns. Stacks staggered
north and south around two channel segments, and the sparser M6 grid over the
32x46 macros, were not needed.

Densities
~~~~~~~~~

The cells fill about 55% of the free rows from the start, so the base's
global target density of 0.55 would spread every region to 55% and leave no
room where the tree and repair need it. The compact places at a target
density of 0.68, and the ACS array's state registers and their fan-in cones,
7,632 cells, are padded by one site on each side. The padding keeps the array
near the base's density while the other regions pack tighter. ``make
region-density`` reports the mean and the fullest 10 um tile of each region
on the global-route checkpoint:

==========================  ========================  ========================
Region                      centred group             group at x = 99 um
==========================  ========================  ========================
west of the group           61.5%, tile 64.2%         61.8%, tile 70.9%
group and channel           66.5%, tile 69.9%         63.2%, tile 83.7%
east of the group           62.8%, tile 67.0%         63.4%, tile 70.3%
die above 100% of routing   4.0%                      2.1%
==========================  ========================  ========================

Pins
~~~~

The pins keep the fixed base's order on each edge. ``compact/pins.txt``
lists each pin with its edge, layer and place in the fixed base's routed
database (``make compact-pin-plan`` writes it). The pin step keeps the spacing
within each run of pins and moves the run's first pin by the ratio of the edge
lengths: the die height for the west edge, the die width for the south edge,
and the height below the delay macros' keep-out for the east edge (63.70 um
in the base, 55.87 um in the compact). ``clk_det`` stays 3.0 um from the
south-west corner. ``make compact-pin-order`` checks the order on every edge
against the plan.

Power grid and clock
~~~~~~~~~~~~~~~~~~~~

The compact keeps the base's grid: M5 straps every 5.4 um, M6 every 5.4 um,
M7 every 4.32 um and the SRAMs' M6 straps every 1.35 um, with the feed points
of ``flow/power_sources.tcl`` on its own outline (304 for VDD, 266 for VSS).
The same power in 16% less area raised the expected drop, but the analysis
gave 1.18% on VDD and 1.04% on VSS with 1.2 and 0.9 mW per macro (sign-off of
run ``compact-dev-2``), under the 2% limit and below the base's 1.26%. The
worst point lies at a delay macro, as in the base. The crossings fit the columns with the base's SRAM grid, so
no strap was taken out.

``clk_det`` enters at the south-west corner as in the base. Most registers
lie west of the macro group, so the sinks' centre is at (75.5, 41.5) um and
the trunk runs 113.9 um through three buffers (base: (99.3, 45.8) um, 142.1 um
and four). The tree reaches the registers in 239.8 ps at SS at the latest
(228.8 ps mean) with 26.2 ps of skew, and the port registers lie within
8.4 ps of the mean arrival.

Timing closure
~~~~~~~~~~~~~~

The compact is judged stage by stage against the base's figures from the same
scripts at the same corner, and at global route it must come within 10 ps of
the base's -21.5 ps of setup at SS and +7.9 ps of hold at FF, with no overflow
in the final congestion table. The flow's own timing at each stage:

======================  ==============  ==============  ==============
Stage                   base            compact,        compact,
                                        centred group   designed
======================  ==============  ==============  ==============
placement, setup        +45.3 ps        +49.1 ps        +47.3 ps
clock tree              +40.1, +14.9    +34.6, +15.0    +33.7, +15.0
global route, first     +0.4, +4.7      -49.6, -19.9    +2.1, +7.2
global route, repaired  -21.5, +7.9     +1.8, -7.1      +20.6, +11.9
detailed route          +10.2, +10.3    not routed      +35.2, 0.0
final                   +30.2, +10.3    .               +35.2, +11.7
sign-off                +39.5, +9.8     .               +48.1, +2.2
hold buffers, final     1,007           1,851 at        1,264
                                        global route
======================  ==============  ==============  ==============

Pairs give setup at SS and hold at FF. The base's sign-off figures are the
fixed base's. The centred group misses the hold gate by 5 ps and needs
1,851 hold buffers at global route. The designed floorplan passes the gate
with 32 ps of setup and 4 ps of hold to spare, routes with no rule
violation, and signs off with +48.1 ps of setup and +2.2 ps of hold.

The worst hold path at sign-off runs from ``scan_in[6]`` to the first flop of
its chain. The port budgets count from the clock arrival at a reference
register, and the flow's reference arrives 8.4 ps later at FF than
sign-off's, so the flow read +11.7 ps on the same path. The margins of the
electrical limits are 40 ps of slew (0.280 ns at a hold buffer against
0.32 ns, at SS) and 18 fF of capacitance (4.8 fF against 23 fF).

Final figures
~~~~~~~~~~~~~

==========================================  ===================  ===================
Figure                                      compact              fixed base
==========================================  ===================  ===================
die, core                                   166.86 x 83.43 um,   182.52 x 91.26 um,
                                            13,921 um2           16,657 um2
utilization at floorplan, final             55.2%, 61.7%         45.9%, 51.6%
placed cells, clock cells                   48,149, 219          48,406, 248
SLVT share                                  3.6%                 5.1%
ACS array density, mean and worst tile      59.2%, 72.6%         52.3%, 58.3%
output stage density, mean and worst tile   64.5%, 83.0%         46.4%, 59.9%
power of the workload at TT                 81.7 mW              82.4 mW
==========================================  ===================  ===================

The densities come from ``make margins`` on the sign-off parasitics. The ACS
array's worst tile lies against the east side of the west column, where the
best-state tree and the decision-word register meet the channel, and the
output stage's in the channel beside the east column. A second site of
padding on each side of the ACS cells and one on the output stage lowered the
share of the die above routing capacity from 2.1% to 1.6%, but cost 27 ps of
setup at global route and drew the ACS registers further into the channel, so
it was not kept.

Low-power revision
------------------

Every SoC carries two detectors, so the block's power counts twice. The
revision ``sova_detector_lp`` has the fixed base's function (``rtl/`` with
the fixed base's patches) at 900 MHz, and stops
the clock of each SRAM macro in every cycle in which the macro is neither
read nor written. Everything that the SoC sees is the fixed base's: the top
module and its ports, the outline (182.52 x 91.26 um), the pin sides and pin
order, ``clk_det`` at 1111 ps entering at the south-west corner, ``clk_cfg``
at 200 MHz, scan shift at 100 MHz with eight chains by domain, the outside
port budgets, the clock, skew, port-register, SLVT and supply limits, the
throughput and the latency. Its sign-off configuration includes the
revision's limits, which are the base's with a goal of at most 74.0 mW for
the sustained workload's power at TT.

The revision is implemented from RTL (``make lp-final``). Make applies the
fixed base's patches and ``lp/lp.patch`` to a copy of ``rtl/`` and ``sim/``
under ``build/lp/src``, synthesizes it against the base's constraints and runs
the base's floorplan, macro, pin, power-grid, scan, placement, clock-tree,
routing and timing-ECO scripts in ``build/lp/flow``, on the base's outline,
pin plan, macro places and grid. The released databases do not change.

Power of the fixed base
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check of the fixed base (run ``release-1.9``, the
sustained workload on the final netlist at TT) splits its 82.9 mW as follows.

=================================  =======  ==========================================
Part                               mW       Where it goes
=================================  =======  ==========================================
macros                             59.0     18.0 added by the limits (12 x 1.2 and
                                            4 x 0.9 mW), 38.7 at the clock pins,
                                            2.1 leakage, about 0.2 at the other pins
clock tree                         3.0      buffers and wires of ``clk_det`` and
                                            ``clk_cfg``
sequential                         8.9      flops and clock gates
combinational                      12.0     logic
total                              82.9     internal 51.7, switching 11.1,
                                            leakage 2.1
=================================  =======  ==========================================

The macros' Liberty views charge 1.345 pJ on each clock edge, rising and
falling, whatever ``ce_in`` holds: 2.69 pJ a cycle, 2.42 mW a macro at
900 MHz, 38.7 mW for the sixteen. Every macro's ``clk`` hangs on the ungated
``clk_det`` tree, because the traceback and delay-line units give their
macro wrappers ``clk`` and not their gated pipeline clock, so all sixteen are
charged in every cycle, stalls included.

In each step one bank waits (Banks and epochs above: step n writes bank
``write_bank``, converges bank ``write_bank - 1`` and decodes bank
``write_bank + 1``), so its three 32x46 macros are idle. Step n writes delay
macro n mod 4 and reads macro (n + 2) mod 4, since the read distance, 134, is
2 mod 4; so macros 0 and 2 are accessed together in even steps and 1 and 3 in
odd ones, and two of the four 64x28 macros are idle in every step. Stopping
those five clocks saves 5 x 2.42 = 12.1 mW in a cycle with a step, and all
sixteen clocks stop in a stall. The expected workload power is therefore
82.9 - 12.1 = 70.8 mW plus the gates' own power and the buffers behind them,
about 71.0 mW, against the goal of 74.0 mW. Gating the traceback banks alone
would save 7.3 mW (75.6 mW), short of the goal. Holding the write word at
banks that are not written would save at most about 0.15 mW, since all data,
address and control pins of the sixteen macros take about 0.2 mW, and is not
done (design review, L2).

Gates and enables
~~~~~~~~~~~~~~~~~

================================  ==========================  =====================================
Gate (``clock_gate`` instance)    Clock pins                  Enable
================================  ==========================  =====================================
``u_back.u_banks.g_bank[b]``      the three 32x46 macros of   ``bank_read[b] | bank_write[b]``
``.u_bank_cg``, b = 0 to 3        bank b
``u_back.u_delay.g_pair[p]``      delay macros p and p + 2    ``ram_read[p] | ram_write[p] |``
``.u_pair_cg``, p = 0, 1                                      ``ram_read[p + 2] | ram_write[p + 2]``
================================  ==========================  =====================================

Each gate is the project's clock-gate wrapper, the kit's ICG cell, with the
free ``clk_det`` at its clock input. Its enable is exactly the access that its
macros' ``ce_in`` take (``read_en | write_en`` in the wrappers), so a macro's
clock runs in every cycle in which its ``ce_in`` is high and in no other
outside shift. The accesses already hold the pipeline enable and the reset
(``step_go = pipe_en & ~rst & present``), so no access and no edge reaches a
macro in a stall or during reset. The test enable is ``scan_en``, as at the
pipeline gates: in shift every macro clock runs, as in the fixed base. In
each of a delay pair's steps one macro of the pair is written and the other
read, so running the two clocks together costs no edge. Each gated net has two or three clock pins, so the clock
tree builder buffers and balances it; a gate on a single 25 fF pin would be
left unbuffered with about 220 ps of slew at TT (design review, L1).

There is one gate level from the clock root to every macro pin, as to the
flops behind the pipeline gates. The ICG's latch closes at the rising edge of
its own clock pin, which comes earlier than the macro pins' by the gate and
the buffers behind it, so the enable has that much less of the period than
``ce_in`` has at the macro. The enables are a decode of the step counters and
``pipe_en`` (``advance | rst`` of the input stage), whose path sets the limit.
The clock tree balances the gated macro pins with the flops, and the
insertion delay, the skew and the port registers' window are measured against
the base's limits.

Read data where the clock stops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro whose clock stops keeps ``rd_out`` as its last read left it, because
its output changes only at a clock edge. The logic reads a macro's output only
in the cycle after a read access (Memories above), so the kept value is never
used. The project's macro models drive X on ``rd_out`` at every edge without
a read, so that a sample one cycle late reads X. With the clock stopped that
edge does not come, so the revision's copies of the models (``lp/lp.patch``)
also let read data lapse to X 1.667 ns, one and a half periods, after the
edge of its read unless another edge came first. A sample taken one cycle
late then reads X as it does under a free clock. The models are simulation
only; the hardware is unchanged by them.

Layout and measured power
~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's flow counts its port budgets from the reference register that
sign-off picks at FF (``PORT_REFERENCE=ff``): the constraints' helper sees
the FF corner alone, as in sign-off's sessions of one corner, and the
constraints are read again once the wires are estimated or extracted. The
released layouts keep their reference, chosen over both corners before any
wires, and build unchanged. On sign-off's wires the flow's port hold then
equals sign-off's within 0.13 ps at the scan inputs (run ``lp-dev-2``); on its
own extraction it reads up to 2.1 ps more.

Run ``lp-dev-2`` gave these sign-off figures on the workload at TT, beside
the fixed base's of run ``release-1.4``:

==========================  ===========  ===========  ==========
Figure                      fixed base   revision     change
==========================  ===========  ===========  ==========
``power_mw``                82.40 mW     68.93 mW     -13.47 mW
``macro_power_mw``          58.99 mW     45.48 mW     -13.52 mW
``clock_power_mw``          2.77 mW      2.78 mW      +0.01 mW
``sequential_power_mw``     8.78 mW      8.82 mW      +0.05 mW
``combinational_power_mw``  11.85 mW     11.84 mW     -0.02 mW
``internal_power_mw``       51.40 mW     37.88 mW     -13.52 mW
``switching_power_mw``      10.89 mW     10.94 mW     +0.05 mW
``leakage_power_mw``        2.10 mW      2.10 mW      0.00 mW
==========================  ===========  ===========  ==========

The saving exceeds the 12.1 mW derived above because the workload has cycles
without a step, in which all sixteen clocks stop: each 32x46 macro's clock
ran in 71% of the cycles and each 64x28 macro's in 48%. The six gates draw
0.010 mW and the 22 clock buffers behind them 0.232 mW.

Spare cells and metal-only fixes
--------------------------------

A block that has taped out is mended in metal: the base layers (wells,
diffusion, poly, the cells and their places, fill included) stay, and only
wires and vias change, using spare cells placed for that purpose. The
revision ``sova_detector_lp_spare`` is the low-power revision laid out again
from RTL with spare cells (``make spare-final``). It has the low-power
revision's function, RTL (``lp/lp.patch`` on the fixed base's patches,
applied to its own copy under ``build/spare/src``), outline, pin plan, macro
places and grid, and is signed off at the low-power revision's limits (at
most 74.0 mW on the workload). It is the database for any later fix of the
low-power revision. The released databases do not change.

Spare set
~~~~~~~~~

Spares stand in groups of ten, each with one tie-low cell that holds their
inputs:

==================  =======================  =========  =========================================
Kind                Cell                     Per group  Use
==================  =======================  =========  =========================================
``nand2``           ``NAND2x1_ASAP7_75t_R``  1          any two-input function with inverters
``nor2``            ``NOR2x1_ASAP7_75t_R``   1
``and2``            ``AND2x2_ASAP7_75t_R``   1          an enable or a qualifier
``inv0``, ``inv1``  ``INVx2_ASAP7_75t_R``    2          polarity
``aoi22``           ``AOI22x1_ASAP7_75t_R``  1          a select, with an inverter
``oai22``           ``OAI22x1_ASAP7_75t_R``  1
``ao22``            ``AO22x1_ASAP7_75t_R``   1          a two-input select (the kit has no
                                                        two-input multiplexer)
``buf``             ``BUFx4_ASAP7_75t_R``    1          a hold or a slew fix
``flop``            ``SDFHx1_ASAP7_75t_R``   1          a register, on the ungated clock
``tie``             ``TIELOx1_ASAP7_75t_R``  1          the inputs' tie-low net ``spare_gNN_low``
==================  =======================  =========  =========================================

Spares are named ``spare_gNN_KIND``, with NN the group's number. The cells
are RVT, the threshold of most of the block's flops, so that a spare flop or
buffer put into a path behaves like its neighbours. A group is 4.86 um of one
row, 1.31 um2; 54 groups hold 540 spares and 54 tie cells, about 71 um2 or
1% of the standard-cell area, and 1.2% of the cells.

Groups stand on a regular grid over the core, 9 columns by 5 rows at 20.04
by 17.82 um, so that every point of the standard-cell area is within 13.4 um
of a grid site. A site that falls on a macro or its 2.16 um keep-out moves to
the nearest point of the standard-cell area, and a group is added wherever a
point is still more than 14 um from a group. One more group stands 5 um
inside each port group (the sample pins on the west edge, the decoder pins on
the east edge, the register port on the south edge) and beside each bank's
and delay pair's clock gate, where the macros' controls are. The reach that
you can rely on is 15 um from every point of the standard-cell area to a
spare of each kind, which the spare report measures on the final database.

Spares go in after global placement and before the scan stitch
(``flow/spares.tcl``, set by ``SPARE_CELLS=1``), and the legalizer places
them where the placement leaves room. Combinational spares and the tie cells
are dont_touch, with every input on the tie-low net and the output open, so
that no repair sizes, buffers or removes them; the stitch's removal of idle
drivers leaves dont_touch cells. Spare flops are left free, because the
clock tree builder stops at a dont_touch flop. Their clock pin is on the
ungated ``clk_det`` tree, or on ``clk_cfg`` for the group beside the register
port, never behind a pipeline or macro clock gate, since a register moved
onto a spare keeps its timing only where both run every cycle. Their scan
enable is ``scan_en`` and only D is tied, so the stitch chains them with the
other flops of their domain and they shift with the rest. A spare flop holds
0 in functional mode.

The spares' power is their leakage and the spare flops' clock pins, about
0.3 mW expected, and it is measured with the rest against the goal. Run
``spare-dev-1`` measured 69.12 mW on the workload, 0.20 mW above the
low-power revision: 0.06 mW in the spare flops, 0.13 mW more in the clock
tree that reaches them, and about 0.1 uW of leakage in the other spares.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix starts from a netlist difference: the new cells by function, with
their connections, and the pins of existing cells that move (an old gate's
inputs to a tie-low net, its output left open). The metal-only stage maps
each new cell onto the nearest free spare of its function and rewires the
spare's pins and the tie-offs. A spare is free while its inputs are on its
group's tie-low net and its output drives nothing.

The router moves neighbouring wires and clock trunks when it routes
incrementally on a routed database, whatever the wires' type. The stage
therefore routes in a scratch session read from the DEF, in which every net
that the fix does not touch is special wiring, routes only the changed nets
there, and splices their new wiring into the DEF. It runs no filler,
antenna, repair, placement or sizing step, so the base layers stay as they
are; a fix that would need any of these is no metal-only fix. It writes the
DEF, GDS and netlist, reads hold at FF and setup at SS one corner a session
as sign-off does, and names the masks (metal and via layers) whose shapes
changed. Hold comes first, because a metal-only fix cannot resize a cell to
mend a hold miss that it makes.

The stage is qualified by a trial on a copy of the spare revision's routed
database, which keeps the function: a spare buffer put into the SRAM input
net with the least hold at FF, one gate's function moved onto a spare gate
of the same kind at least 10 um away with the old gate's inputs tied, and the
function of one register on the ungated ``clk_det`` tree moved onto a spare
flop. The trial is signed off like a release, with the frozen check holding
the base layers, pins, pin order, outline and clock tree to the spare
revision's database and every layer that the trial does not need to its
shapes. It is never released and never changes the spare revision's
database.

The register port's acknowledge stays registered: ``cfg_ack`` can still rise
at the first two ``clk_cfg`` edges after ``rst_cfg_n`` falls, for a write
already performed, as the interface states. Gating it with the reset pin
would make it fall at any phase of ``clk_cfg``, which the register master's
flop could catch metastable, and its path would have to meet both the reset's
1.1 ns bound and the port's 2.5 ns output budget, which cannot hold together
(design review, M1).
