# sova_detector

`sova_detector` is the parity-augmented soft-output Viterbi detector of a
hard-disk read channel SoC, in ASAP7 at 900 MHz. Each `clk_det` cycle it takes
two equalized samples and two a priori LLRs from the LDPC decoder, runs one
radix-4 step of a 16-state trellis (eight ISI states times running parity) and
returns two decisions with two extrinsic LLRs, sustained at 1.8 Gb/s. Twelve
32x46 SRAMs hold the traceback and four 64x28 SRAMs delay the samples to
match it. A four-phase register port on `clk_cfg` configures it.

The block is released in two revisions, one speed grade and a low-power
revision on one outline, and as a compact derivative on a smaller one.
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
(`clk_det` at 1000 ps), laid out anew from RTL on the same outline and pin
edges. The compact derivative `sova_detector_compact` has the fixed base's
function at 900 MHz on a die of 166.86 x 83.43 um, sized at 55% starting
utilization instead of 46%, 16% less area, with the fixed base's pins in the
same order; it too is laid out from RTL, with the macro group placed by the
area split of the units west and east of it. From release 1.4 all four
carry the cut fix, a functional ECO on each one's routed database: a first
pair with `smp_first` that must wait for a table rebuild or its a priori
pair now starts pad steps, so the sector it cuts still leaves, and a priori
pairs that the decoder sent ahead of a cut are dropped instead of being
taken by the next sector. The low-power revision `sova_detector_lp` (release
1.5) has the fixed base's function with the cut fix at 900 MHz and stops the
clock of each SRAM macro in every cycle without an access, with one clock
gate for each traceback bank and one for each pair of delay macros accessed
together; it is laid out from RTL on the fixed base's outline, pins and
floorplan, and draws 68.9 mW on the sustained workload against the fixed
base's 82.4 mW. The spare revision `sova_detector_lp_spare` is the low-power
revision laid out again from its RTL with 540 spare cells in 54 groups, so
that a fix after tape-out can be made in metal alone; a metal-only ECO stage
was qualified on a copy of its database by a trial that keeps the function
and is never released.

![Routed layout of the fixed base with the cut fix, the release 1.5 database of run release-1.5, drawn by make fix-picture](doc/images/routed_fix.png)

![Routed layout of the 1.0 GHz grade with the cut fix, the release 1.5 database of run release-1.5, drawn by make fast-cut-picture](doc/images/routed_fast_cut.png)

![Routed layout of the compact derivative with the cut fix, the release 1.5 database of run release-1.5, drawn by make compact-cut-picture](doc/images/routed_compact_cut.png)

![Routed layout of the low-power revision, drawn by make lp-picture](doc/images/routed_lp.png)

![Routed layout of the spare revision with its 54 spare groups ringed in yellow, run spare-dev-1, drawn by make spare-picture](doc/images/routed_spare.png)

![Cells by unit on the compact's outline with the base's centred macro group, run compact-baseline: the branch metrics (blue) straddle both columns](doc/images/units_compact_baseline.png)

