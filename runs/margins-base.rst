margins-base: slack and room where the late changes land
========================================================

Two late functional changes will be made as ECOs on the routed database. The
first adds a boundary mask to the candidate-valid terms of the ACS state
slices, fed by the class registers of the branch metrics. The second scales
the extrinsic LLRs between the reorder buffer and delay line and the output
pair registers, with a new bit in ``CTRL`` that the input stage reads. This
run measures the timing margin of the logic they touch, the cell density
around it, and reads the two worst paths of the last whole sign-off.

Every figure here comes from run ``margins-base`` on the database of run
``final-w32``, built from commit c0a8277's flow. The layout is
``build/flow/final.def``, byte for byte the DEF that the ``final-w32``
sign-off exported, and the parasitics are that sign-off's extraction in
``build/signoff_final_w32/parasitics``.

The run
-------

You get the tables with::

  make margins MARGINS_SPEF_DIR=build/signoff_final_w32/parasitics

The target runs ``scripts/path_margins.tcl`` in OpenROAD with four threads,
one session a corner: SS for setup and the density, FF for hold. Each session
reads the DEF, the kit's Liberty views of its corner, the SPEF of the same
corner and the functional constraints, and took about two and a half
minutes. The table goes to ``build/scripts/margins.txt``. The worst path of
every group, stage by stage with the position of each pin and the distance
from its driver, and the full report with slew, load, fanout and input pins,
go to ``build/scripts/margins/SS.paths`` and ``FF.paths``. Give another
database with ``MARGINS_LAYOUT`` and ``MARGINS_SPEF_DIR``.

The sessions agree with sign-off. Their worst slacks over the whole design
are +14.85 ps at SS (printed +14.8, quoted as +14.9 ps elsewhere) and
+9.2 ps at FF, at the same endpoints. Where a group's start is also the
worst start of its endpoint, the slack equals sign-off's to the last digit,
for example +44.711 ps at ``g_state[3].u_state.select_q[0]`` and
+53.299 ps at ``u_regs.apr_en_q``.

A group file, given with ``MARGINS_GROUPS``, in which
``u_back.u_output.fifo_q*/D`` was misspelt ``u_back.u_ouput.fifo_q*/D`` made
both sessions stop before timing, and make exited with status 2::

  margins: SS: FAIL group llr_reorder: u_back.u_ouput.fifo_q*/D matches nothing
  margins: FAIL at 2 corners

A parasitics folder that does not exist failed the same way
(``FAIL no file build/signoff_final_w32/no_parasitics/SS.spef``).

Timing margins
--------------

