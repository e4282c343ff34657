Interface of sova_detector
==========================

The detector takes two equalized samples each ``clk_det`` cycle and returns two
decisions with two extrinsic LLRs. Data moves on three valid/ready streams:
samples from the equalizer on the west edge, a priori LLRs from the LDPC
decoder and extrinsic LLRs back to it on the east edge. A four-phase register
port on ``clk_cfg`` configures the detector and reads its counters. The
algorithm behind the numbers below is defined in the specification.

Ports
-----

===============  ===  ====  =========  ==========================================================
Port             Dir  Bits  Clock      Function
===============  ===  ====  =========  ==========================================================
``clk_det``      in   1     .          detector clock, 900 MHz (1.0 GHz in the 1.0 GHz grade)
``rst_det_n``    in   1     async      detector reset, active low
``smp_valid``    in   1     clk_det    a sample pair is offered
``smp_ready``    out  1     clk_det    the detector takes the pair offered in this cycle
``smp_data``     in   16    clk_det    [7:0] sample y(2n), [15:8] sample y(2n+1), two's complement
``smp_first``    in   1     clk_det    the pair is the first of a sector
``smp_last``     in   1     clk_det    the pair is the last of a sector, and ends a codeword
``apr_valid``    in   1     clk_det    an a priori pair is offered
``apr_ready``    out  1     clk_det    the detector takes the a priori pair offered in this cycle
``apr_llr``      in   12    clk_det    [5:0] LLR of bit 2n, [11:6] of bit 2n+1, two's complement
``ext_valid``    out  1     clk_det    an output pair is offered
``ext_ready``    in   1     clk_det    the decoder takes the output pair offered in this cycle
``ext_bit``      out  2     clk_det    decisions, [0] bit 2n, [1] bit 2n+1
``ext_llr``      out  12    clk_det    extrinsic LLRs, [5:0] bit 2n, [11:6] bit 2n+1, -31 to +31
``ext_first``    out  1     clk_det    the pair is the first of a sector
``ext_last``     out  1     clk_det    the pair is the last of a sector
``clk_cfg``      in   1     .          register port clock, 200 MHz, asynchronous to ``clk_det``
``rst_cfg_n``    in   1     async      register port reset, active low
``cfg_req``      in   1     clk_cfg    request, four-phase
``cfg_we``       in   1     clk_cfg    1 for a write
``cfg_addr``     in   6     clk_cfg    word address
``cfg_wdata``    in   16    clk_cfg    write data
``cfg_rdata``    out  16    clk_cfg    read data, valid while ``cfg_ack`` is high
``cfg_ack``      out  1     clk_cfg    acknowledge, four-phase
``scan_en``      in   1     .          scan shift enable, 0 in functional mode
``scan_in``      in   8     .          scan chain inputs, chains 0 to 6 on clk_det, 7 on clk_cfg
``scan_out``     out  8     .          scan chain outputs
===============  ===  ====  =========  ==========================================================

A bit value of 0 is written as level -1 and 1 as level +1. An LLR is
ln P(0)/P(1), so a positive LLR favours 0.

Streams
-------

A transfer takes place in each ``clk_det`` cycle in which both valid and
ready are high at the rising edge. The source of an input stream may lower
valid, or change its data, in a cycle without a transfer. The detector follows
these rules on every stream:

* An input stream's ready is formed from registers alone. It never depends on
  the same cycle's valid.
* ``ext_valid`` and the output data are driven from registers. Once
  ``ext_valid`` is high it stays high, with ``ext_bit``, ``ext_llr``,
  ``ext_first`` and ``ext_last`` unchanged, until the cycle in which
  ``ext_ready`` is high.
* Every sample pair taken yields exactly one output pair, in order. Output
  pairs are never lost or repeated, whatever ``ext_ready`` does.
* With ``ext_ready`` held high and both inputs offered every cycle, one pair
  leaves every cycle (1.8 Gb/s at 900 MHz, 2.0 Gb/s in the 1.0 GHz grade),
  across sector boundaries too.

A sector is the run of pairs from a pair with ``smp_first`` to the next pair
with ``smp_last``. The first pair after a reset and the first pair after a
pair with ``smp_last`` also start a sector, whether or not ``smp_first`` is
set. Sectors may follow each other with no idle cycle. A sector holds at
least 64 pairs, and every codeword in it is complete: the sector's last pair
ends a codeword, whose length may then be shorter than the configured one.
``ext_first`` and ``ext_last`` mark the same pairs at the output.

