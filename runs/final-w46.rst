final-w46: the routed database at WINDOW_BITS = 46 and its whole sign-off
=========================================================================

With the window at 46 (run ``window-size``) the block was built from its
sources to GDS with the flow of commit 5da161f and the RTL of commit
b34fc08, and the whole ``signoff run signoff/sova_detector.toml -j 8
--record`` was run on it. The die grew to 181.44 x 90.72 um at 46%
utilization. The clock tree reaches 6,503 clk_det sinks through 10 clock
gates from a trunk of four buffers over 138.5 um.

The run passed 28 checks and failed one::

  FAIL  ir   drop/VDD 2.511 % (at most 2), 17.6 mV at u_back.u_delay.g_ram[0].u_ram.u_macro (172.987, 86.736)
             drop/VSS 1.9334 % (at most 2), 13.5 mV at u_back.u_banks.g_bank[2].g_slice[1].u_ram.u_macro
  SIGNOFF FAIL sova_detector (not signed off): 28 passed; failed: ir

The feed points in the configuration were still those of the narrower die at
a window of 32, so the M7 straps at the east edge of the wider die, beside the
delay macros in the north-east corner where the worst drop lies, had none.
The feed points were written again for the present die (one more strap
column of each supply) and ``--only power,ir`` was run on the same database
(run ``ir-w46``). It gave the same figure::

  fail drop/VDD: 2.511 % (at most 2), 17.6 mV at u_back.u_delay.g_ram[0].u_ram.u_macro (172.987, 86.736)

so the missing column was not the cause. The worst point lies at the north
edge, 4.7 um above the last row of VDD feed points (y = 82.08 um, with the
rows every 10.8 um from y = 6.48 um), where the four delay macros draw their
3.6 mW. The VSS rows are offset by half a pitch and reach y = 87.48 um, so
VSS holds at 1.93%. The next fix is a feed row or a denser M7 grid along the
north edge over the delay macros; it was not made in this run.

==========================  =====================================================
Figure                      Value
==========================  =====================================================
setup slack (SS)            +46.4 ps, in the ACS record path
                            (``g_state[3].select_q`` to ``dw_records``)
hold slack                  +33.5 ps at SS, +9.4 ps at FF
clock arrival, clk_det      237 ps mean at SS; skew 17.7 ps; clock-pin slew
                            42.7 ps at TT
port registers              within 8.2 ps of the mean (limit 55.6 ps)
placed cells                47,968, of them 242 clock and 897 hold buffers
power (workload, TT)        82.9 mW, 100% of pins annotated
DRC                         0 markers beyond the stock rules, on 38 of 190 windows
LVS, routing                no open, short or rule violation on 54,399 nets
coverage, mutants           100% lines, 99.7% branches; 28 of 30 and 19 of 20
faults                      the R4 patch fails the reset check
==========================  =====================================================

Global routing ended with two overflowed gcell edges, which detailed routing
cleared with no violation. No overflow at global routing is the flow's own
target, and it stays open.

Grid fix and second whole run (final-w46b)
------------------------------------------

The M7 straps were widened from 0.288 to 0.544 um, the widest the layer
allows, and the SRAM grid's M6 straps were put every 1.35 um instead of
2.7 um, so that each 6 um delay macro has four straps of each supply up to
M7. After that change ten clock pins on one leaf spanning the west macro
column rose to 62.5 ps of slew at TT (limit 60), so the tree's slew target
was set to 55 ps; the worst pin then read 48.1 ps. The flow was run again
from the grid on and the whole sign-off was run on the result (run
``final-w46b``, flow of fad2abb). Every layout and timing check
passed::

  PASS drop/VDD 1.3581 % (at most 2), 9.51 mV at u_back.u_delay.g_ram[0].u_ram.u_macro
  PASS drop/VSS 1.0214 % (at most 2), 7.15 mV at u_back.u_delay.g_ram[1].u_ram.u_macro
  FAIL ir       nothing fails under the pending row sova_detector:ir:drop/VDD: remove the row
  FAIL record   wire_length_um 3.5443e+05, recorded as 3.4094e+05

Both failures are bookkeeping: the pending row was removed, and the routing
figures were recorded again with ``--only routing --record``.

==========================  =================================
Figure                      final-w46b
==========================  =================================
setup slack (SS)            +35.5 ps
hold slack (FF)             +12.4 ps
clock arrival, clk_det      249 ps mean at SS, skew 21.9 ps
clock-pin slew (TT)         48.1 ps
placed cells                48,086 (257 clock, 992 hold buffers)
static drop                 VDD 1.36%, VSS 1.02%
power (workload, TT)        83.0 mW
wire length                 354,429 um
==========================  =================================

The last full congestion table of global routing shows no overflow; the
incremental reroute after repair prints no table, so its end state is not
in the log and the overflow target stays open.