An open end (every endpoint) leaves out the scan pins SI and SE. The last
column counts the endpoints that the group reaches.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Setup at SS (ps)
     - Worst setup path
     - Hold at FF (ps)
     - Worst hold path
     - Ends
   * - ``acs_recursion``
     - state registers to state registers
     - +44.7
     - ``g_state[9] select_q[2]`` to ``g_state[3] select_q[0]``
     - +85.1
     - ``g_state[2] select_q[0]`` to ``g_state[9] sigma_q[11]``
     - 768
   * - ``acs_valid``
     - state registers to ``valid_q`` and ``select_q``
     - +44.7
     - as above
     - +86.4
     - ``g_state[0] valid_q[0]`` to ``g_state[0] select_q[3]``
     - 128
   * - ``acs_alive``
     - ``valid_q`` to state registers
     - +392.5
     - ``g_state[5] valid_q[1]`` to ``g_state[13] select_q[0]``
     - +86.4
     - as above
     - 128
   * - ``acs_restart``
     - ``bm_restart_q`` to state registers
     - +58.8
     - to ``g_state[5] select_q[3]``
     - +71.6
     - to ``g_state[1] sigma_q[8]``
     - 768
   * - ``acs_mask``
     - ``bm_run_en_q``, ``bm_cw_end_q`` to state registers
     - +234.6
     - ``bm_cw_end_q`` to ``g_state[13] select_q[0]``
     - +127.8
     - ``bm_run_en_q`` to ``g_state[4] valid_q[2]``
     - 84
   * - ``llr_reorder``
     - ``u_reorder.entry_q`` to ``fifo_q``
     - +222.6
     - ``entry_q[2]`` to ``fifo_q[4]``
     - +78.5
     - ``entry_q[285]`` to ``fifo_q[30]``
     - 32
   * - ``llr_address``
     - ``u_reorder.time_q``, ``ascending_q`` to ``fifo_q``
     - +67.1
     - ``ascending_q`` to ``fifo_q[26]``
     - +130.3
     - ``time_q[3]`` to ``fifo_q[30]``
     - 32
   * - ``llr_delay``
     - delay line (macros and registers) to ``fifo_q``
     - +194.5
     - ``macro_fresh_q`` to ``fifo_q[4]``
     - +95.1
     - ``held_q[23]`` to ``fifo_q[9]``
     - 24
   * - ``llr_skid``
     - ``fifo_q`` to ``main_q``, ``spare_q``
     - +774.3
     - ``fifo_q[7]`` to ``main_q[7]``
     - +48.8
     - ``fifo_q[4]`` to ``spare_q[4]``
     - 32
   * - ``ctrl_read``
     - ``apr_en_q`` to every endpoint
     - +242.6
     - to the port ``apr_ready``
     - +53.3
     - to ``apr_en_q`` itself
     - 784
   * - ``ctrl_input``
     - ``apr_en_q`` to the input stage
     - +356.6
     - to ``u_input.lasts_pending_q[2]``
     - +75.2
     - to ``u_input.run_apr_en_q``
     - 126
   * - ``cw_len_read``
     - ``cw_half_q`` to every endpoint
     - +483.9
     - to ``u_input.cw_end_position_q[5]``
     - +54.5
     - to ``cw_half_q[4]`` itself
     - 20
   * - ``ctrl_write``
     - every start to ``apr_en_q``, ``cw_half_q``
     - +459.7
     - ``u_reset_det.stage2_q`` to ``cw_half_q[6]``
     - +53.3
     - ``apr_en_q`` to itself
     - 8

Density
-------

The core is cut into tiles of 37 rows by 185 sites (9.99 x 9.99 um) from its
lower left corner (1.08, 1.08). Density is placed standard-cell area over row
area. Fill and decap cells count as free and tap cells as used. A tile
belongs to a region when it holds the centre of one of the region's cells,
which are its registers by name and the cells on the worst path to each of
its endpoints in the listed groups. The whole die is at 50.5%.

================  ======  =====  ======  ======  ========  ============================  ============================
Region            Cells   Tiles  Mean    Worst   Free um2  Worst tile (um)               Cell extent (um)
================  ======  =====  ======  ======  ========  ============================  ============================
ACS array         3,193   44     52.3%   58.3%   2,095     (21.1, 21.1)-(31.1, 31.1)     (1.9, 1.5)-(87.2, 80.9)
output stage      287     12     46.4%   59.9%   582       (160.9, 71.0)-(170.9, 81.0)   (153.3, 10.4)-(180.7, 79.2)
CTRL and CW_LEN   195     13     47.6%   55.0%   640       (160.9, 31.1)-(170.9, 41.0)   (145.0, 32.3)-(177.9, 68.4)
================  ======  =====  ======  ======  ========  ============================  ============================

The ACS region takes the state registers and the ``acs_recursion`` paths. Its
state registers lie within x 1.2 to 50.5 um, and the branch-select cells that
the placer moved east stretch it to x 87 um. The output region takes the
output-stage registers and the four ``llr_*`` groups. Its extrinsic adders
sit near (174, 54), the reorder read decode near (172, 22) and the delay-line
select near (162, 77), where its worst tile lies against the delay macros.

The worst setup path
--------------------

