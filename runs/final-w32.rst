final-w32: the design after review findings R13 to R17, signed off
==================================================================

The second review of the plan gave five findings (R13 to R17 in Design
review). Each was first tested on the design as it stood, and each failed
there: the bench run ``test=repeat`` deadlocked (R13), the model checks and
the cases ``ends``, ``start`` and ``commit`` differed from the old RTL (R14,
R16, R17), and the crossing check failed once ``rst_det_n`` was listed into
its synchronizer alone, because the raw reset reached the second flop of the
detector-ready flag (R15)::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_det_n (asynchronous) to u_bridge.u_ready.stage2_q (clk_cfg).

The fixes (commits ea28a31 to c0a8277) added about 2,400 synthesized cells
at a window of 46: 46,320 cells, which would have placed about 50,400. The
window was therefore set back to its planned 32, which gave 44,259
synthesized and 48,379 placed cells. The first synthesis at 32 put its
latest path through the table select of the new raw table (0 ps to spare by
its estimate). The select was made a registered one-hot and-or, and the
latest path of the synthesis moved to a port.

The incremental global reroute after repair prints no congestion table, so
``flow/route_global.tcl`` now routes every net once more after it. That run
printed 0 overflow on every layer (tightest gcell at 124% of what detailed
routing can fill). Setup at the flow's own final timing fell from +27.5 to
+10.2 ps with the new routes, and sign-off read +14.9 ps.

The whole ``signoff run signoff/sova_detector.toml -j 8 --record`` on the
database built from commit c0a8277 gave::

  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS sova_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and ``make own-checks`` on the same database passed (scan shift through all
eight chains, the four-state reset check, the clock report, SLVT share).

==========================  =================================  =================================
Figure                      final-w46b (before)                final-w32
==========================  =================================  =================================
window                      46                                 32
synthesized cells           43,952                             44,259 (6,782 flops)
placed cells                48,086 (257 clock, 992 hold)       48,379 (248 clock, 990 hold)
die                         181.44 x 90.72 um                  182.52 x 91.26 um
setup slack (SS)            +35.5 ps                           +14.9 ps, ``table_select_q[2]`` to
                                                               ``u_error1.magnitude_q[113]``
hold slack (FF)             +12.4 ps                           +9.2 ps, ``dw_records_q[23]`` into
                                                               a traceback macro
clock, clk_det (SS)         249 ps mean, skew 21.9 ps          269 ps mean, 287 ps latest, skew
                                                               30.0 ps (clock report)
clock-pin slew (TT)         48.1 ps                            39.6 ps
port registers              7.7 ps off the mean                12.4 ps off the mean (limit 55.6)
static drop                 VDD 1.36%, VSS 1.02%               VDD 1.26%, VSS 1.03%
power (workload, TT)        83.0 mW                            82.4 mW
wire length                 354,429 um                         339,686 um
global route overflow       not reported at the end            0 on every layer
coverage                    100% lines, 99.7% branches         100% lines (810), 99.7% branches
                                                               (369 of 370)
mutants                     28 of 30, 19 of 20                 28 of 30, 19 of 20
SLVT share                  5.9%                               5.1%
==========================  =================================  =================================

The three surviving mutants (11, 19 and 94 in this draw) are the same
changes as survivors 10, 18 and 94 before, which cannot show at the ports
(Verification of sova_detector, section Mutants). DRC found 16,147 markers
in the 12 rules that stock blocks break too, on 38 of 190 windows, and none
in the rules that are judged.

Not checked here: the tracker of end entry 2 could be compared at one step
more without changing any output of the cases, and no run confirms that the
second commit of the ``commit`` case lands inside a rebuild (its outputs are
the same either way).
