route-w32: first clock tree, routing and whole sign-off at WINDOW_BITS = 32
===========================================================================

The placed design of ``trial-place-1`` was taken through the clock tree,
global and detailed routing, the ECO stage and the GDS merge, and the whole
``signoff run`` was run on it twice. The RTL was that of commit 6e94051 with
``WINDOW_BITS`` = 32; the flow scripts were those later committed in 5da161f.

The clock tree reaches 6,271 clk_det sinks through 10 clock gates from a
trunk of four buffers over 136 um to the sinks' centre at (95.5, 43.6) um.
The sixteen macro clock pins join the register tree, the delay macros at a
leaf and the traceback macros one or two buffers up. Right after the tree,
hold missed by 58 ps at SS and 40 ps at FF; the repair after the tree closed
it.

The first whole run ended in SIGNOFF FAIL on four checks::

  FAIL structure  8 unread inputs not listed: cfg_wdata[10], cfg_wdata[11], ...
  FAIL crossings  1621 crossings with no [[crossing]] entry: rst_cfg_n to u_reset_cfg.stage1_q, ...
  FAIL drc        2 of 'V0 must exactly be the same width as M1 ...' at (58.62, 88.16), (117.84, 80.33)
  ERROR record    runs/signoff.csv has no row for sova_detector

The upper eight write-data bits are read by no register, since every writable
register is at most eight bits wide, so they were listed under ``[[allow]]``
with that reason. The crossings of the register port (request and
acknowledge synchronizers, the held address, data and read data) and of both
resets were listed with their schemes; ``--only structure,crossings`` then
passed. The layout stages were run again with the macros of each column at
least 72 nm apart for the wide-metal spacing of their M4 obstructions, and
the second whole run found no DRC marker.

=====================  ===========================  ===========================
Figure                 First run                    Second run
=====================  ===========================  ===========================
setup slack (SS)       +44.3 ps                     +45.1 ps
hold slack (FF)        +8.1 ps                      +9.0 ps
clock arrival (SS)     237 ps mean                  237 ps mean
clock skew             25 ps                        25 ps
placed cells           46,347                       46,347
DRC markers            2                            0
static drop            1.78%                        1.78%
power (workload, TT)   82.1 mW, 59.0 of it macros   82.1 mW
verdict                FAIL                         FAIL on record alone
=====================  ===========================  ===========================

Global routing ended with one overflowed gcell edge, which detailed routing
resolved with no violation. The requirement of no overflow at global route is
not yet met (see the run table).