The worst setup path of ``final-w32`` runs from
``u_front.u_metrics.table_select_q[2]`` at (135.8, 60.6) to
``u_error1.magnitude_q[113]`` at (96.6, 51.2). Its launch clock arrives at
281.5 ps and its data at 1317.9 ps, against 1332.7 ps required (capture at
238.5 ps plus the period, 35.0 ps of reconvergence credit, 35 ps of
uncertainty, 16.7 ps of setup). From the report, with fanout, load in fF,
then slew, delay and arrival in ps::

    36   31.4   74.2   50.0  401.2 ^ rebuffer1150/Y (BUFx5_ASAP7_75t_SL)
    11    8.9   53.1   42.7  450.5 ^ rebuffer3946/Y (BUFx2_ASAP7_75t_SL)
     2   12.9  166.6  100.2  588.2 ^ _059771_/Y (OA331x1_ASAP7_75t_L)
              168.3   10.1  598.2 ^ _059772_/A (INVx1_ASAP7_75t_SL)
     9   10.7  124.3   73.6  671.9 v _059772_/Y (INVx1_ASAP7_75t_SL)

=================================================  ==========  ==========
Part of the data path                              Delay (ps)  Wire (um)
=================================================  ==========  ==========
clock to output of ``table_select_q[2]``           69.6
select fan-out, two buffers (fanout 36 and 11)     99.4        23.8
table entry mux (OA22x2, OA331x1, INVx1)           221.4       27.1
subtract carry chain (ten FAx1, two INVx1)         474.5       9.0
clamp and magnitude (OR3, AO331, inverters)        171.5       2.6
=================================================  ==========  ==========

The carry chain is the largest part, but it is compact and in LVT. What
makes this path the worst is placement and one cell choice. The select
register sits with the target table east of the traceback macros, the error
logic in the channel between the macro columns, so the path covers 51 of
its 62.5 um of wire before the carry chain. The OA331x1 of the entry mux
drives 12.9 fF across the east macro column (a 12.5 um hop), takes 100.2 ps
with a 166.6 ps output slew, and the INVx1 behind it then needs 73.6 ps for
fanout 9. The wires add only 22.6 ps directly, and their load costs most of
the 174 ps of those two stages. The clock skew is small (the launch is
8 ps later than the capture after the reconvergence credit).

The +14.85 ps meets sign-off. It is not a margin to hand over for
production. The three SPEF files of ``final-w32`` are byte-identical (one
extraction, no worst-RC corner), and this path's slowest stage is wire
loaded. The margin rests on an undersized cell that the routed repair left
alone because the path did not fail, and 20 endpoints lie within 50 ps, 13
of them magnitude registers behind ``table_select_q[2]`` and ``[3]``.

Sizing and threshold changes on the same parasitics show how much is there.
These were run in a session loaded as the SS session above, with
``replace_cell`` and ``find_timing_paths`` (no legalization, no reroute), so
they are estimates and change no database. The carry chain's cells are
``_059773_`` to ``_059777_``, ``_059780_``, ``_059784_``, ``_059788_``,
``_059802_`` and ``_059806_``.

=====================================================  =====================  ==============================
Change (cumulative)                                    ``magnitude_q[113]``   Worst from ``table_select_q``
=====================================================  =====================  ==============================
none                                                   +14.8 ps               +14.8 ps
``_059771_`` to OA331x2_ASAP7_75t_L                    +59.3 ps               +35.9 ps (``u_error1``
                                                                              ``magnitude_q[23]``)
``_059772_`` to INVx3_ASAP7_75t_SL                     +100.1 ps              +35.9 ps
the ten FAx1 of the chain to FAx1_ASAP7_75t_SL         +175.5 ps              +35.9 ps
=====================================================  =====================  ==============================

The same treatment is needed on the sibling paths behind ``table_select_q[3]``
before the family gains as a whole. Without RTL changes, you can size the
entry mux and its inverter, move ``_059770_`` and ``_059771_`` next to the
carry chain or buffer the select where it crosses the macro column, and swap
the carry chains to SLVT, whose share is 5.1% against the allowed 32%.

The worst hold path
-------------------

