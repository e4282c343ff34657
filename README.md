# sova_detector

`sova_detector` is the parity-augmented soft-output Viterbi detector of a
hard-disk read channel SoC, in ASAP7 at 900 MHz. Each `clk_det` cycle it takes
two equalized samples and two a priori LLRs from the LDPC decoder, runs one
radix-4 step of a 16-state trellis (eight ISI states times running parity) and
returns two decisions with two extrinsic LLRs, sustained at 1.8 Gb/s. Twelve
32x46 SRAMs hold the traceback and four 64x28 SRAMs delay the samples to
match it. A four-phase register port on `clk_cfg` configures it.

![Routed layout](doc/images/routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review findings in `doc/design_review.rst`, the verification in
`doc/verification.rst` and the runs in `runs/runs.rst`.

## Targets and results

Figures of the whole sign-off run `final-w32` on the routed database at
`WINDOW_BITS` = 32, built from commit c0a8277, which gave SIGNOFF PASS.
`own-w32` is `make own-checks` on the same database, with the parasitics of
`final-w32`. Timing through the macros rests on their typical-only views with
a 10% derate, so those paths are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, back-to-back sectors | at least 1800 Mb/s | 1800.2 Mb/s | `final-w32`, bench `test=workload` | met |
| Latency without back-pressure | 140 cycles | 139 cycles | `final-w32`, bench `test=workload` | met |
| Setup at SS, 0.63 V, with OCV | slack at least 0 | +14.9 ps (func and shift, all corners) | `final-w32` | met |
| Hold at SS and FF | slack at least 0 | +9.2 ps (FF) | `final-w32` | met |
| Clock insertion delay, clk_det | at most 350 ps | 287 ps latest, 269 ps mean at SS | `own-w32` | met |
| Clock skew, clk_det | at most 80 ps | 30.0 ps at SS, 24.2 at TT, 24.7 at FF | `own-w32` | met |
| Port registers against the mean arrival | within 55 ps | 12.4 ps | `final-w32` | met |
| Clock-pin slew at TT | at most 60 ps | 39.6 ps | `final-w32` | met |
| Placed cells | about 48,000 | 48,379 (248 clock, 990 hold buffers) | `final-w32` | met |
| Utilization | 46% at the start | 45.9% at floorplan, 51.6% final | `final-w32` | met |
| SLVT share | at most 32% | 5.1% of 48,379 cells | `own-w32` | met |
| Outline | 2:1 rectangle | 182.52 x 91.26 um | `final-w32` | met |
| Signal layers | M1 to M7 | M1 to M7 | `final-w32` | met |
| Static IR drop per rail | at most 2% | VDD 1.26%, VSS 1.03% | `final-w32` | met |
| Global route overflow | none | 0 on every layer after the final global route | `final-w32` | met |
| DRC, LVS, antennas | clean | 0 markers beyond stock, LVS clean, no antenna rules in the kit | `final-w32` | met |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | `final-w32` | met |
| Mutants | 85% and 70% caught | 93.3% and 95% | `final-w32` | met |
| Scan shift through all eight chains | every chain | 7 chains of 963 to 964 flops on clk_det, 37 on clk_cfg, all pass | `own-w32` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | `final-w32` | met |

The block is signed off at these targets in run `final-w32`, with no item
pending. The window was set back from 46 to its planned 32
when the fixes of review findings R13 to R17 added about 2,400 cells (run
record `runs/final-w32.rst`). `make views` writes the hand-off views (GDS,
LEF, Liberty for each corner, netlist, SPEF and constraints), described in
the integration notes.

The RTL was frozen at commit b34fc08 and changed after it only for the
review findings R13 to R17 (commits ea28a31 to c0a8277), which the frozen
design failed. It is frozen again at commit 8321cc7. After it, an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.


## Running

The project needs the `signoff` command and the synthesis, layout,
simulation and equivalence tools listed with their versions in
`tools/README.rst`, with Verilator, OpenROAD, Yosys and KLayout.

The test command, which CI runs, is:

    make ci

It runs sign-off's bench checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, floorplan and scan targets), the equivalence of the placed
netlist with the RTL, and `signoff run --early` on the placed DEF.

`make signoff` builds the block from its sources to GDS and runs the whole
`signoff run signoff/sova_detector.toml` and the project's own checks (scan
shift through every chain, the four-state reset check, clock insertion and
skew at every corner, SLVT share and the bench figures). It runs outside CI.

Other targets: `make bench` (the testbench in Verilator), `make bench-4state`,
`make cases` (the model's vectors), `make model-check`, `make quality`,
`make place`, `make final` (to GDS), `make views` (the hand-off views),
`make picture`, `make picture-routed`, `make doc-images`. Keep `build/` a link to a folder outside the checkout.