![Cells by unit on the compact's designed floorplan, run compact-dev-2: branch metrics and ACS (red) west of the columns](doc/images/units_compact.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review findings in `doc/design_review.rst`, the verification in
`doc/verification.rst` and the runs in `runs/runs.rst`.

## Targets and results

The six released configurations were built from a clean checkout of commit
f03e013 with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release` (run `release-1.6`): the base through the whole
flow, the fixed base and the ECO revision by their functional ECOs on the
base's routed database, the grade and the compact from their RTL through
the whole flow and then by the cut fix's functional ECO on their own routed
databases, and the low-power and spare revisions from their RTL through the
whole flow. Sign-off (`signoff run --release`) and the project's own checks
ran on each released configuration. Every figure below is of that run; the
five earlier configurations' databases and figures equal those of run
`release-1.5`, and the spare revision's those of its development run
`spare-dev-1`. The clone had no locked limits beside it, so each run read
`lock` as not applicable; `lock` passed for each in a run of its own at the
same commit. Timing
through the SRAMs rests on their typical-only views with a 10% derate, so
those paths are estimates. Where a configuration's limit differs, it is
given in its column.

| Target | Limit | Fixed base | ECO revision | 1.0 GHz grade | Compact derivative | Low-power revision | Spare revision |
|---|---|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | SIGNOFF PASS, 29 checks passed, 5 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 29 checks passed, 5 not applicable | SIGNOFF PASS, 29 checks passed, 5 not applicable |
| Throughput, back-to-back sectors | at least 1800 Mb/s | 1800.2 Mb/s | 1800.2 Mb/s | 2000.0 Mb/s (limit 2000) | 1800.2 Mb/s | 1800.2 Mb/s | 1800.2 Mb/s |
| Latency without back-pressure | 140 cycles | 139 cycles | 139 cycles | 139 cycles | 139 cycles | 139 cycles | 139 cycles |
| Setup at SS, 0.63 V, with OCV | slack at least 0 | +39.4 ps func, +451.3 ps shift | +39.0 ps func, +429.8 ps shift | +23.0 ps func at 1000 ps (`apr_valid`), +306.0 ps shift | +48.1 ps func, +319.2 ps shift | +37.6 ps func, +389.7 ps shift | +35.4 ps func, +392.7 ps shift |
| Hold at SS, TT and FF | slack at least 0 | +9.8 ps (FF) | +9.7 ps (FF) | +11.4 ps (FF) | +3.6 ps (FF, a scan input) | +5.0 ps (FF, a scan shift path) | +10.9 ps (FF) |
| Clock insertion delay, clk_det | at most 350 ps | 286.7 ps latest, 269.4 ps mean at SS | 286.8 ps latest, 269.6 ps mean at SS | 278.7 ps latest, 269.5 ps mean at SS | 239.9 ps latest, 228.9 ps mean at SS | 293.8 ps latest, 278.8 ps mean at SS, SRAM pins behind their gates included | 304.2 ps latest, 280.4 ps mean at SS, SRAM pins included |
| Clock skew, clk_det | at most 80 ps | 29.9 ps at SS, 24.2 at TT, 24.7 at FF | 30.0 ps at SS, 24.2 at TT, 24.8 at FF | 18.1 ps at SS, 15.2 at TT, 16.7 at FF | 26.2 ps at SS, 17.6 at TT, 19.5 at FF | 30.4 ps at SS, 27.4 at TT, 29.1 at FF | 39.6 ps at SS, 36.2 at TT, 33.8 at FF |
| Port registers against the mean arrival (sign-off) | within 55 ps | 12.7 ps | 12.7 ps | 4.8 ps (within 50) | 8.5 ps | 12.2 ps | 13.3 ps |
| Clock-pin slew at TT | at most 60 ps | 39.8 ps | 43.1 ps | 45.8 ps | 38.1 ps | 50.6 ps | 39.2 ps |
| Placed cells | about 48,000 | 48,438 (248 clock, 1,007 hold buffers) | 48,724 | 48,784 (254 clock, 907 hold buffers) | 48,176 (219 clock, 1,264 hold buffers) | 48,136 (269 clock, 1,016 hold buffers) | 49,100 (245 clock, 1,200 hold buffers, 594 spare and tie cells) |
| ECO cells added and moved | at most 400 | 43 added (10 error-energy fix, 33 cut fix), 0 moved (1 removed, 0 resized, 103 nets rerouted) | 381 added (348 late changes, 33 cut fix), 0 moved (53 removed, 0 resized, 1,053 nets rerouted) | cut fix: 30 added, 0 moved (1 removed, 76 nets rerouted) | cut fix: 28 added, 0 moved (1 removed, 109 nets rerouted) | none: laid out from RTL | none: laid out from RTL |
| Macros and clock tree in the ECO | unchanged | frozen check passed, 4 new flops on existing leaves | frozen check passed, 57 new flops on existing leaves | frozen check passed against the grade's database of release 1.3, 1 new flop | frozen check passed against the compact's database of release 1.3, 1 new flop | no ECO; macro places, pins, grid and outline of the base | no ECO; the low-power revision's macro places, pins, grid and outline |
| Die area | 16,600 to 16,700 um2 | 16,656.8 um2 (182.52 x 91.26 um) | the same | the same | 13,921.1 um2 (166.86 x 83.43 um; limit 13,800 to 14,100) | the same as the fixed base | the same as the fixed base |
| Utilization | 46% at the start | 45.9% at floorplan, 51.6% final | 51.9% final | 46.1% at floorplan, 52.0% final | 55.2% at floorplan (55% planned), 61.7% final | 45.7% at floorplan, 51.4% final | 45.7% at floorplan, 52.1% final |
| SLVT share | at most 32% | 5.1% of 48,438 cells | 5.1% of 48,724 cells | 7.8% of 48,784 cells | 3.6% of 48,176 cells | 4.3% of 48,136 cells | 4.4% of 49,100 cells |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 |
| Static IR drop per rail | at most 2% | VDD 1.26%, VSS 1.03% | VDD 1.26%, VSS 1.03% | VDD 1.39%, VSS 1.14% (1.34 and 1.0 mW a macro) | VDD 1.18%, VSS 1.04% | VDD 0.80%, VSS 0.80% | 0.80% on the worse rail |
| Power, sustained workload at TT | at most 74.0 mW for the low-power revision | 82.4 mW | 82.5 mW | 91.9 mW at 1.0 GHz | 81.7 mW | 68.9 mW (goal at most 74.0) | 69.1 mW (goal at most 74.0), 0.2 mW above the low-power revision |
| DRC, LVS, antennas | clean | 0 markers beyond stock, LVS clean, no antenna rules in the kit | the same | the same | the same | the same | the same |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches |
| Mutants | 85% and 70% caught | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% |
| Scan shift through every chain | every chain | 8 chains of 6,786 flops, all pass | 8 chains of 6,839 flops, all pass | 8 chains of 6,786 flops, all pass | 8 chains of 6,786 flops, all pass | 8 chains of 6,786 flops, all pass | 8 chains of 6,840 flops, the 54 spare flops included, all pass |
| Four-state reset check | no unknown output | pass | pass | pass | pass | pass | pass |
| Sector-start testbench | six runs pass, and fail with a write one cycle early or a first pair one cycle late | pass; the early and late runs fail (CI run at 0110ae4) | pass; the early and late runs fail (CI run at 0110ae4) | `start` passes at 1.0 ns | pass | pass | pass |

The six configurations are signed off at these targets in run
`release-1.6`, with nothing pending for any of them. Release 1.6 adds the
spare revision `sova_detector_lp_spare` (runs `spare-dev-1` and
`release-1.6`) at the low-power revision's limits, 69.1 mW against the goal
of at most 74.0 mW. `make check-released` showed the eight databases of
release 1.5 unchanged and printed the spare revision's digest, and the
hand-off views of the six configurations and their checks passed in the
same checkout. The base as frozen ended SIGNOFF OPEN in the same run, by the
rows of `signoff/pending`, as before. The run record is
`runs/release-1.6.rst`, the spare revision's development is in
`runs/spare-dev.rst` and the trial's in `runs/metal-trial.rst`, the earlier
runs, failed ones included, are in `runs/runs.rst`, and the figures of each
configuration are recorded in `runs/signoff.csv`.

The spare revision `sova_detector_lp_spare` (run `spare-dev-1`) has the
low-power revision's function, RTL, outline, pins, macro places and grid
with 54 groups of ten spares (NAND2, NOR2, AND2, two inverters, AOI22,
OAI22, AO22, a buffer and a scan flop) and a tie-low cell, on a grid of
20.04 by 17.82 um with one more group beside each port group and each bank's
and delay pair's clock gate. Its spare report finds every point of the
standard-cell area within 14.4 um of a spare of each kind and every spare
flop on an ungated tree, and fails when one group is removed. It passed
sign-off with the release bars, its own checks, the sector-start testbench
and its hand-off views, at 69.1 mW. The metal-only
ECO stage (`make metal-eco`) was qualified by the trial of run
`metal-trial-1` on a copy of that database: a spare buffer into the SRAM
input with the least hold at FF, a NOR2 moved onto a spare 12 um away and a
register on the ungated tree moved onto a spare flop, with only M1 to M5 and
V1 to V4 changed. Its sign-off at the release's commit passed the frozen
check (base layers, pins, pin order, outline, clock tree and M6 to M9 with
V5 to V8 unchanged, no cell added, moved, removed or resized) and every
other check but `rtl`, which pairs registers by name and cannot follow a
register moved onto a spare; that item stands in `signoff/pending` as a tool
row, so the trial ends SIGNOFF OPEN, and `equiv` proves the trial's netlist
equal to the spare revision's. In the release run the trial's sign-off was
killed when the machine ran out of memory beside three other runs, and it
was signed off alone at the same commit afterwards (run `release-1.6`).

What stays open is written in the run records and the documents, mainly: the
revised code and the scaling await the drive maker's and the decoder's
owners' approval; the SRAM views are typical only; the hand-off constraints
hold at SS, with the other corners' insertion delays given in the
integration notes; four SRAM data inputs of the grade keep 13.7 to 15.0 ps
of hold at FF, under the flow's own 15 ps target though above sign-off's 0.
The cut fix put the grade's `apr_valid` and `apr_ready` paths against their
610 ps outside budgets at 1.0 ns, so its setup margin fell from +37.0 to
+23.0 ps. The compact's worst hold path, from `scan_in[6]` to its chain's
first flop, keeps +3.6 ps at FF. A decoder must follow the interface's two
rules at a cut, which no hardware enforces. The pad counts of two rebuild
waits and of one start under back-pressure were counted by the bench on the
fixed RTL and are checked against that count, not derived beforehand. A
commit made just after a start that follows a pad run waits for the new
sector's first output, as the specification always said; the interface now
says so too, and the bench's opt-in check of the earlier wording still fails
(doc/verification.rst, What is not verified). The new cases have not run in
the four-state simulator, and the counter wrap and the windows of 20 and 48
bits run on RTL only. The grade's pins stand on the fixed base's edges but
not in its order. The sector-start testbench fixes its clock in its source,
so the grade's run uses a copy with the period changed by make. The
low-power revision's worst hold path, a scan shift from an ACS decision
record's QN to a branch-metric register's SI, keeps +5.0 ps at FF, and its
SRAM inputs +11.4 ps at FF at worst (bank 3), under the flow's own 15 ps
target though above sign-off's 0. With its port reference at FF the flow
reads up to 2.1 ps more hold at the scan inputs on its own extraction than
sign-off (within 0.13 ps on sign-off's wires). The timing ECO stage's +4.1 ps
of hold at FF in the revision's run, once read as the figure of `cfg_req`,
is the worst hold over every endpoint, a scan shift path; its session reads
`cfg_req` at +14.15 ps, as a new session does and as sign-off does within
0.1 ps (run `eco-session-hold`). The revision's macro models let
read data lapse 1.667 ns after a read, a value that serves the 1.111 ns
clock only. Its gate check, limit and window runs use RTL only; its power
leaves out glitches, and the macros' power is what their Liberty views and
the limits state. The main bench cannot see a macro gate that never stops,
which changes no output; the gate check is what sees it. The spare
revision's tree hung the ACS unit's clock gate on the trunk's tap net with a
77 um wire, which the global-route estimate read 55 ps slow at FF, so it
carries 184 more hold buffers than the low-power revision and 9 ps more
skew at SS (39.6 ps, under the 80 ps cap). The metal-only stage rips up and
reroutes a changed net whole, so every layer that its old route used
changes; the trial's `rtl` item stays a tool row.

The RTL is frozen at commit 8321cc7 and the base's layout scripts with it,
apart from the hand-off margins of the timing ECO stage (run
`base-margins`), the choice of constraints by `SDC_NAME` and the floorplan
settings by `FLOOR_SETTINGS`, which leave the released databases unchanged.
The error-energy fix, the cut fix and the late changes live only in `eco/`,
applied to copies, and the released ECO edits are kept there as applied
(run `rebuild-1.1`), each ECO's cut edits after them. The grade's own files are in `fast/` and the compact's in
`compact/`.

## Running

The project needs the `signoff` command and the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`, with
Verilator, OpenROAD, Yosys and KLayout.

The test command, which CI runs, is:

    make ci

It runs sign-off's bench checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) on the base, the fixed base and the ECO revision (the base ends
SIGNOFF PARTIAL with its open rows), the sector-start testbench on the base,
fixed, ECO, compact, low-power and spare RTL and its checks with a write one
cycle early and a first pair one cycle late, the commit-after-pad testbench
on the base, fixed, ECO, compact and low-power RTL with its planted fault,
and, side by side: for the base, the
1.0 GHz grade and the compact, the flow through global placement with its
checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets, and for the
compact its 55% utilization and the fixed base's pin order), the
equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed DEF; for the low-power revision, sign-off's `bench` and
`coverage` checks and the gate check with its planted fault; for the spare
revision, the flow through placement with its floorplan and scan checks and
the spare report on the placement, with a group removed to see it fail. The grade's
and the compact's RTL is the fixed base's, whose bench checks run above.
A clean clone of 5bfd894 passed it in 1,463 s with an empty home folder on
a machine of 15 cores, beside a sign-off run (run `release-1.6`).