A pair with ``smp_first`` inside a sector starts a new sector at once and cuts
the running sector short, as a read retry or a servo event does. The cut
sector may be as short as one pair, and its last codeword is incomplete. It
has no last pair: none of its output pairs carries ``ext_last``, the cut ends
no codeword, the sector is not counted in ``SEC_COUNT`` and its error energy
is not reported. Its decisions and LLRs leave in order like any others, and
the new sector starts its codewords afresh from its own first pair.

A cutting first pair that cannot start at once, because the table rebuild
that it must start with has not finished or because its a priori pair is
missing, waits in the input buffer while pad steps run, as after a sector's
last pair (see Latency). The cut sector's outputs therefore keep leaving while
it waits.

With the a priori input enabled for a sector, each of its sample pairs is
matched with one a priori pair, in order, and the detector advances only when
both are present. With it disabled, ``apr_ready`` stays low, ``apr_valid`` is
ignored and the a priori LLRs are taken as 0. ``apr_ready`` is high when
either the running sector or the next one uses the a priori input, so the
decoder can supply the next sector's LLRs ahead of its samples.

The decoder may run up to two a priori pairs ahead of the samples, which the
detector holds. When a sector that uses the a priori input is cut, the pairs
held at that moment belong to the cut sector and lie beyond its last sample
pair, so the detector drops them (at most two) in the cycle before the
cutting pair can be taken, with ``apr_ready`` low in that cycle. Because the
decoder cannot know in advance where the equalizer will cut, it must follow
two rules. It learns of the cut from the drive controller, by the event that
sets ``smp_first``, still sends the a priori pairs of the cut sector's sample
pairs already transferred, and sends none beyond them after the cycle in which
the cutting first pair is transferred (a pair beyond them transferred in that
cycle is dropped with the others). If the cutting sector uses the a priori
input, the decoder offers that sector's a priori pairs only after it has
received the cut sector's last output pair, as it does after a sector end.
When the cut sector does not use the a priori input, the pairs held are the
next sector's and are kept. Pairs held when a sector's first pair is taken
while ``CTRL[0]`` is 0, the pair transferred in that cycle included, belong
to no sector and are discarded, so a later sector that uses the a priori
input starts with its own.

Latency
-------

The output pair of a sample pair is offered at most 140 ``clk_det`` cycles
after the pair was taken, for every ``WINDOW_BITS`` from 20 to 48, when the
sector's pairs are offered without gaps and ``ext_ready`` stays high. The
latency does not depend on the window. Inside a sector a gap in the sample
input, a missing a priori pair or a low ``ext_ready`` holds the pairs of that
sector already taken, and their outputs leave later by the length of that
hold. A gap or a missing a priori pair in a sector that has started holds the
sector before it for one cycle at most, so that sector's outputs leave within
the same latency: while its last pair is still on its way through, the
detector runs internal hold steps, which push it on and leave the running
sector as it is (see Requests that meet). The running sector's decisions and
LLRs are exactly those that it gives without the stall. The hold steps run in
laps of 128 cycles, one or two, and a pair that arrives during them waits for
their end, so such a stall holds the running sector for its own length or for
the laps, whichever is longer. Only the first cycle of the first such stall is
held without hold steps, as a stall after the sector before has left is: that
stall, if it lasts one cycle, costs the running sector that cycle alone, and a
longer one runs the laps from its second cycle. Every later stall before the
sector before has left runs the laps from its first cycle, one of one cycle
included. A gap just before a cutting pair is a stall of the cut sector, so
the cutting sector's first pairs can wait for laps in the same way.

When no step can be taken after a sector's last pair, because no pair is
offered, or the next pair's a priori LLRs are missing, or the table rebuild
has not finished, the detector runs internal pad steps to push that sector
through, and its last output pair leaves within
the same latency. Pad steps produce no output. The pad run ends at most 40
cycles after the sector's last output pair has been transferred, and the next
sector's first pair then starts a new 32-step epoch of the traceback memory.

A cutting first pair that waits for the table rebuild or for its a priori
pair starts pad steps in the same way, so the cut sector's last output pair
also leaves within 140 cycles of its sample pair. These pad steps have no end
of their own: they stop when the cutting pair is taken, which need not be at
an epoch boundary. ``STATUS[4]`` shows only the pad run after a last pair.

Resets
------

