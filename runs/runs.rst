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
