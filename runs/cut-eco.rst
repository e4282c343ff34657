cut-eco: the cut fix as a functional ECO in the four released configurations
=============================================================================

The cut fix (eco/cut.patch) changes only the input stage: a waiting cutting
pair starts pad steps, the first of which restarts the trellis, and the a
priori pairs held for a cut sector are dropped once. flow/eco_plan.py gained
the change ``cut``, which works from register names and simulated signatures
alone, so the same plan serves every netlist:

* a NOR of the head pair's valid, ``smp_first`` and the sector flag finds the
  waiting cutting pair;
* a new flop, ``u_input.cut_dropped_q``, notes the drop for the waiting pair,
  beside ``u_input.in_sector_q`` on its clock leaf and just ahead of it in
  its scan chain;
* the drop hides the head entry of the a priori buffer from every load and
  the tail entry from its own flag, and gates ``apr_valid`` behind its input
  buffer and ``apr_ready`` ahead of its output buffer;
* the restart flag's cone is copied with the valid flag in place of the last
  flag;
* every register that reads the pad run flag, but the flag itself and the
  ``STATUS`` read, reads the flag or a waiting cut instead (581 registers,
  624 in the ECO revision), shared cells being split.

The fixed base and the ECO revision keep their released edits as they are
and take the cut edits after them (``--after``, cell names ``cut_*``), on the
routed base as frozen. The grade and the compact take the same change on
their own routed databases of release 1.3 (eco/cut.mk), which their flows
from RTL still build unchanged.

Three attempts
--------------

The first plan put the port gates beside the input stage, 33 um from the east
edge, and added the drop to the D inputs of both valid flags. The grade then
read -57.4 ps at SS before repair, +5.6 ps after it, on ``apr_valid`` into
the tail flag and on ``apr_ready``, whose budget is 610 ps outside at 1.0 ns.
The port gates were moved beside the ports and fed by a NAND of their own
halfway (-25.8, then -5.1 ps before repair). Hiding the tail entry from all
its loads then put the drop in front of ``apr_ready``'s own logic (-117.8 ps,
not repaired); the tail entry is now hidden from its own flag only, which
needs no gate at the flags' inputs. Sign-off's equivalence check then found
35 input-stage registers of the grade differing from the patched RTL,
because a cell read the pad run flag on two pins and the split copy moved
one of them (fixed in ``move_loads``), and its electrical check found the
port gates meeting the ports with no buffer between (fixed by gating behind
the ports' buffers).

Layout flow figures
-------------------

Final stage of the ECO, SS setup and FF hold, against the same figures of
the released databases (release 1.3):

=============  ===============  ===============  ============  =========  ============
Configuration  Setup SS (ps)    Hold FF (ps)     Cut cells     Removed    Nets rerouted
               released, now    released, now    added
=============  ===============  ===============  ============  =========  ============
fixed base     +29.9, +29.3     +10.3, +10.3     33 (43 all)   1          100
ECO revision   +29.8, +28.5     +10.3, +10.2     33 (381 all)  1          765
1.0 GHz grade  +30.6, +6.1      +8.7, +8.7       30            1          73
compact        +35.2, +35.2     +11.7, +11.8     28            1          70
=============  ===============  ===============  ============  =========  ============

The ECO revision's late changes keep their 348 added cells; with the
error-energy fix's 10 and the cut fix's 33 it adds 381 in all, within the
goal of 400. No base cell moved, because the ECO stage locks every base
cell around detailed placement. The grade's worst path is now ``apr_ready``
from the sector flag: 135 ps of flop, 71 ps of NOR, 44 ps of NAND, 32 ps of
AND and 46 ps of the port buffer, against 1,000 ps less 610 ps outside.