Both resets are asserted asynchronously at the pin and released through a
two-flop synchronizer in their own domain. Hold ``rst_det_n`` low for at
least 8 running ``clk_det`` cycles and ``rst_cfg_n`` for at least 4 running
``clk_cfg`` cycles.

=====================================  ==================================================================
Event                                  Outcome
=====================================  ==================================================================
``rst_det_n`` low                      ``smp_ready``, ``apr_ready`` and ``ext_valid`` fall within 3
                                       ``clk_det`` cycles. Every register of the detector, the tables and
                                       the counters return to their reset values. Pairs in flight are
                                       dropped. The register port stays up, and its ``clk_det`` side
                                       keeps any acknowledge and read data that it holds.
First ``clk_det`` cycle after release  ``smp_ready`` and ``apr_ready`` stay low until the synchronizer has
                                       released (at most 3 cycles). The first pair taken is handled as
                                       the first pair of a sector, whether or not ``smp_first`` is set,
                                       and starts epoch 0 of the traceback memory.
``rst_cfg_n`` low                      ``cfg_ack`` falls and ``cfg_rdata`` clears within 3 ``clk_cfg``
                                       cycles. The ``clk_det`` side of the register port drops its
                                       acknowledge. The detector's data path and registers are not
                                       affected.
Register request and ``rst_det_n``     An access that the ``clk_det`` side performed before the reset
                                       completes as usual: ``cfg_ack`` rises with the data read then, and
                                       a write took effect before the reset cleared the registers. An
                                       access not yet performed waits and is performed in the first
                                       ``clk_det`` cycle after the reset, on the reset values. Either
                                       way it is performed exactly once, and ``cfg_ack`` rises once.
Register request cut by ``rst_cfg_n``  The request is abandoned. A write took effect if the request level
                                       had reached the ``clk_det`` side before the reset, which depends on
                                       the phase of the two clocks. Read the register back to find out.
                                       ``cfg_ack`` can still rise at the first two ``clk_cfg`` edges after
                                       ``rst_cfg_n`` falls, for a write already performed, because the
                                       port's reset passes a two-flop synchronizer. No later acknowledge
                                       is given.
=====================================  ==================================================================

No port accepts a transfer while the logic behind it is in reset: the stream
readies are low during a ``clk_det`` reset, ``cfg_ack`` never rises while the
register port is in reset, and no access is performed while the detector is
in reset. ``cfg_ack`` that is already high when ``rst_det_n`` falls stays
high until ``cfg_req`` falls.

Register port
-------------