The worst hold path runs from ``u_front.u_acs.dw_records_q[23]`` at
(21.6, 36.9) in the ACS array through one INVx5 to ``wd_in[23]`` of
``g_bank[1].g_slice[0]`` at (79.2, 52.8), a 71.7 um hop. The data path and
the end of the capture clock path::

     2    3.4   29.3   47.2  188.3 ^ u_front.u_acs.dw_records_q[23]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     3   36.4   47.2   12.0  200.7 v _079498_/Y (INVx5_ASAP7_75t_R)
                85.5   31.9  232.6 v u_back.u_banks.g_bank[1].g_slice[0].u_ram.u_macro/wd_in[23] (fakeram_32x46)

                22.3    4.5  174.5 ^ u_back.u_banks.g_bank[1].g_slice[0].u_ram.u_macro/clk (fakeram_32x46)
                        8.0  182.5   clock uncertainty
                       -9.2  173.4   clock reconvergence pessimism
                       50.0  223.4   library hold time

The data arrives at 232.6 ps against 223.4 ps required. Two terms dominate
the requirement. The macro's hold time is 50.0 ps, a single value for every
slew and corner in the typical-only view, the same as its setup time. The
10% derate of the constraints applies to the macro's cell delays and not to
this check, so the FF figure carries no allowance for the view. The macro
clock pin also hangs on the ungated tap tree and arrives 33.4 ps after the
ACS register's gated branch. Of the 91.5 ps of data path, 31.9 ps is wire
delay on a 36.4 fF net, which helps hold here.

The +9.2 ps is not a production margin. It is 18% of a hold time that is a
placeholder, so a characterized view decides its sign. The FF parasitics are
the same extraction as SS, and a best-case RC extraction would shrink the
31.9 ps of wire delay. The thin margin is also not confined to this pin: in
sign-off's FF timing facts, 42 macro data pins across all twelve traceback
macros and one delay macro are under 20 ps. The clock tree stage repairs
hold with 15 ps in hand on estimated wires, and the routed repair acts only
on a failing hold, so routing and extraction took the rest. Without RTL
changes, the margin can be raised by a post-route hold repair with a margin
on the SRAM data pins (delay cells at the pins in the macro channel), or by
clocking the macro pins earlier in the tree, which costs setup on the read
paths and would need its own check. Neither removes the need for an SRAM
view with fast-corner hold times.

For the late changes
--------------------

The candidate-valid terms have room. From the predecessors' ``valid_q`` the
state registers have +392.5 ps, and from ``bm_run_en_q`` and ``bm_cw_end_q``
+234.6 ps, although those two registers are placed at (129.4, 30.5) and
(137.2, 33.2), 80 um or more east of the state registers. The valid terms
enter the survivor select, whose compare inputs arrive with +44.7 ps, so the
mask should act on the valid terms ahead of the select and leave the path
from the compare to the select registers as it is. Hold in the ACS
groups is at least +71.6 ps.

The LLR scaling is tight before the FIFO. The read address of the reorder
buffer reaches ``fifo_q`` with +67.1 ps, after 29 um from the read decode to
the extrinsic adders, and new arithmetic in series with it must fit in that.
The data paths have +194.5 ps (delay line) and +222.6 ps (``entry_q``).
Between ``fifo_q`` and ``main_q``/``spare_q`` there are +774.3 ps. The
``CTRL`` users have +242.6 ps (the worst through the pipeline enable to
``apr_ready``) and +356.6 ps into the input stage. Hold is at least +48.8 ps
in the output and control groups.

The regions are 46 to 52% full on average, at most 60% in any tile, with
2,095 um2 free in the ACS tiles, 582 um2 in the output-stage tiles and
640 um2 around ``CTRL`` and ``CW_LEN``.

Not checked
-----------

* Only setup at SS and hold at FF were timed. Setup at TT and FF and hold at
  SS and TT were not.
* The parasitics are one extraction for all corners, so no figure here
  reflects a worst- or best-RC corner.
* The script reads the kit's sequential Liberty files, while sign-off's
  timing reads its own copies, in which the clock gates' arcs carry no
  condition. The worst slacks and the endpoints compared above agree, and
  the other figures were not compared one by one.
* The script checks only by date that the SPEF is not older than the DEF.
  The agreement with sign-off is the stronger evidence for this run.
* The density uses fixed tiles, so a cluster split by a tile edge reads lower
  than a sliding window would. Region cells come from the worst path to each
  endpoint only, and logic off those paths was not located.
* The sizing changes above were timed, not placed or routed.
