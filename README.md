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

Figures of the whole sign-off runs on the routed database at `WINDOW_BITS`
= 46: `final-w46` (RTL and flow of b34fc08) and `final-w46b` (the grid and
clock-slew fix of fad2abb). `own-w46` is `make own-checks` on the same database, with the
parasitics of `final-w46`. Timing through the macros rests on their typical-only views with
a 10% derate, so those paths are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, back-to-back sectors | at least 1800 Mb/s | 1800.2 Mb/s | `final-w46`, bench `test=workload` | met |
| Latency without back-pressure | 140 cycles | 139 cycles | `final-w46`, bench `test=workload` | met |
| Setup at SS, 0.63 V, with OCV | slack at least 0 | +35.5 ps (func and shift, all corners) | `final-w46b` | met |
| Hold at SS and FF | slack at least 0 | +12.4 ps (FF) | `final-w46b` | met |
| Clock insertion delay, clk_det | at most 350 ps | 267 ps latest, 257 ps mean at SS | `own-w46` | met |
| Clock skew, clk_det | at most 80 ps | 21.7 ps at SS, 14.4 at TT, 13.7 at FF | `own-w46` | met |
| Port registers against the mean arrival | within 55 ps | 7.7 ps | `final-w46b` | met |
| Clock-pin slew at TT | at most 60 ps | 48.1 ps | `final-w46b` | met |
| Placed cells | about 48,000 | 48,086 (257 clock, 992 hold buffers) | `final-w46b` | met |
| Utilization | 46% at the start | 46.0% at floorplan, 51.4% final | `final-w46` | met |
| SLVT share | at most 32% | 5.9% of 47,968 cells | `own-w46` | met |
| Outline | 2:1 rectangle | 181.44 x 90.72 um | `final-w46` | met |
| Signal layers | M1 to M7 | M1 to M7 | `final-w46` | met |
| Static IR drop per rail | at most 2% | VDD 1.36%, VSS 1.02% | `final-w46b` | met |
| Global route overflow | none | 0 in the last full table, end of the incremental reroute not reported | `final-w46b` | open |
| DRC, LVS, antennas | clean | 0 markers beyond stock, LVS clean, no antenna rules in the kit | `final-w46` | met |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | `final-w46` | met |
| Mutants | 85% and 70% caught | 93.3% and 95% | `final-w46` | met |
| Scan shift through all eight chains | every chain | 7 chains of 926 to 927 flops on clk_det, 37 on clk_cfg, all pass | `own-w46` | met |
| Sign-off | SIGNOFF PASS | every layout and timing check passes; the run failed on a stale pending row and the record, both renewed since | `final-w46b` | open until a whole run passes |

The block is not signed off yet: no whole run has given SIGNOFF PASS. The
last one, `final-w46b`, passed every layout and timing check and failed only
on a pending row that its own fix had made stale and on the wire length
against the record, both renewed since. The open item in `signoff/pending`
is the unreported end state of the incremental global reroute.

The RTL is frozen at commit b34fc08. After it, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.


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
`make place`, `make final` (to GDS), `make picture`, `make picture-routed`,
`make doc-images`. Keep `build/` a link to a folder outside the checkout.