The master drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` no later than it
raises ``cfg_req``, and holds all four until ``cfg_ack`` is high. The block
raises ``cfg_ack`` once the access is done, with the read data on
``cfg_rdata``. The master then lowers ``cfg_req``, and the block lowers
``cfg_ack``. The master may start the next request once ``cfg_ack`` is low.
``clk_cfg`` may stop while no access is in progress, with ``cfg_req`` and
``cfg_ack`` low.

``cfg_ack`` rises about 4 ``clk_cfg`` cycles after ``cfg_req``, with two
synchronizers on the way, and a whole four-phase access takes about 9. The request is performed in one
``clk_det`` cycle. A read returns the register's value in that cycle, so a
counter read during traffic gives a value between those at the request and at
the acknowledge. ``cfg_rdata`` holds the last read data until the next request
is taken, and is 0 after a write.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes.
Addresses not listed read 0 and ignore writes.

=======  ================  ======  =======  =========================================================
Address  Name              Access  Reset    Fields
=======  ================  ======  =======  =========================================================
0x00     ``ID``            RO      0x5356   block identifier
0x01     ``CTRL``          RW      0x0000   [0] ``apr_en``: use the a priori input; [1] ``llr_scale``:
                                            scale output LLRs by 3/4 (ECO revision, reserved in the
                                            base); [15:2] reserved
0x02     ``CW_LEN``        RW      0x0080   [7:0] codeword length in bits; bit 0 reads 0
0x03     ``METRIC_SHIFT``  RW      0x0002   [2:0] metric scale: the shift s is this value plus 4
0x04     ``TAP0``          RW      0x0010   [5:0] target tap t0, two's complement
0x05     ``TAP1``          RW      0x0010   [5:0] target tap t1
0x06     ``TAP2``          RW      0x0030   [5:0] target tap t2 (-16)
0x07     ``TAP3``          RW      0x0030   [5:0] target tap t3 (-16)
0x08     ``PRED1``         RW      0x0000   [5:0] predictor tap p1 in units of 1/32
0x09     ``PRED2``         RW      0x0000   [5:0] predictor tap p2 in units of 1/32
0x0A     ``STATUS``        RO      0x0000   [0] table rebuild pending or running; [1] a rebuilt copy
                                            waits for the next sector; [2] active table copy;
                                            [3] inside a sector; [4] pad run after a last pair
0x0B     ``CLEAR``         WO      .        write 1 to clear: [0] codeword count, [1] sector count,
                                            [2] error energy; reads 0
0x0C     ``CW_COUNT_LO``   RO      0        codewords ended, [15:0]; reading it captures [31:16]
0x0D     ``CW_COUNT_HI``   RO      0        [31:16] as captured by the last read of 0x0C
0x0E     ``SEC_COUNT_LO``  RO      0        sectors ended by ``smp_last``, [15:0]; reading it captures
                                            [31:16]
0x0F     ``SEC_COUNT_HI``  RO      0        [31:16] as captured by the last read of 0x0E
0x10     ``ERR_LO``        RO      0        error energy of the last sector ended by ``smp_last``,
                                            [15:0]; reading it captures [31:16]
0x11     ``ERR_HI``        RO      0        [31:16] as captured by the last read of 0x10
0x12     ``TABLE_COMMIT``  WO      .        write 1 to [0] to commit the staged table registers;
                                            reads 0
=======  ================  ======  =======  =========================================================

``CW_LEN`` is taken as written, with bit 0 cleared and the value limited to
40 to 128. The codeword and sector counters count steps taken into the
detector: a codeword ends at every ``CW_LEN`` bits of a sector and at a pair
with ``smp_last``, and a sector ends at a pair with ``smp_last``. A sector cut
short by ``smp_first`` counts only the codeword ends that its length reached.
Both counters wrap at 2^32. The error energy is described in the
specification. A clear and a count in the same cycle leave the counter at 0. A clear does
not change a HI half already captured by a LO read.

When configuration takes effect
-------------------------------

``CTRL`` and ``CW_LEN`` are read back at once as written, and take effect at
the first pair of the next sector. The sector that is running when the write
arrives finishes with the old values, and so do its outputs.

Both registers are copied when the sector's first pair leaves the input
buffer into the pipeline, which can be later than its transfer at the port.
A first pair held in the buffer by back-pressure from ``ext_ready``, by a
table rebuild or by missing a priori LLRs takes the values in force when it
leaves.

The table registers (``METRIC_SHIFT``, ``TAP0`` to ``TAP3``, ``PRED1``,
``PRED2``) are staged. A write is read back at once but does not reach the
detector until 1 is written to ``TABLE_COMMIT[0]``. The commit takes all seven
staged values together, so you can change the target and the predictor over
several writes while sectors run, and every sector is detected with either
the old or the new set, never a mix. Writes after a commit are staged for the
next commit.

The branch-metric table has two copies. A commit starts a rebuild of the copy
that is not in use, which takes at most 64 ``clk_det`` cycles once that copy
is free. A copy is free once a step of the other copy has left the output
stage. Pad steps carry the copy that is active while they run, so after a
pad run the previous sector's copy becomes free only when the first output
of a sector on the other copy leaves, about 140 cycles after that sector
starts. At the next sector's first pair the rebuilt copy
becomes active. If the rebuild has not finished by then, that pair waits in
the input buffer (``smp_ready`` falls once the buffer is full) until it has.
A commit during a rebuild restarts the rebuild with the newly committed
values.

=====================================  ==================================================================
Requests that meet                     Outcome
=====================================  ==================================================================
Register read during traffic           Returns the value in the cycle of the access (see above).
Configuration write in mid-sector      Takes effect at the next sector's first pair.
``CTRL`` write performed in the        The sector gets the old value, and the new one applies from the
``clk_det`` cycle in which a sector's  next sector. The first step samples the register before the write
first pair leaves the input buffer     lands.
Table write without a commit           Staged only. Sectors keep the last committed set.
Table write between a commit and the   Staged only. The rebuild uses the values committed.
start of its rebuild
Commit during a rebuild                The rebuild restarts, and the next sector waits for it if needed.
Commit performed in the ``clk_det``    A commit performed in cycle T reaches the table in cycle T+2. A
cycle in which a sector's first pair   first pair that leaves the input buffer in cycle T or T+1 starts
leaves the input buffer, or in one of  with the set that applied before (or with a copy of an earlier
the two cycles before                  commit that was waiting), and the new set applies from the next
                                       sector. A first pair that would leave in cycle T+2 or later waits
                                       for the rebuild and starts with the new set.
Commit with the free copy still in     The rebuild waits until the older sector's outputs have left.
use by a sector's outputs
Two commits before a sector starts     The last values committed apply.
Two writes before a sector starts      The last values written apply (for table registers, once
                                       committed).
Write to ``CLEAR`` and a count         The counter reads 0 afterwards.
in one cycle
Back-to-back sectors                   The next sector's first pair follows the last pair with no gap.
Sector end with idle input             Pad steps run until the sector's outputs have left (see Latency).
Next sector's samples wait for their   Pad steps run as with idle input, so the decoder receives the
a priori LLRs after a sector end       whole previous sector before it must supply those LLRs.
A sector starts during pad steps       The pad steps stop, and the sector starts at once. Its outputs
                                       are then those of the model with the same number of pad steps.
                                       With ``ext_ready`` high that number equals the idle cycles at the
                                       sample input between the last pair and the first pair, counted
                                       from or to the transfer of that pair's a priori pair where the
                                       last or the first pair waited for it. With ``ext_ready`` low
                                       during the gap, with pairs left in the input buffer by earlier
                                       back-pressure, before a first pair that waits for a table rebuild,
                                       or at a cut that waits, the number follows the pipeline's timing
                                       and is not specified.
``smp_first`` inside a sector          The running sector is cut short and the new one starts at once
                                       (see Streams). A commit, ``CTRL`` or ``CW_LEN`` write waiting for
                                       a sector start takes effect at the cutting sector's first pair.
Cutting first pair that waits for the  Pad steps run until the pair is taken, so the cut sector's
table rebuild or for its a priori      outputs leave and a rebuild that waits for their copy can start.
pair                                   The first pad step ends the cut sector as a last step does.
A priori pairs held for a cut sector   Dropped in the cycle before the cutting pair can be taken, at most
                                       two. The decoder sends none beyond the cut sector's transferred
                                       sample pairs after the cutting pair's transfer, and supplies the
                                       cutting sector's pairs only after the cut sector's last output
                                       pair (see Streams).
A priori pairs held when a sector      Discarded, the pair transferred in the cycle of its first pair
starts without the a priori input      included. A later sector with the a priori input takes its own.
A started sector stalls while the      The first cycle of the first such stall takes no step, as a stall
sector before is still leaving         after the sector before has left does, which delays the sector
                                       before's pairs by that cycle. From its second cycle, and from the
                                       first cycle of every later stall until no sector before the
                                       running one is still leaving, hold steps run, one a cycle while
                                       the output FIFO has room, in laps of 128. Laps follow each other until the sector
                                       before has reached the output FIFO, so its last output pair leaves
                                       within 140 cycles of its sample pair, and a lap once begun runs to
                                       its end. A stall that lasts until the decoder has that pair, such
                                       as a missing a priori pair after a sector end or after a cut whose
                                       kept pairs run out, therefore ends. The running sector's decisions
                                       and LLRs are those without the stall, at every stall length and
                                       position, after a sector end and after a cut. The first stall, if
                                       it lasts one cycle, holds the outputs for that cycle alone; any
                                       other holds them for its own length or for the laps (and the held
                                       cycle), whichever is longer, and its pairs taken during the laps
                                       wait.
=====================================  ==================================================================

Scan
----

In functional mode ``scan_en`` is 0. With ``scan_en`` at 1 and both clocks
running at 100 MHz, each chain shifts one bit a cycle from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are on ``clk_det`` and chain 7 on
``clk_cfg``. The scan cells of the library have an inverting output, so a chain
inverts the data once for each such cell. The chain map in the run record
gives the length and polarity of each chain.

Revisions
---------

The block is built in three revisions on one outline. The base is the design
as frozen at RTL freeze. The fixed base adds the error-energy fix below, and
the ECO revision adds the two late changes as well as that fix. Both are made
as ECOs on the base's routed database, so they keep its pins, outline, macros
and clock tree. Use the fixed base or the ECO revision. The base is kept only
as the database that both start from. The 1.0 GHz grade and the compact
derivative have the fixed base's ports, registers and function on layouts of
their own; the integration notes give their clocks, outlines and pins.

Error-energy fix
~~~~~~~~~~~~~~~~

In the base, the error monitor's sum restarts only after a pair with
``smp_last``. A sector cut short by ``smp_first`` has no such pair, so its sum
runs on into the sector that cut it, and ``ERR_LO``/``ERR_HI`` after that
sector include the cut sector's bits. The fixed base and the ECO revision
restart the sum at every sector's first step, so ``ERR_LO``/``ERR_HI`` give
the energy of the last sector ended by ``smp_last`` over its own bits. Nothing
else changes at the ports. The scan chains hold three more flops, each joined
to an existing chain just ahead of the error monitor's flag of its stage.

Cut fix
~~~~~~~

In the base and in releases up to 1.3, no step is taken while a cutting
first pair waits, and a priori pairs held for a cut sector stay in the
buffer. A cutting pair that waits for a rebuild whose copy the cut sector's
outputs still hold, or for a priori pairs that the decoder sends only after
those outputs, then hangs the detector until ``rst_det_n``, and held a
priori pairs are taken by the cutting sector or by the next sector that uses
the a priori input, which shifts its LLRs. From release 1.4 the fixed base,
the ECO revision, the 1.0 GHz grade and the compact derivative run pad steps
while a cutting pair waits and drop the held pairs, as described under
Streams and Latency. Nothing else changes at the ports. The scan chains hold
one more flop, joined to an existing chain just ahead of the input stage's
sector flag.

ECO revision
------------

The ECO revision has the same ports, streams, latency and resets as the fixed
base. It differs in one register bit, in some output and register values and
in its scan chains:

============  ==============================  ===============================================
Item          Fixed base                      ECO revision
============  ==============================  ===============================================
Ports         as listed above                 no change
Registers     ``CTRL[1]`` reserved, reads 0   ``CTRL[1]`` ``llr_scale``, RW, reset 0, copied
              and ignores writes              with ``CTRL[0]`` when a sector's first pair
                                              leaves the input buffer
Decisions     run limit of three transitions  run limit of two transitions for runs ending
              everywhere                      in the two bits before or after each codeword
                                              boundary inside a sector, or in the last two
                                              bits of a sector that ends with ``smp_last``,
                                              so decisions there can differ. Runs that reach
                                              back across a sector's start are not limited
                                              to two, because a sector's first step has no
                                              run mask.
LLRs          base rule                       scaled by 3/4 before the clamp in sectors with
                                              ``llr_scale`` set, and changed near codeword
                                              boundaries
Error energy  ``ERR_LO``, ``ERR_HI`` as       can differ for the same stimulus, because
              specified                       decisions near codeword boundaries differ
Scan          chains as mapped by the fixed   53 more flops, each joined to an existing chain
              base's scan-shift check         just ahead of the register it copies, so the
                                              chains are 53 flops longer in total. The ECO
                                              revision's own scan-shift check prints its
                                              chain map.
============  ==============================  ===============================================

The specification defines both changes. The drive maker has not yet
qualified the revised code, and the decoder's owners have not yet approved
the scaling.

``CTRL[1]`` ``llr_scale``
~~~~~~~~~~~~~~~~~~~~~~~~~

Set ``llr_scale`` to have the extrinsic LLRs scaled by 3/4, rounded to
nearest with ties away from zero, before they are limited to -31..+31. The
decisions and the reliability codes do not change. The bit is reset to 0 with
``CTRL[0]`` by the detector reset, and ``CTRL`` reads back at once as written,
as {14'b0, ``llr_scale``, ``apr_en``}. Like ``apr_en``, ``llr_scale`` takes
effect at the first pair of the next sector: every output pair of a sector
uses the value in effect when that sector's first pair left the input buffer,
including the pairs still in flight when the next sector starts with another
value. In the base, a write of 1 to ``CTRL[1]`` is ignored and the bit reads 0.

=====================================  ==================================================================
Requests that meet                     Outcome for ``llr_scale``
=====================================  ==================================================================
Write in mid-sector                    The running sector and its outputs keep the old value. The next
                                       sector's first pair takes the new one.
Two writes before a sector starts      The last value written applies.
Back-to-back sectors with different    Each output pair carries the value of its own sector, so the
values                                 change falls exactly at the first output pair of the new sector.
Sector end with idle input, or the     Pad steps change nothing. The value applies from the next first
next sector waits for a priori LLRs    pair taken.
Register request and ``rst_det_n``     As for ``CTRL[0]``: a write performed before the reset is cleared
                                       by it, and a write still waiting is performed in the first
                                       ``clk_det`` cycle after the reset and applies from the next first
                                       pair taken after it.
Register request cut by ``rst_cfg_n``  The write may or may not have taken effect. Read ``CTRL`` back.
=====================================  ==================================================================
