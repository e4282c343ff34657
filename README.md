# sova_detector

`sova_detector` is the parity-augmented soft-output Viterbi detector of a
hard-disk read channel SoC, in ASAP7 at 900 MHz. Each `clk_det` cycle it takes
two equalized samples and two a priori LLRs from the LDPC decoder, runs one
radix-4 step of a 16-state trellis (eight ISI states times running parity) and
returns two decisions with two extrinsic LLRs, sustained at 1.8 Gb/s. Twelve
32x46 SRAMs hold the traceback and four 64x28 SRAMs delay the samples to
match it. A four-phase register port on `clk_cfg` configures it.

The block is released in two revisions and one speed grade on one outline.
The two revisions are ECOs on the routed database of the base as frozen. The fixed base adds the
error-energy fix: the base restarted its error monitor's sum only after a
pair with `smp_last`, so a sector cut short by `smp_first` added its energy to
that of the next sector. The ECO revision adds the same fix and two late
changes: a run limit of two transitions in the two bit positions either side
of each codeword boundary, and `CTRL[1]` (`llr_scale`), which scales the
extrinsic LLRs by 3/4 before their clamp. The fixed base suits the drive
maker's present code. The ECO revision waits for the drive maker to qualify
the revised code and for the decoder's owners to approve the scaling. The
base as frozen is kept only as the database that both start from. The 1.0 GHz
grade `sova_detector_fast` has the fixed base's function at 2.0 Gb/s
(`clk_det` at 1000 ps), laid out anew from RTL on the same outline and pins.

![Routed layout of the base, which both revisions keep](doc/images/routed.png)

![Routed layout of the 1.0 GHz grade, drawn by make fast-picture](doc/images/routed_fast.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review findings in `doc/design_review.rst`, the verification in
`doc/verification.rst` and the runs in `runs/runs.rst`.

## Targets and results

The three released configurations were built from a clean checkout of commit
e6b3be2 with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release` (run `release-1.2`): the base through the whole
flow, the fixed base and the ECO revision by their functional ECOs on the
base's routed database, and the grade from its RTL through the whole flow.
Sign-off (`signoff run --release`) and the project's own checks ran on each
released configuration. Timing through the SRAMs rests on their typical-only
views with a 10% derate, so those paths are estimates. Where the grade's limit
differs, it is given in its column.

| Target | Limit | Fixed base | ECO revision | 1.0 GHz grade |
|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable |
| Throughput, back-to-back sectors | at least 1800 Mb/s | 1800.2 Mb/s | 1800.2 Mb/s | 2000.0 Mb/s (limit 2000) |
| Latency without back-pressure | 140 cycles | 139 cycles | 139 cycles | 139 cycles |
| Setup at SS, 0.63 V, with OCV | slack at least 0 | +39.5 ps func, +451.4 ps shift | +38.9 ps func, +426.7 ps shift | +37.0 ps func at 1000 ps, +306.1 ps shift |
| Hold at SS, TT and FF | slack at least 0 | +9.8 ps (FF) | +9.7 ps (FF) | +11.4 ps (FF) |
| Clock insertion delay, clk_det | at most 350 ps | 286.7 ps latest, 269.4 ps mean at SS | 286.8 ps latest, 269.7 ps mean at SS | 278.7 ps latest, 269.4 ps mean at SS |
| Clock skew, clk_det | at most 80 ps | 30.0 ps at SS, 24.2 at TT, 24.7 at FF | 30.1 ps at SS, 24.2 at TT, 24.8 at FF | 18.2 ps at SS, 15.2 at TT, 16.7 at FF |
| Port registers against the mean arrival | within 55 ps | 12.7 ps | 12.6 ps | 7.7 ps (within 50) |
| Clock-pin slew at TT | at most 60 ps | 39.8 ps | 43.1 ps | 45.8 ps |
| Placed cells | about 48,000 | 48,406 (248 clock, 1,007 hold buffers) | 48,692 | 48,755 (254 clock, 907 hold buffers) |
| ECO cells added and moved | at most 400 | 10 added, 0 moved (0 removed, 0 resized, 24 nets rerouted) | 348 added, 0 moved (52 removed, 0 resized, 983 nets rerouted) | not an ECO |
| Macros and clock tree in the ECO | unchanged | frozen check passed, 3 new flops on existing leaves | frozen check passed, 56 new flops on existing leaves | not an ECO; macro places and grid as the base |
| Die area | 16,600 to 16,700 um2 | 16,656.8 um2 (182.52 x 91.26 um) | the same | the same |
| Utilization | 46% at the start | 45.9% at floorplan, 51.6% final | 51.9% final | 46.1% at floorplan, 52.0% final |
| SLVT share | at most 32% | 5.1% of 48,406 cells | 5.1% of 48,692 cells | 7.8% of 48,755 cells |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 |
| Static IR drop per rail | at most 2% | VDD 1.26%, VSS 1.03% | VDD 1.26%, VSS 1.03% | VDD 1.39%, VSS 1.14% (1.34 and 1.0 mW a macro) |
| Power, sustained workload at TT | . | 82.4 mW | 82.5 mW | 91.9 mW at 1.0 GHz |
| DRC, LVS, antennas | clean | 0 markers beyond stock, LVS clean, no antenna rules in the kit | the same | the same |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches |
| Mutants | 85% and 70% caught | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% |
| Scan shift through every chain | every chain | 8 chains of 6,785 flops, all pass | 8 chains of 6,838 flops, all pass | 8 chains of 6,785 flops, all pass |
| Four-state reset check | no unknown output | pass | pass | pass |
| Sector-start testbench | pass, and fail with the write one cycle early | pass; the early run fails (CI run at the same commit) | pass; the early run fails (CI run at the same commit) | pass at 1.0 ns; the early run fails |

The three configurations are signed off at these targets in run
`release-1.2`, with nothing pending for any of them. The fixed base's and the
ECO revision's figures are release 1.1's: their routed databases are
unchanged (the final DEFs equal fe359fd's, `make check-released`). The base
as frozen ended SIGNOFF OPEN in the same run: it fails the cut-sector bench
run, and with it its coverage, mutant and gate-level checks, which
`signoff/pending` lists. The run record is `runs/release-1.2.rst`, the grade's
first build is `runs/fast-dev-1.rst`, and the earlier runs, failed ones
included, are in `runs/runs.rst`. The figures of each configuration are
recorded in `runs/signoff.csv`.

What stays open is written in the run records and the documents, mainly:
the revised code and the scaling await the drive maker's and the decoder's
owners' approval; the SRAM views are typical only; no test starts a sector
during a pad run or writes `CLEAR`, and a commit or `CW_LEN` write is not run
taking effect at a sector that cuts another; the hand-off constraints hold at
SS, with the other corners' insertion delays given in the integration notes;
four SRAM data inputs of the grade keep 13.7 to 15.0 ps of hold at FF, under
the flow's own 15 ps target though above sign-off's 0, and one hold buffer of
the grade drives a slew of 0.3176 ns at SS against the 0.32 ns limit. The sector-start
testbench fixes its clock in its source, so the grade's run uses a copy with
the period changed by make.

The RTL is frozen at commit 8321cc7 and the base's layout scripts with it,
apart from the hand-off margins of the timing ECO stage (run
`base-margins`) and the choice of constraints by `SDC_NAME`, which leaves
the released databases unchanged. The error-energy fix and the late changes
live only in `eco/`, applied to copies, and the released ECO edits are kept
there as applied (run `rebuild-1.1`). The grade's own files are in `fast/`.

## Running

The project needs the `signoff` command and the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`, with
Verilator, OpenROAD, Yosys and KLayout.

The test command, which CI runs, is:

    make ci

It runs sign-off's bench checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) on the base, the fixed base and the ECO revision (the base ends
SIGNOFF PARTIAL with its open rows), the sector-start testbench on all three
and its check with the write one cycle early, and, for the base and for the
1.0 GHz grade, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections, floorplan and scan targets), the equivalence of the
placed netlist with the RTL, and `signoff run --early` on the placed DEF. The
grade's RTL is the fixed base's, whose bench checks run above.

