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
