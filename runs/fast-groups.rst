fast-groups: the released fixed base timed at 1000 ps
=====================================================

The 1.0 GHz grade needs every setup path of the block to fit in 1000 ps
instead of 1111 ps. This run times the released fixed base at the grade's
period, with no new layout, and sorts every failing endpoint into a group by
unit and path family. The groups show where the grade's own build will need
threshold swaps, sizing, placement or RTL work.

The run
-------

``make fast-groups`` runs ``scripts/fast_groups.tcl`` in one OpenROAD timing
session with four threads. The inputs came from the release-1.1 build of
fe359fd: the fixed base's routed final DEF and sign-off's extracted
parasitics at SS. The DEF's digest from the die area on equals the one
recorded for release 1.1 (checked with ``scripts/def_digests.sh``)::

  make fast-groups GROUPS_DEF=/var/cache/rel11/build/fix/flow/final.def \
      GROUPS_SPEF=/var/cache/rel11/build/signoff/sova_detector_fix/parasitics/SS.spef

The session reads the kit's LEFs, the SS Liberty views of the LVT, RVT and
SLVT cells and the typical views of the two SRAMs, then the SPEF, then the
grade's functional constraints (clk_det at 1000 ps) with propagated clocks,
as ``make margins`` does. It took 6 min 53 s. It finds every endpoint with
negative setup slack (``find_timing_paths``, one path per endpoint). Each
endpoint goes into the first family whose start registers and end pins
match its worst path. Every other endpoint goes into a row named by the
units of its start and end registers (up to three levels above the
register). The table goes to ``build/scripts_fast/groups/groups.txt``. The
worst path of each group goes to ``groups.paths`` beside it, in full with
the clock network, slew, load and fanout.

The session agrees with sign-off. With the base's own constraints at
1111 ps in place of the grade's
(``GROUPS_SDC=constraints/sova_detector_func.sdc``), it gives a worst slack
of +39.5 ps. That is the fixed base's sign-off figure of run
``release-1.1``. Because nothing fails at that period, the script stops and
make exits with status 2::

  fast_groups: FAIL no endpoint fails setup at clk_det 1111 ps (worst slack +39.5 ps): nothing to group

A SPEF that does not exist also stopped it before timing, with status 2
(``fast_groups: FAIL no file .../parasitics/XX.spef``). The script also
stops in these cases:

* an endpoint falls in no group;
* the rows do not add up to the failing endpoints;
* their TNS differs from the timer's own total;
* a family's pattern matches no cell or pin;
* a driver with loads has no parasitics.

164 drivers have no parasitics, and none of them has a load: 149 carry
outputs, 8 unused ``cfg_wdata`` bits, 4 SRAM read outputs and 3 gate
outputs.

The groups
----------

The script names twelve families:

* ``error_monitor``: ``capture_bits_q`` to ``error_q`` in ``u_back.u_monitor``;
* ``error_taps``: the monitor's captured taps and samples to ``error_q``;
* ``error_energy``: the monitor's registers to ``energy_q``;
* ``branch_error0`` and ``branch_error1``: ``table_select_q`` to
  ``magnitude_q`` of ``u_error0`` and of ``u_error1``;
* ``branch_shift0`` and ``branch_shift1``: ``copy_q``, which selects the
  whitening shift, to the same ``magnitude_q`` registers;
* ``acs_recursion``: ACS state registers to state registers;
* ``acs_restart``: ``bm_restart_q`` to the state registers;
* ``acs_record``: state registers to ``dw_records_q``;
* ``acs_best``: state registers to the best-state search ``u_best``;
* ``llr_address``: ``ascending_q`` and ``time_q`` of the reorder buffer to
  ``u_back.u_output.fifo_q``.

An endpoint counts once, in the family of its worst path. A ``magnitude_q``
endpoint whose worst path starts at ``copy_q`` is in a ``branch_shift``
row, even when paths from ``table_select_q`` to it fail as well.