`make signoff` builds the base from its sources to GDS, the two revisions by
`make fix-final` and `make eco-final` on the base's routed database and the
grade by `make fast-final` from its RTL, and runs the whole `signoff run` on
`signoff/sova_detector.toml`, `signoff/sova_detector_fix.toml`,
`signoff/sova_detector_eco.toml` and `signoff/sova_detector_fast.toml`, two
at a time. It then runs the project's own checks on each (scan shift through
every chain, the four-state reset check, clock insertion and skew at every
corner, SLVT share and the bench figures against each configuration's
limits), the sector-start testbench at 1.111 ns and, on the grade, at 1.0 ns,
and `make check-released`, which compares the three 900 MHz databases with
release 1.1. Add `SIGNOFF_FLAGS=--release` for the release bars of the three
released configurations. It runs outside CI and takes about two hours on
eight threads.

Other targets: `make bench` (the testbench in Verilator), `make bench-4state`,
`make cases` (the model's vectors), `make model-check`, `make quality`, `make
place`, `make final` (to GDS), `make fix-final` and `make eco-final` (the
revisions to GDS), `make fast-final` (the grade to GDS), `make fix-bench`,
`make eco-bench`, `make fast-bench` (at 1.0 ns), `make start-bench`, `make
fast-start-bench`, `make views` (the hand-off views of the three released
configurations), `make check-views-fix`, `make check-views-eco` and `make
check-views-fast` (the hand-off constraints alone time every endpoint), `make
fast-groups` (the released fixed base timed at 1000 ps), `make
threshold-report` (the grade's thresholds and hold budget), `make margins`,
`make eco-plan` and `make fix-plan` (a new ECO plan beside the released
edits), `make picture`, `make picture-routed`, `make doc-images`. Keep `build/` a link to a folder outside the checkout.