`make signoff` builds the base from its sources to GDS, the two revisions by
`make fix-final` and `make eco-final` on the base's routed database, the
grade and the compact from their RTL (`make fast-final`, `make
compact-final`) and then by the cut fix's ECO on those databases (`make
fast-cut-final`, `make compact-cut-final`), the low-power and the spare
revision from their RTL (`make lp-final`, `make spare-final`) and the
metal-only trial on the spare revision's database (`make metal-trial`), and
runs the whole `signoff run` on `signoff/sova_detector.toml`,
`signoff/sova_detector_fix.toml`, `signoff/sova_detector_compact.toml` and
`signoff/sova_detector_lp_spare.toml`, then on
`signoff/sova_detector_eco.toml`, `signoff/sova_detector_fast.toml` and
`signoff/sova_detector_lp.toml` (a round of four and one of three), and then
`signoff/trial_metal_eco.toml` alone. The base as frozen and the trial run
without the release bars and pass when they end SIGNOFF OPEN by their rows of
`signoff/pending`. It then runs the project's own checks on each (scan shift
through every chain, the four-state reset check, clock insertion and skew at
every corner, SLVT share and the bench figures against each configuration's
limits, the compact's pin order, and the spare report with its planted
fault), the splice's check of the trial with its planted fault, the
sector-start testbench at 1.111 ns and, on the grade, at 1.0 ns, the counter
wrap and saturation (`make limits`) and `WINDOW_BITS` 20 and 48 (`make
windows`) on RTL, and `make check-released`, which compares the eight
databases of release 1.5 with `runs/release-1.5-defs.sha256` and prints the
spare revision's digest. Add `SIGNOFF_FLAGS=--release` for the release bars
of the six released configurations. It runs outside CI; from a clean checkout
at `THREADS=8` it took 12,079 s (run `release-1.6`), in which the trial's
sign-off, then fourth in its round, ran out of memory and was signed off
alone afterwards.

Other targets: `make bench` (the testbench in Verilator), `make bench-4state`,
`make cases` (the model's vectors), `make model-check`, `make quality`, `make
place`, `make final` (to GDS), `make fix-final` and `make eco-final` (the
revisions to GDS), `make fast-final` (the grade to GDS), `make compact-final`
(the compact to GDS), `make lp-final` (the low-power revision to GDS), `make spare-final` (the
spare revision to GDS), `make spare-report` and `make spare-report-fault`
(the spares by kind and region, their clocks and reach, and the same with a
group removed, which must fail), `make metal-eco METAL_EDITS=...
METAL_START=... METAL_OUT=...` (a metal-only fix on a routed DEF), `make
metal-trial` and `make metal-trial-fault` (the trial, and the splice given a
route that dropped a pin, which must fail), `make pad-commit` and `make
pad-commit-fault` (the commit-after-pad testbench and its planted fault) and
`make compact-baseline` (the base's floorplan on the
compact's outline, through global route), `make fix-bench`, `make
eco-bench`, `make fast-bench` (at 1.0 ns), `make compact-bench`, `make
lp-bench`, `make lp-gate-check` and `make lp-gate-check-fault` (the
low-power gates cycle by cycle, and a gate that never stops, which must
fail), `make start-bench`, `make fast-start-bench`, `make views` (the
hand-off views of the six released configurations), `make
check-views-fix`, `make check-views-eco`, `make check-views-fast`, `make
check-views-compact`, `make check-views-lp` and `make check-views-spare` (the hand-off constraints
alone time every endpoint), `make gate-report` (the low-power gates'
transitions, clock-pin slew and arrival, enable setup and SRAM input hold at
each corner on the sign-off parasitics), `make port-hold
PORT_REFERENCE=ff` (the flow's own hold at the scan and register-port
inputs), `make stage-clocks STAGE_BUILD=DIR` (clock figures after a build's
tree), `make crossings` (the wires
across each traceback column against its free tracks), `make
region-density`, `make unit-map`, `make compact-floorplan-report`, `make
compact-pin-order`, `make fast-groups` (the released fixed base timed at
1000 ps), `make threshold-report` (the grade's thresholds and hold budget),
`make margins`, `make eco-plan` and `make fix-plan` (a new ECO plan beside
the released edits), `make picture`, `make picture-routed`, `make
doc-images`, `make lp-picture`, `make spare-picture`, `make fix-picture`,
`make fast-cut-picture`, `make compact-cut-picture`. Keep `build/` a link to a folder outside the checkout.