715 endpoints fail. The worst slack is -71.5 ps and the TNS is
-17,104.8 ps, all clk_det to clk_det. The worst slack is the 900 MHz
sign-off margin, +39.5 ps, less the 111 ps taken from the period. The rows
add up to all 715 endpoints, and their TNS equals the timer's::

  SS corner, setup, functional mode, clk_det 1000 ps
  ends: failing endpoints; worst and TNS in ps; cells: distinct cells on the worst path of each endpoint,
    launching and capturing registers included, and how many are SLVT and LVT/RVT. The rest is the
    group's worst path: cell and wire delay shares, wire capacitance share of the nets it drives,
    depth in cells between the registers, and its cell delay in RVT and in LVT cells (ps).
  group                                                      ends    worst       TNS  cells  SLVT LVT/RVT  cell%  wire% wireC% depth    RVT    LVT  worst start -> end
  error_monitor                                                 2    -71.5    -125.7     19     2      17    100      0      9    15    836     68  u_back.u_monitor.capture_bits_q[4] -> u_back.u_monitor.error_q[17]
  error_energy                                                 30    -71.1    -643.3     98    20      78     99      1     12    27    153    483  u_back.u_monitor.update_q -> u_back.u_monitor.energy_q[26]
  branch_error0                                                31    -68.0   -1038.6    238    36     202     98      2     35    22     61    713  u_front.u_metrics.table_select_q[2] -> u_front.u_metrics.u_error0.magnitude_q[209]
  acs_recursion                                                37    -66.3   -1299.6    458    79     379     99      1     24    15    552    242  u_front.u_acs.g_state[9].u_state.select_q[2] -> u_front.u_acs.g_state[3].u_state.select_q[0]
  u_front.u_table -> u_front.u_table                           18    -66.0    -514.4     89    10      79    100      0     13    24    293    526  u_front.u_table.count_q[2] -> u_front.u_table.sum_q[11]
  branch_error1                                                77    -65.3   -1653.8    571   108     463     98      2     34    22      0    718  u_front.u_metrics.table_select_q[2] -> u_front.u_metrics.u_error1.magnitude_q[113]
  acs_record                                                   73    -65.1   -2584.4    844   138     706    100      0     19    23    309    581  u_front.u_acs.g_state[15].u_state.sigma_q[0] -> u_front.u_acs.dw_records_q[125]
  u_front.u_acs.u_best -> u_front.u_acs                         8    -60.2    -367.3     97    30      67     99      1     20    24    239    681  u_front.u_acs.u_best.group_q[52] -> u_front.u_acs.dw_records_q[12]
  error_taps                                                    3    -59.7    -123.7     33     1      32    100      0      8    16    814    137  u_back.u_monitor.capture_taps_q[0] -> u_back.u_monitor.error_q[8]
  branch_shift0                                               159    -53.4   -2598.9   1272   125    1147     98      2     24    26    127    488  u_front.u_metrics.copy_q[1] -> u_front.u_metrics.u_error0.magnitude_q[79]
  acs_restart                                                  27    -52.2    -808.2    358    72     286     98      2     37    20    554    151  u_front.u_metrics.bm_restart_q -> u_front.u_acs.g_state[5].u_state.select_q[3]
  acs_best                                                     90    -48.4   -2613.6    312    27     285     99      1     27    23    101    525  u_front.u_acs.g_state[10].u_state.select_q[0] -> u_front.u_acs.u_best.group_q[30]
  u_input -> u_front.u_metrics.u_whitening                      6    -46.2    -200.2     57    23      34    100      0     13    25      0    479  u_input.stp_copy_q -> u_front.u_metrics.u_whitening.whitened1_q[13]
  llr_address                                                  20    -44.0    -664.9    100    16      84     99      1     18    23    115    698  u_back.u_reorder.ascending_q -> u_back.u_output.fifo_q[26]
  branch_shift1                                               122    -39.8   -1785.5   1022   125     897     98      2     29    27     13    567  u_front.u_metrics.copy_q[1] -> u_front.u_metrics.u_error1.magnitude_q[234]
  port -> u_input                                               1    -23.3     -23.3      7     0       7     99      1     20     6    243     55  apr_valid -> u_input.apr_head_q[4]
  u_front.u_table -> u_front.u_metrics.u_error1                 3    -14.2     -21.8     49    12      37     99      1     25    24    141    484  u_front.u_table.shift_q[2] -> u_front.u_metrics.u_error1.magnitude_q[119]
  u_front.u_table -> u_front.u_metrics.u_error0                 4    -13.3     -26.8     54    14      40     99      1     27    23    337    286  u_front.u_table.shift_q[2] -> u_front.u_metrics.u_error0.magnitude_q[216]
  u_front.u_metrics.u_error0 -> u_front.u_metrics.u_square0     4     -3.6     -10.7     20     0      20     98      2     53    12    912      0  u_front.u_metrics.u_error0.magnitude_q[104] -> u_front.u_metrics.u_square0.bit_metric_q[143]
  total                                                       715    -71.5  -17104.8
  design: 715 failing endpoints, worst -71.5 ps, TNS -17104.8 ps (the timer's own: -17104.8 ps)
  design: 48406 placed standard cells: LVT 7138, RVT 38818, SLVT 2450 (5.1%), other 0
  design: SLVT headroom under a 32% cap: 48406 x 0.32 - 2450 = 13039 cells
  design: 5557 distinct cells on the failing paths of all groups, 776 SLVT, 4781 LVT/RVT

The 48,406 standard cells are the count that run ``release-1.1`` gives for
the fixed base; 5.1% of them are SLVT. Between them, the groups' failing
paths hold 4,781 LVT and RVT cells, 37% of the 13,039 cells of
SLVT headroom.

The cell and wire shares split the worst path's delay from the launching
clock pin. A hop across a cell is cell delay, and a hop along a net is wire
delay. No worst path has more than 2% of its delay in wires. A long wire
shows up in its driver's delay instead. The wire capacitance share measures
that: the wire's part of the load on the nets that the path drives. It is 8
to 37%, and 53% on the last row.

What threshold swaps alone give
-------------------------------

After the table, the script swapped each group's LVT and RVT cells on its
failing paths to their SLVT twins in the session. It timed again and
swapped them back. SLVT cells have the same footprints, so no cell moves
and nothing is written. There is no sizing, and the nets keep their
parasitics. Then it swapped every group's cells at once. In a second round
it swapped the LVT and RVT cells on the worst paths of the endpoints that
still failed::

  what-if: each group's LVT/RVT cells on its failing paths swapped to SLVT alone, no sizing, then restored
  group                                                     swapped  no SL   before    after failing
  error_monitor                                                  17      0    -71.5    +38.0     0/2
  error_energy                                                   78      0    -71.1     -7.7    1/30
  branch_error0                                                 202      0    -68.0    +43.2    0/31
  acs_recursion                                                 379      0    -66.3    -29.8   22/37
  u_front.u_table -> u_front.u_table                             79      0    -66.0    +25.8    0/18
  branch_error1                                                 463      0    -65.3    +67.1    0/77
  acs_record                                                    706      0    -65.1    -28.7    6/73
  u_front.u_acs.u_best -> u_front.u_acs                          67      0    -60.2    -36.8     8/8
  error_taps                                                     32      0    -59.7   +128.5     0/3
  branch_shift0                                                1147      0    -53.4    +41.4   0/159
  acs_restart                                                   286      0    -52.2    -22.3   17/27
  acs_best                                                      285      0    -48.4    +44.6    0/90
  u_input -> u_front.u_metrics.u_whitening                       34      0    -46.2    +16.4     0/6
  llr_address                                                    84      0    -44.0    +53.8    0/20
  branch_shift1                                                 897      0    -39.8    +64.2   0/122
  port -> u_input                                                 7      0    -23.3    +93.2     0/1
  u_front.u_table -> u_front.u_metrics.u_error1                  37      0    -14.2    +95.0     0/3
  u_front.u_table -> u_front.u_metrics.u_error0                  40      0    -13.3    +74.8     0/4
  u_front.u_metrics.u_error0 -> u_front.u_metrics.u_square0      20      0     -3.6   +201.6     0/4
  what-if, all groups, round 1: 4781 cells swapped in all, SLVT share 14.9%; 37 endpoints fail (1 new), worst -18.7 ps, TNS -283.7 ps
  what-if, all groups, round 2: 5150 cells swapped in all, SLVT share 15.7%; 0 endpoints fail (0 new), worst +0.3 ps, TNS 0.0 ps

Each group's worst slack moves by 23 to 205 ps with its own swaps. Fourteen
groups close that way. Five do not: ``error_energy``, ``acs_recursion``,
``acs_record``, ``acs_restart`` and the best-state group into the records.
Their endpoints have other paths, not among the failing worst paths, that
come next at -7.7 to -36.8 ps. Swapping all groups at once left 37
endpoints failing, one of them new. The second round swapped 369 more
cells, 5,150 in all, and closed the design at +0.3 ps with an SLVT share of
15.7%. That is well under the 32% SLVT cap (Verification of sova_detector,
section Sign-off scripts), whose headroom is 13,039 cells. But +0.3 ps
leaves no margin.

Means of closure
----------------

The order of preference is:

1. threshold swap to SLVT, with sizing;
2. placement, where wire delay dominates;
3. a pipeline stage in the RTL, only where the worst slack is beyond what
   swaps give.

The SLVT cells a group needs are its LVT and RVT cells on failing paths.
The gains are those of the what-if above.

* ``error_monitor``: swap 17 cells (the RVT carry chain of the residual
  adder). +109.5 ps; closes at +38.0 ps.
* ``error_energy``: swap 78 cells. +63.4 ps leaves one endpoint at
  -7.7 ps, which the second round's swaps close. Size its worst stage for
  margin.
* ``branch_error0``: swap 202 cells, and size the OA331x1 behind
  ``table_select_q``, which drives 12.9 fF at 167 ps slew (the driver that
  run ``base-margins`` found). +111.2 ps; closes at +43.2 ps.
* ``acs_recursion``: swap 379 cells. +36.5 ps leaves 22 of 37 endpoints,
  the worst at -29.8 ps. Swap their next paths (the second round), and size
  the select fan-out buffers (fanout 38 and 12 on the worst path). No
  pipeline stage is needed, since the what-if closes it.
* ``u_front.u_table -> u_front.u_table``: swap 79 cells. +91.8 ps; closes
  at +25.8 ps.
* ``branch_error1``: swap 463 cells, and size the same OA331x1, which is
  also on this group's worst path. +132.4 ps; closes at +67.1 ps.
* ``acs_record``: swap 706 cells. +36.4 ps leaves 6 of 73, the worst at
  -28.7 ps, which the second round closes. Size for margin.
* ``u_front.u_acs.u_best -> u_front.u_acs``: swap 67 cells. +23.4 ps leaves
  all 8, the worst at -36.8 ps, which the second round closes. Size for
  margin.
* ``error_taps``: swap 32 cells. +188.2 ps; closes at +128.5 ps.
* ``branch_shift0``: swap 1,147 cells, the largest group. +94.8 ps; closes
  at +41.4 ps.
* ``acs_restart``: swap 286 cells. +29.9 ps leaves 17 of 27, the worst at
  -22.3 ps, which the second round closes. Size the INVx1 that drives
  11.2 fF at 92 ps slew on its worst path.
* ``acs_best``: swap 285 cells. +93.0 ps; closes at +44.6 ps.
* ``u_input -> u_front.u_metrics.u_whitening``: swap 34 cells. +62.6 ps;
  closes at +16.4 ps.
* ``llr_address``: swap 84 cells. +97.8 ps; closes at +53.8 ps.
* ``branch_shift1``: swap 897 cells. +104.0 ps; closes at +64.2 ps.
* ``port -> u_input``: swap 7 cells. +116.5 ps; closes at +93.2 ps. The
  ``apr_valid`` budget stays at 610 ps in absolute time at the grade's
  period.
* ``u_front.u_table -> u_front.u_metrics.u_error1``: swap 37 cells.
  +109.2 ps; closes at +95.0 ps.
* ``u_front.u_table -> u_front.u_metrics.u_error0``: swap 40 cells.
  +88.1 ps; closes at +74.8 ps.
* ``u_front.u_metrics.u_error0 -> u_front.u_metrics.u_square0``: swap 20
  cells. +205.2 ps; closes at +201.6 ps. Its wire capacitance share is the
  highest, 53%, but at -3.6 ps it does not need placement.

No group needs placement first, because wires carry at most 2% of any worst
path's delay. No group needs a pipeline stage, because the swaps alone
close every group.

What was not checked
--------------------

* Hold was not timed. SLVT swaps speed up short paths as well, so hold at
  FF must be timed after any swap.
* Only setup at SS in functional mode was timed. TT, FF and the grade's
  shift mode were not.
* The what-if swaps were not sized, legalized or extracted again, and their
  leakage and power were not counted. Their +0.3 ps is no margin to sign
  off with.
* The database is the 900 MHz one. The grade's own synthesis and layout at
  1000 ps will differ in structure, buffering and placement. These groups
  show where the grade's paths lie, not its final slack.
* The session reads the kit's sequential views, as ``make margins`` does.
  Sign-off reads its own copies, which drop a ``when`` condition from each
  clock-gate cell. At 1111 ps both give +39.5 ps.
* The SRAMs have typical views only, but no failing path passes through an
  SRAM.
* Sign-off's SS, TT and FF parasitics of this build come from one
  extraction (the three files are identical), so the SS parasitics carry no
  corner of their own.
