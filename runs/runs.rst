Runs
====

One line for each run of the layout flow. WNS, TNS and hold are at the slow
corner (SS) in functional mode unless the record says otherwise; with ideal
clocks before the tree. Area is the standard-cell area without taps and
macros. Figures rest on the macros' typical-only views, so paths through the
macros are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial-place-1``
     - 23cdfaf
     - global and detailed placement
     - +42.7
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 45,286
     - 6,597.6
   * - ``route-w32`` first whole run
     - 6e94051 (RTL)
     - GDS and whole sign-off (FAIL: structure, crossings, 2 DRC markers)
     - +44.3
     - 0
     - +8.1 (FF)
     - 1 edge at global route, 0 after detailed route
     - 2
     - 46,347
     - 6,689
   * - ``route-w32`` second whole run
     - 5da161f
     - GDS and whole sign-off (all checks but record)
     - +45.1
     - 0
     - +9.0 (FF)
     - 1 edge at global route, 0 after detailed route
     - 0
     - 46,347
     - 6,689
   * - ``place-w44`` (window size)
     - b563064 with a window of 44
     - placement
     - +50.1
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 46,802
     - not read
   * - ``final-w46``
     - b34fc08
     - GDS and whole sign-off (FAIL: VDD drop 2.51%)
     - +46.4
     - 0
     - +9.4 (FF)
     - 2 edges at global route, 0 after detailed route
     - 0
     - 47,968
     - 6,918
   * - ``ir-w46``
     - 8ab4f1d
     - power and drop only, present die's feed points (FAIL: VDD 2.51%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 47,968
     - 6,918
   * - ``final-w46b``
     - fad2abb
     - GDS and whole sign-off (layout and timing pass; pending row and record to renew)
     - +35.5
     - 0
     - +12.4 (FF)
     - 0 in the last full table; incremental reroute not reported
     - 0
     - 48,086
     - 6,942
   * - ``final-w32``
     - c0a8277
     - GDS and whole sign-off (SIGNOFF PASS)
     - +14.9
     - 0
     - +9.2 (FF)
     - 0 on every layer after the final global route
     - 0
     - 48,379
     - 7,041
   * - ``clean-base``
     - a9c7251
     - fresh clone to GDS, whole sign-off and own checks (SIGNOFF PASS)
     - +14.9
     - 0
     - +9.2 (FF)
     - 0 on every layer after the final global route
     - 0
     - 48,379
     - 7,041
   * - ``base-margins``
     - 0b556c6
     - timing ECO repaired to hand-off margins, GDS and whole sign-off (record renewed)
     - +39.5
     - 0
     - +9.8 (FF)
     - 0 on every layer after the final global route
     - 0
     - 48,396
     - 7,042
   * - ``eco-trial-1``
     - e706fb8
     - functional ECO to a routed database, scaling ahead of the FIFO (failed setup)
     - -743.4 (flow)
     - -14350.1 (flow)
     - +10.3 (FF, flow)
     - incremental only
     - 0
     - 319 added
     - not measured
   * - ``eco-trial-2``
     - e706fb8
     - functional ECO, scaling at the FIFO's read port
     - +6.1 (flow)
     - 0
     - +10.2 (FF, flow)
     - incremental only
     - 0
     - 317 added
     - not measured
   * - ``eco-dev-1``
     - f091179
     - ECO revision to GDS and whole sign-off (failed parasitics, frozen, crossings, equiv)
     - not judged
     - not judged
     - not judged
     - incremental only
     - 0
     - 338 added
     - not measured
   * - ``eco-dev-2``
     - 9effdf0
     - ECO revision to GDS and whole sign-off (layout and logic pass; no vectors)
     - +10.2
     - 0
     - +8.8 (FF)
     - incremental only
     - 0
     - 48,665
     - not measured
   * - ``eco-dev-3``
     - 1dc3c96
     - ECO revision on the repaired base, whole sign-off and own checks (SIGNOFF PASS)
     - +38.7
     - 0
     - +9.7 (FF)
     - incremental only
     - 0
     - 48,682
     - 7,083
   * - ``release-1.0``
     - a640653
     - both revisions from a clean checkout, sign-off with release bars, own checks, views (SIGNOFF PASS on both)
     - +39.5 base, +38.7 ECO
     - 0
     - +9.8 base, +9.7 ECO (FF)
     - 0 on every layer (base); incremental only (ECO)
     - 0
     - 48,396 base, 48,682 ECO
     - 7,042 base, 7,083 ECO
   * - ``fix-dev-1``
     - 36ed282
     - error-energy fix to GDS and whole sign-off (failed record, no row yet), own checks (failed scan shift)
     - +39.5
     - 0
     - +9.8 (FF)
     - incremental only
     - 0
     - 48,406
     - 7,044
   * - ``fix-dev-2``
     - a019e75
     - fixed base and ECO revision with the fix, whole sign-off with ``--record`` (SIGNOFF PASS on both), own checks of the fixed base
     - +39.5 fix, +38.9 ECO
     - 0
     - +9.8 fix, +9.7 ECO (FF)
     - incremental only
     - 0
     - 48,406 fix, 48,692 ECO
     - 7,044 fix, 7,085 ECO
   * - ``release-1.1``
     - fe359fd
     - base, fixed base and ECO revision from a clean checkout, sign-off with release bars on the two released revisions, own checks, sector-start testbench, views (SIGNOFF PASS on both released revisions, OPEN on the base as frozen)
     - +39.5 base and fix, +38.9 ECO
     - 0
     - +9.8 base and fix, +9.7 ECO (FF)
     - 0 on every layer (base); incremental only (fix, ECO)
     - 0
     - 48,396 base, 48,406 fix, 48,692 ECO
     - 7,042 base, 7,044 fix, 7,085 ECO
   * - ``fast-groups``
     - 9ed79b9 (layout of fe359fd)
     - timing session on the released layout
     - -71.5 (clk_det at 1000 ps)
     - -17,104.8
     - not timed
     - not read (released layout)
     - not run
     - 48,406
     - not measured
   * - ``fast-dev-1``
     - d425c35 (layout; the sign-off row was recorded on it later)
     - 1.0 GHz grade from RTL to GDS, whole sign-off (SIGNOFF PASS with ``--record``), own checks, threshold report, margins
     - +37.0 (clk_det at 1000 ps)
     - 0
     - +11.4 (FF)
     - 0 on every layer
     - 0
     - 48,755
     - 7,107
   * - ``rebuild-1.1``
     - d425c35 and 9cd1084
     - base, fixed base and ECO revision rebuilt and compared with release 1.1 (ECO revision differed, then equal with the released edits)
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``release-1.2``
     - e6b3be2
     - base, fixed base, ECO revision and 1.0 GHz grade from a clean checkout, sign-off with release bars on the three released configurations, own checks, sector-start testbench at both periods, comparison with release 1.1, views (SIGNOFF PASS on all three released configurations, OPEN on the base as frozen)
     - +39.5 base and fix, +38.9 ECO, +37.0 grade at 1000 ps
     - 0
     - +9.8 base and fix, +9.7 ECO, +11.4 grade (FF)
     - 0 on every layer (base, grade); incremental only (fix, ECO)
     - 0
     - 48,396 base, 48,406 fix, 48,692 ECO, 48,755 grade
     - 7,042 base, 7,044 fix, 7,085 ECO, 7,107 grade
   * - ``compact-baseline``
     - 3cdfd0d
     - compact outline with the base's floorplan (centred macros, density 0.55), through global route; hold gate missed
     - +1.8 (global route)
     - 0
     - -7.1 (FF, global route)
     - 0 on every layer (4.0% of the die above capacity)
     - not routed
     - 49,209 at global route
     - not routed
   * - ``compact-dev-1``
     - working tree before e5011a6 (pins placed freely)
     - compact, designed floorplan, to GDS, whole sign-off (failed only ``record``)
     - +41.9
     - 0
     - +9.4 (FF)
     - 0 on every layer
     - 0
     - 48,366
     - 7,049
   * - ``compact-dev-2``
     - 3cdfd0d
     - compact with the fixed base's pin order, to GDS, whole sign-off (SIGNOFF PASS with ``--record``), own checks, margins, views; padding trial at global route
     - +48.1
     - 0
     - +2.2 (FF)
     - 0 on every layer
     - 0
     - 48,149
     - 7,017
   * - ``release-1.3``
     - 391439d
     - base, fixed base, ECO revision, grade and compact from a clean checkout, sign-off with release bars on the four released configurations, own checks, sector-start testbench at both periods, comparison with release 1.2, views (SIGNOFF PASS on all four released configurations, OPEN on the base as frozen)
     - +39.5 base and fix, +38.9 ECO, +37.0 grade at 1000 ps, +48.1 compact
     - 0
     - +9.8 base and fix, +9.7 ECO, +11.4 grade, +2.2 compact (FF)
     - 0 on every layer (base, grade, compact); incremental only (fix, ECO)
     - 0
     - 48,396 base, 48,406 fix, 48,692 ECO, 48,755 grade, 48,149 compact
     - 7,042 base, 7,044 fix, 7,085 ECO, 7,107 grade, 7,017 compact
   * - ``cut-tests``
     - 3f9922e
     - the collision cases (V1 to V3) on the RTL and netlists of release 1.3 and on the RTL with the cut fix (RTL benches and sign-off's bench and gate-level checks; no layout)
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - ``cut-eco``
     - f0511f0
     - the cut fix as an ECO on the routed databases of the fixed base, ECO revision, grade and compact, layout flow and sign-off's timing, equivalence, frozen and electrical checks with ``--record``
     - +29.3 fix, +28.5 ECO, +6.1 grade, +35.2 compact (flow)
     - 0
     - +10.3 fix, +10.2 ECO, +8.7 grade, +11.8 compact (FF, flow)
     - incremental only
     - 0
     - 48,438 fix, 48,724 ECO, 48,784 grade, 48,176 compact
     - .
   * - ``release-1.4``
     - 41a9ba2
     - base, fixed base, ECO revision, grade and compact from a clean checkout with the cut fix's ECOs, sign-off with release bars on the four released configurations, own checks, sector-start testbench, limit tests, comparison with release 1.3, views (SIGNOFF PASS on all four released configurations, OPEN on the base as frozen; ``make windows`` failed on the base's listed miss and passed after befce87)
     - +39.4 fix, +39.0 ECO, +23.0 grade at 1000 ps, +48.1 compact
     - 0
     - +9.8 fix, +9.7 ECO, +11.4 grade, +3.6 compact (FF)
     - incremental only (the four ECOs)
     - 0
     - 48,396 base, 48,438 fix, 48,724 ECO, 48,784 grade, 48,176 compact
     - 7,042 base, 7,047 fix, 7,088 ECO, 7,110 grade, 7,020 compact
   * - ``lp-dev-1``
     - b2292dd
     - low-power revision from RTL to GDS with the base's scripts, whole sign-off (FAIL: ``mutants`` could not read the models' time literal, ``record`` had no row)
     - +31.5 (flow), +37.3 (sign-off)
     - 0
     - +5.7 flow, +6.2 sign-off (FF)
     - 10 edges after repair at global route, 0 in the final route
     - 0
     - 48,204
     - 7,040
   * - ``lp-dev-2``
     - 321c42e
     - low-power revision from RTL to GDS with the port reference at FF and the ECO stage's marker pass, whole sign-off with ``--record`` (SIGNOFF PASS, 68.93 mW)
     - +27.8 (flow), +37.6 (sign-off)
     - 0
     - +4.1 flow in-session, +5.0 sign-off (FF)
     - 3 edges after repair at global route, 0 in the final route; 3 markers after detailed route, 0 after the marker pass
     - 0
     - 48,136
     - 7,018
   * - ``release-1.5``
     - 72f8d9f
     - base, fixed base, ECO revision, grade and compact as in release 1.4 and the low-power revision from RTL, from a clean checkout; sign-off with release bars on the five released configurations, own checks, sector-start testbench, limit and window runs, comparison with release 1.4, views (SIGNOFF PASS on all five, OPEN on the base as frozen; 0 of 17 steps failed)
     - +39.4 fix, +39.0 ECO, +23.0 grade at 1000 ps, +48.1 compact, +37.6 low-power
     - 0
     - +9.8 fix, +9.7 ECO, +11.4 grade, +3.6 compact, +5.0 low-power (FF)
     - incremental only (the four ECOs); low-power 3 edges after repair at global route, 0 in the final route
     - 0
     - 48,396 base, 48,438 fix, 48,724 ECO, 48,784 grade, 48,176 compact, 48,136 low-power
     - 7,042 base, 7,047 fix, 7,088 ECO, 7,110 grade, 7,020 compact, 7,018 low-power
   * - ``eco-session-hold``
     - ff31ba9
     - timing reads of the low-power revision's final database in the layout tool, FF (the timing ECO stage's +4.1 ps is the worst hold over every endpoint, a shift path; ``cfg_req`` reads +14.15 ps in every session)
     - .
     - .
     - +4.09 shift path, +14.15 ``cfg_req`` (FF)
     - .
     - .
     - 48,136
     - 7,018
   * - ``spare-dev-1``
     - 6e51545
     - spare revision from RTL with 54 spare groups, to GDS; sign-off with release bars (29 passed, ``record`` without a row), then SIGNOFF PASS with ``--record``; own checks, spare report, views
     - +35.4
     - 0
     - +10.9 (FF); -14.1 at FF on global routes, the ACS gate's clock wire
     - 0 in the final global route
     - 0
     - 49,100
     - 7,120
   * - ``metal-trial-1``
     - f22950b
     - metal-only trial on a copy of the spare revision's database: hold buffer, NOR2 and register moved onto spares, 11 nets rerouted on M2 to M4; sign-off 29 passed, ``rtl`` failed by pairing registers by name (tool row), ``record`` without a row
     - +35.4
     - 0
     - +10.9 (FF)
     - incremental only
     - 0
     - 49,100
     - 7,120
   * - ``release-1.6``
     - f03e013
     - the five configurations of release 1.5 and the spare revision from a clean checkout, with the metal-only trial; sign-off with release bars on the six released configurations (SIGNOFF PASS on all six, OPEN on the base as frozen), own checks, spare report and splice faults, sector-start, limit and window runs, comparison with release 1.5, views; the trial's sign-off killed by lack of memory in the run and signed off alone after it (OPEN on its tool row); 1 of 24 steps failed
     - +39.4 fix, +39.0 ECO, +23.0 grade at 1000 ps, +48.1 compact, +37.6 low-power, +35.4 spare
     - 0
     - +9.8 fix, +9.7 ECO, +11.4 grade, +3.6 compact, +5.0 low-power, +10.9 spare (FF)
     - as in release 1.5; spare 0 in the final route
     - 0
     - 48,438 fix, 48,724 ECO, 48,784 grade, 48,176 compact, 48,136 low-power, 49,100 spare
     - 7,047 fix, 7,088 ECO, 7,110 grade, 7,020 compact, 7,018 low-power, 7,120 spare
   * - ``stream-tests``
     - 384d0a0
     - the stall, a priori and reference cases (P1 to P4) on the RTL of release 1.6 without the repair (fixed base, ECO and low-power stacks) and on the fixed base's netlists of release 1.6 rebuilt at f03e013 (sign-off's gate-level check); all fail, and pass with the repair on the RTL of all six configurations (no layout)
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - ``stream-dev``
     - 384d0a0
     - the repaired RTL of release 1.7 laid out in all six configurations from copies of the patched sources; the first form over the grade's and the compact's ceilings, then every configuration to GDS
     - see the record
     - .
     - .
     - .
     - .
     - .
     - .
   * - ``release-1.7-record``
     - 5100378
     - the six configurations from a clean checkout; sign-off with ``--record`` renewed ``runs/signoff.csv`` (six SIGNOFF PASS); the sector-start testbench of that commit failed; views and their checks passed
     - +46.0 fix, +61.9 ECO, +32.7 grade at 1000 ps, +40.4 compact, +42.7 low-power, +45.9 spare
     - 0
     - +11.1 fix, +8.3 ECO, +3.6 grade, +9.4 compact, +11.3 low-power, +13.6 spare (FF)
     - 0
     - 0
     - 48,330 fix, 49,828 ECO, 49,402 grade, 47,660 compact, 48,397 low-power, 49,218 spare
     - .
   * - ``release-1.7``
     - 22419d2
     - the six configurations from a clean checkout with the release bars: six SIGNOFF PASS, 0 of 19 steps failed, the same databases as the record run; not handed off (the hold steps changed the stalled sector's outputs)
     - as ``release-1.7-record``
     - 0
     - as ``release-1.7-record``
     - 0
     - 0
     - as ``release-1.7-record``
     - .
   * - ``hold-dev``
     - 9c25241
     - hold laps: side-by-side stall cases and bench runs on three forms of the RTL (45dd520, 9368079, 7de8e27); the ECO revision synthesized for area; the six configurations laid out from a clean clone of 9c25241 to GDS (flow figures)
     - +38.0 fix, +33.0 ECO, +30.3 grade at 1000 ps, +30.8 compact, +25.8 low-power, +34.4 spare
     - 0
     - +11.2 fix, +6.9 ECO, +6.4 grade, +8.4 compact, +11.4 low-power, +4.6 spare (FF)
     - 0
     - 0
     - 49,000 fix, 49,412 ECO, 49,622 grade, 48,335 compact, 49,381 low-power, 49,264 spare
     - .
   * - ``release-1.8-record``
     - 9c25241
     - sign-off with ``--record`` and ``--only bench, size, placement, routing, power, slack, exceptions, constrained`` on the databases of ``hold-dev``: 8 checks passed on each of the six, ``runs/signoff.csv`` renewed (3315745)
     - +45.2 fix, +45.8 ECO, +36.9 grade at 1000 ps, +41.1 compact, +35.9 low-power, +51.1 spare
     - 0
     - +10.4 fix, +6.5 ECO, +6.9 grade, +6.2 compact, +12.0 low-power, +4.6 spare (FF)
     - 0
     - 0
     - as ``hold-dev``
     - 7,149 fix, 7,192 ECO, 7,234 grade, 7,102 compact, 7,189 low-power, 7,211 spare
   * - ``release-1.8``
     - 3846577
     - the six configurations with the hold laps from a clean checkout with the release bars: six SIGNOFF PASS, own checks, spare report and its fault, sector-start, commit-after-pad, limit and window runs, digests against the record; 0 of 19 steps failed; a first run at 3315745 passed the same but its sign-off bench lacked the new stall cases; the same databases as ``release-1.8-record``, views and their checks passed there
     - +45.2 fix, +45.8 ECO, +36.9 grade at 1000 ps, +41.1 compact, +35.9 low-power, +51.1 spare
     - 0
     - +10.4 fix, +6.5 ECO, +6.9 grade, +6.2 compact, +12.0 low-power, +4.6 spare (FF)
     - 0
     - 0
     - 49,000 fix, 49,412 ECO, 49,622 grade, 48,335 compact, 49,381 low-power, 49,264 spare
     - 7,149 fix, 7,192 ECO, 7,234 grade, 7,102 compact, 7,189 low-power, 7,211 spare
   * - ``lap-dev``
     - 7447be7
     - the hold laps' repair (eco/lap.patch at 63fc884): the new cases fail on the RTL of release 1.8 and pass with it, side-by-side stall cases; synthesis at high effort (3fb6e4c) and the compact for area (7447be7); the six configurations laid out from a clean clone of 7447be7 to GDS (flow figures)
     - +25.3 fix, +32.6 ECO, +30.7 grade at 1000 ps, +27.4 compact, +42.2 low-power, +30.5 spare
     - 0
     - +11.0 fix, +11.3 ECO, +7.8 grade, +8.5 compact, +11.9 low-power, +11.2 spare (FF)
     - 0
     - 0
     - 48,501 fix, 48,049 ECO, 47,716 grade, 47,072 compact, 48,968 low-power, 49,831 spare
     - .
   * - ``release-1.9-record``
     - 7447be7
     - sign-off with ``--record`` and ``--only bench, size, placement, routing, power, slack, exceptions, constrained`` on the databases of ``lap-dev``: 8 checks passed on each of the six, ``runs/signoff.csv`` renewed (c2bae67); views and their checks passed on the same databases
     - +33.0 fix, +37.9 ECO, +41.5 grade at 1000 ps, +36.4 compact, +52.4 low-power, +40.9 spare
     - 0
     - +12.0 fix, +11.4 ECO, +2.1 grade, +5.4 compact, +11.8 low-power, +11.3 spare (FF)
     - 0
     - 0
     - as ``lap-dev``
     - 7,145 fix, 7,096 ECO, 7,097 grade, 7,011 compact, 7,165 low-power, 7,255 spare
   * - ``release-1.9``
     - c2bae67
     - the six configurations with the repaired hold laps from a clean checkout with the release bars: six SIGNOFF PASS, own checks, spare report and its fault, sector-start, commit-after-pad, limit and window runs, digests equal to the record's; 0 of 19 steps failed (94 minutes)
     - +33.0 fix, +37.9 ECO, +41.5 grade at 1000 ps, +36.4 compact, +52.4 low-power, +40.9 spare
     - 0
     - +12.0 fix, +11.4 ECO, +2.1 grade, +5.4 compact, +11.8 low-power, +11.3 spare (FF)
     - 0
     - 0
     - 48,501 fix, 48,049 ECO, 47,716 grade, 47,072 compact, 48,968 low-power, 49,831 spare
     - 7,145 fix, 7,096 ECO, 7,097 grade, 7,011 compact, 7,165 low-power, 7,255 spare
