# sova_detector

`sova_detector` is the parity-augmented soft-output Viterbi detector of a
hard-disk read channel SoC, in ASAP7 at 900 MHz. Each `clk_det` cycle it takes
two equalized samples and two a priori LLRs from the LDPC decoder, runs one
radix-4 step of a 16-state trellis (eight ISI states times running parity) and
returns two decisions with two extrinsic LLRs, sustained at 1.8 Gb/s. Twelve
32x46 SRAMs hold the traceback and four 64x28 SRAMs delay the samples to
match it. A four-phase register port on `clk_cfg` configures it.

![Placed layout](doc/images/placed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
runs in `runs/runs.rst`.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 1800 Mb/s | 1800.2 Mb/s | bench `test=workload`, 3681695 | met |
| Latency | 140 cycles | 139 cycles | bench `test=workload`, 3681695 | met |
| Setup at SS, placed | WNS >= -55 ps | +42.7 ps (ideal clocks) | `trial-place-1`, 23cdfaf | met |
| Cells | about 48,000 placed | 45,286 placed at `WINDOW_BITS` = 32 | `trial-place-1`, 23cdfaf | open: tree and hold buffers not yet in |
| Utilization | 46% at the start | 46.1% floorplan, 50.4% placed | `trial-place-1`, 23cdfaf | met |
| SLVT share | at most 32% | 4.9% | `trial-place-1`, 23cdfaf | met |
| Skew, insertion | 80 ps, 350 ps | not built | | open |
| Static IR drop | 2% per rail | 1.24% (default activity, estimate) | `trial-place-1`, 23cdfaf | open: workload power not run |
| Sign-off | SIGNOFF PASS | lock, design, bench pass | 3681695 | open |

## Running

The project needs the `signoff` command and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, with
Verilator, OpenROAD, Yosys and KLayout.

The test command, which CI runs, is:

    make ci

It runs sign-off's bench checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, floorplan and scan targets), the equivalence of the placed
netlist with the RTL, and `signoff run --early` on the placed DEF.

Other targets: `make bench` (the testbench in Verilator), `make bench-4state`,
`make cases` (the model's vectors), `make model-check`, `make quality`,
`make place`, `make picture`. Keep `build/` a link to a folder outside the
checkout.
