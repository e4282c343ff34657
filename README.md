# sova_detector

`sova_detector` is the parity-augmented soft-output Viterbi detector of a
hard-disk read channel SoC, in ASAP7 at 900 MHz. Each `clk_det` cycle it takes
two equalized samples and two a priori LLRs from the LDPC decoder, runs one
radix-4 step of a 16-state trellis (eight ISI states times running parity) and
returns two decisions with two extrinsic LLRs, sustained at 1.8 Gb/s. Twelve
32x46 SRAMs hold the traceback and four 64x28 SRAMs delay the samples to
match it. A four-phase register port on `clk_cfg` configures it.

The block is released in two revisions, one speed grade and a low-power
revision on one outline, a compact derivative on a smaller one, and a spare
revision of the low-power one. Every released configuration is laid out
from its own RTL, which is the base's RTL in `rtl/` with the patches in
`eco/` and the configuration's own folder.
The fixed base adds to the base three repairs: the error-energy fix (the
base restarted its error monitor's sum only after a pair with `smp_last`,
so a sector cut short by `smp_first` added its energy to that of the next
sector), the cut fix (a first pair with `smp_first` that must wait for a
table rebuild or its a priori pair starts pad steps, so the sector it cuts
still leaves, and a priori pairs sent ahead of a cut are dropped) and the
stream repairs: a sector that stalls after its first pair while the sector
before it is still leaving runs hold steps in laps of 128, so that sector's
outputs leave within 140 cycles and a decoder that waits for them never
hangs the block, and the stalled sector's decisions and LLRs stay exactly
those without the stall, after a sector end and after a cut (only the first
such stall, if it lasts one cycle, costs that cycle alone and runs no lap;
a later one runs laps from its first cycle); a priori pairs held when a
sector starts without the a priori input are discarded; and every branch-metric reference is the
exact G(q) >>> s, the mirrored half too. The ECO revision adds the same
repairs and two late changes: a run limit of two transitions in the two bit
positions either side of each codeword boundary, and `CTRL[1]`
(`llr_scale`), which scales the extrinsic LLRs by 3/4 before their clamp.
The fixed base suits the drive maker's present code. The ECO revision waits
for the drive maker to qualify the revised code and for the decoder's owners
to approve the scaling. The 1.0 GHz grade `sova_detector_fast` has the fixed
base's function at 2.0 Gb/s (`clk_det` at 1000 ps) on the same outline and
pin edges. The compact derivative `sova_detector_compact` has the fixed
base's function at 900 MHz on a die of 166.86 x 83.43 um, sized at 55%
starting utilization instead of 46%, 16% less area, with the fixed base's
pins in the same order and the macro group placed by the area split of the
units west and east of it. The low-power revision `sova_detector_lp` has the
fixed base's function at 900 MHz and stops the clock of each SRAM macro in
every cycle without an access, with one clock gate for each traceback bank
and one for each pair of delay macros accessed together, on the fixed base's
outline, pins and floorplan. The spare revision `sova_detector_lp_spare` is
the low-power revision with 540 spare cells in 54 groups, so that a fix after
tape-out can be made in metal alone.

Every released configuration is laid out from its own RTL. The scripts and
patches of the functional ECO stages on routed databases that earlier
releases used, the sign-off configuration of the base as frozen
(`signoff/sova_detector.toml`), `eco/cut.mk`, the edits in
`eco/*_edits.tcl`, `flow/eco_change.tcl`, `flow/eco_plan.py` and
`flow/eco_scale.*`, and the metal-only trial on the spare revision's database
of release 1.6 (`eco/trial/`, `signoff/trial_metal_eco.toml`) stay in the
tree, outside the build and CI; they run, with the make rules that drove
them, at commit f03e013. The metal-only stage itself (`make metal-eco`) is
kept for the spare revision.

![Routed layout of the fixed base, the release 1.9 database of run release-1.9, drawn by make fix-picture](doc/images/routed_fix.png)

![Routed layout of the 1.0 GHz grade, run release-1.9, drawn by make fast-picture](doc/images/routed_fast.png)

![Routed layout of the compact derivative, run release-1.9, drawn by make compact-picture](doc/images/routed_compact.png)

![Routed layout of the low-power revision, run release-1.9, drawn by make lp-picture](doc/images/routed_lp.png)

![Routed layout of the spare revision with its 54 spare groups ringed in yellow, run release-1.9, drawn by make spare-picture](doc/images/routed_spare.png)

![Cells by unit on the compact's outline with the base's centred macro group, run compact-baseline: the branch metrics (blue) straddle both columns](doc/images/units_compact_baseline.png)

![Cells by unit on the compact's designed floorplan, run compact-dev-2: branch metrics and ACS (red) west of the columns](doc/images/units_compact.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review findings in `doc/design_review.rst`, the verification in
`doc/verification.rst` and the runs in `runs/runs.rst`.

## Targets and results

The six released configurations were built from a clean checkout of commit
c2bae67 with an empty build folder by `make -j3 signoff THREADS=4
SIGNOFF_FLAGS=--release RELEASED_DIGESTS=runs/release-1.9-defs.sha256` (run
`release-1.9`), each from its own RTL through the whole flow, on the base's
outline, pin edges and layers, macro places and grid (the compact on its own
outline), each with its own pin places and clock tree. Sign-off (`signoff
run --release`) and the project's own checks ran on each. Every figure below
is of that run, but the sector-start testbench's early and late runs, which
CI makes. Timing through the SRAMs rests on their typical-only views with a
10% derate, so those paths are estimates. Where a configuration's limit
differs, it is given in its column.

| Target | Limit | Fixed base | ECO revision | 1.0 GHz grade | Compact derivative | Low-power revision | Spare revision |
|---|---|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | SIGNOFF PASS, 29 checks passed, 5 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable |
| Throughput, back-to-back sectors | at least 1800 Mb/s | 1800.2 Mb/s | 1800.2 Mb/s | 2000.0 Mb/s (limit 2000) | 1800.2 Mb/s | 1800.2 Mb/s | 1800.2 Mb/s |
| Latency without back-pressure | 140 cycles | 139 cycles; 140 for the sector before a stall held for a cycle | the same | the same | the same | the same | the same |
| Setup at SS, 0.63 V, with OCV | slack at least 0 | +33.0 ps func, +394.2 ps shift | +37.9 ps func, +412.7 ps shift | +41.5 ps func at 1000 ps, +284.1 ps shift | +36.4 ps func, +359.1 ps shift | +52.4 ps func, +442.6 ps shift | +40.9 ps func, +447.5 ps shift |
| Hold at SS, TT and FF | slack at least 0 | +12.0 ps (FF) | +11.4 ps (FF) | +2.1 ps (FF) | +5.4 ps (FF) | +11.8 ps (FF) | +11.3 ps (FF) |
| Clock insertion delay, clk_det | at most 350 ps | 287.3 ps latest, 267.0 ps mean at SS | 297.7 ps latest, 276.8 ps mean at SS | 287.7 ps latest, 273.9 ps mean at SS | 241.2 ps latest, 234.7 ps mean at SS | 296.7 ps latest, 281.0 ps mean at SS, SRAM pins behind their gates included | 289.8 ps latest, 280.2 ps mean at SS, SRAM pins included |
| Clock skew, clk_det | at most 80 ps | 31.5 ps at SS, 26.8 at TT, 27.9 at FF | 30.3 ps at SS, 27.3 at TT, 26.7 at FF | 27.2 ps at SS, 21.2 at TT, 18.9 at FF | 15.3 ps at SS, 11.2 at TT, 13.5 at FF | 29.4 ps at SS, 19.1 at TT, 19.1 at FF | 19.9 ps at SS, 16.2 at TT, 18.1 at FF |
| Port registers against the mean arrival (sign-off) | within 55 ps | 12.1 ps | 10.2 ps | 9.0 ps (within 50) | 6.3 ps | 10.8 ps | 7.3 ps |
| Clock-pin slew at TT | at most 60 ps | 37.5 ps | 37.5 ps | 42.9 ps | 40.9 ps | 41.3 ps | 39.1 ps |
| Placed cells | about 48,000 | 48,501 (272 clock, 1,222 hold buffers) | 48,049 (287 clock, 1,265 hold buffers) | 47,716 (253 clock, 974 hold buffers) | 47,072 (238 clock, 1,305 hold buffers) | 48,968 (311 clock, 1,046 hold buffers) | 49,831 (285 clock, 1,294 hold buffers, 594 spare and tie cells) |
| ECO cells added and moved | at most 400 | no ECO: laid out from RTL | no ECO: laid out from RTL | no ECO: laid out from RTL | no ECO: laid out from RTL | no ECO: laid out from RTL | no ECO: laid out from RTL |
| Die area | 16,600 to 16,700 um2 | 16,656.8 um2 (182.52 x 91.26 um) | the same | the same | 13,921.1 um2 (166.86 x 83.43 um; limit 13,800 to 14,100) | the same as the fixed base | the same as the fixed base |
| Utilization | 46% at the start | 46.4% at floorplan, 52.2% final | 46.0% at floorplan (synthesized for area), 51.9% final | 46.1% at floorplan, 51.9% final | 54.9% at floorplan (55% planned; synthesized for area), 61.6% final | 46.4% at floorplan, 52.4% final | 46.4% at floorplan, 52.9% final |
| SLVT share | at most 32% | 5.1% of 48,501 cells | 4.2% of 48,049 cells | 7.7% of 47,716 cells | 4.7% of 47,072 cells | 5.6% of 48,968 cells | 5.0% of 49,831 cells |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 |
| Static IR drop per rail | at most 2% | VDD 1.26%, VSS 1.03% | VDD 1.26%, VSS 1.03% | VDD 1.40%, VSS 1.14% | VDD 1.18%, VSS 1.04% | VDD 0.80%, VSS 0.80% | VDD 0.80%, VSS 0.80% |
| Power, sustained workload at TT | at most 74.0 mW for the low-power revision | 82.9 mW | 82.9 mW | 91.8 mW at 1.0 GHz | 81.7 mW | 69.3 mW (goal at most 74.0) | 69.5 mW (goal at most 74.0), 0.2 mW above the low-power revision |
| DRC, LVS, antennas | clean | 0 markers beyond stock, LVS clean, no antenna rules in the kit | the same | the same | the same | the same | the same |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches |
| Mutants | 85% and 70% caught | 90% and 95% | 90% and 95% | 90% and 95% | 90% and 95% | 90% and 95% | 90% and 95% |
| Scan shift through every chain | every chain | 8 chains of 6,952 flops, all pass | 8 chains of 7,006 flops, all pass | 8 chains of 6,952 flops, all pass | 8 chains of 6,952 flops, all pass | 8 chains of 6,952 flops, all pass | 8 chains of 7,006 flops, the 54 spare flops included, all pass |
| Four-state reset check | no unknown output | pass | pass | pass | pass | pass | pass |
| Sector-start testbench | six runs pass, and fail with a write one cycle early or a first pair one cycle late | pass; the early and late runs fail (CI) | pass; the early and late runs fail (CI) | `start` passes at 1.0 ns | pass | pass | pass |

The six configurations are signed off at these targets in run
`release-1.9`, with nothing pending for any of them. The make run ended
`signoff: 0 of 19 steps failed`: besides the six sign-off runs, the own
checks of each configuration, the spare report and its planted fault, the
sector-start testbench on the five stacks and on the grade at 1.0 ns, the
commit-after-pad testbench, the limit and window runs, and the digests of
the six routed databases, kept in `runs/release-1.9-defs.sha256`. The
hand-off views of the six configurations and their checks passed on the same
databases, built in a second clone whose digests are equal. Each
configuration's `record` check passed against its row of `runs/signoff.csv`,
which sign-off with `--record` on the figures' checks wrote from those
databases at 7447be7 (run `release-1.9-record`). The run record is
`runs/release-1.9.rst`, the repair of the hold laps is in `runs/lap-dev.rst`,
and the earlier runs, failed ones included, in `runs/runs.rst`.

The spare revision `sova_detector_lp_spare` has the low-power revision's
function, RTL, outline, pins, macro places and grid with 54 groups of ten
spares (NAND2, NOR2, AND2, two inverters, AOI22, OAI22, AO22, a buffer and a
scan flop) and a tie-low cell, on a grid of 20.04 by 17.82 um with one more
group beside each port group and each bank's and delay pair's clock gate.
Its spare report finds every point of the standard-cell area within 14.4 um
of a spare of each kind and every spare flop on an ungated tree, and fails
when one group is removed (run `release-1.9`). The metal-only ECO stage
(`make metal-eco`) was qualified by the trial of run `metal-trial-1` on a
copy of the spare revision's database of release 1.6: a spare buffer into
the SRAM input with the least hold at FF, a NOR2 moved onto a spare 12 um
away and a register on the ungated tree moved onto a spare flop, with only
M1 to M5 and V1 to V4 changed. Its sign-off passed the frozen check and
every other check but `rtl`, which pairs registers by name and cannot follow
a register moved onto a spare; that item stands in `signoff/pending` as a
tool row, and `equiv` proves the trial's netlist equal to the spare
revision's. The trial has not been repeated on a later database; its `rtl`
item was tried again at f03e013 for this release and gave the same tool row
(8 of 6,846 registers unpaired).

What stays open is written in the run records and the documents, mainly: the
revised code and the scaling await the drive maker's and the decoder's
owners' approval; the SRAM views are typical only; the hand-off constraints
hold at SS, with the other corners' insertion delays given in the
integration notes. A stall of two or more cycles inside a hold window, or
a second stall in one window, runs one or two whole laps of 128 hold steps,
so pairs that arrive during them wait (up to 255 cycles) and the stalled
sector's pairs before the stall leave up to 396 cycles after they were
taken; so do the first pairs of a sector that cuts one stalled just before.
The cases `stall_two_gap`, `stall_late_gap` and `stall_second_gap` expect
these pairs to be taken at once and fail on the fixed base's and the ECO
revision's RTL (`make stall-window-cases`, run `stall-window`, outside CI
and sign-off). The repair is not made: with four single-port banks, two
pass engines busy in every cycle and the sector before at 139 of its 140
cycles, the sector before's last outputs and the stalled sector's first
ones share one pass, which cannot run both on time and after the stall
(run record `stall-window`). A stall cycle in which the
output FIFO has no room does not use up the held cycle, and the main bench
cannot tell this from a design that counts such a cycle as held: a
hand-made change that does so passes every run (run `lap-dev`). The side-by-side stall bench that checked the
laps at every stall length and position is not kept in the project; its
cases stand in the run records. Case `cut_apriori` holds its stated pad
count at its run's seed and at 36 of seeds 1 to 40, a pause that outlasts
the laps hides their number at the ports, and the sector-start testbench still stops its
stream by `ext_ready` for the error-energy steps of V5. Mutant 8 of the draw
(every pad step a restart) survives on an argument and a random
side-by-side run, not a proof. Synthesis varies by about 2% with any change
of the text: every configuration is synthesized at high effort, and the ECO
revision and the compact for area as well, to stay under their outlines'
ceilings (47% and 56%). A decoder must
follow the interface's two rules at a cut, which no hardware enforces. The
pad counts of two rebuild waits and of one start under back-pressure were
counted by the bench and are checked against that count, not derived
beforehand. The bench's opt-in check of the interface's wording before
release 1.4 for a commit just after a start that follows a pad run still
fails (doc/verification.rst, What is not verified). The counter wrap and
the windows of 20 and 48 bits run on RTL only. The low-power revision's
macro models let read data lapse 1.667 ns after a read, a value that serves
the 1.111 ns clock only; its gate check, limit and window runs use RTL only,
and its power leaves out glitches. The main bench cannot see a macro gate
that never stops; the gate check does. The metal-only stage rips up and
reroutes a changed net whole, and its trial ran on the spare revision's
database of release 1.6; its `rtl` item stays a tool row.

The base's RTL in `rtl/` is frozen at commit 8321cc7 and the base's layout
scripts with it, apart from the hand-off margins of the timing ECO stage
(run `base-margins`), the choice of constraints by `SDC_NAME`, the
floorplan settings by `FLOOR_SETTINGS`, the port reference by
`PORT_REFERENCE`, the spares by `SPARE_CELLS` and synthesis for area by
`SYNTH_FOR_AREA`. The error-energy fix, the
cut fix, the stream repairs, the hold laps with their repair and the late changes live only in `eco/` as
patches applied to copies; the low-power revision's own patch is in `lp/`,
the grade's files are in `fast/`, the compact's in `compact/` and the spare
revision's in `spare/`.

## Running

The project needs the `signoff` command and the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`, with
Verilator, OpenROAD, Yosys and KLayout.

The test command, which CI runs, is:

    make ci

It runs sign-off's bench checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) on the fixed base and the ECO revision, the sector-start
testbench on the fixed, ECO, compact, low-power and spare RTL and its
checks, on the fixed and ECO RTL, with a write one cycle early and a first
pair one cycle late, the
commit-after-pad testbench on the base, fixed, ECO, compact and low-power
RTL with its planted fault, and, side by side: for the fixed base, the
1.0 GHz grade and the compact, the flow through global placement with its
checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets, and for the
compact its 55% utilization and the fixed base's pin order), the
equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed DEF; for the low-power revision, sign-off's `bench` and
`coverage` checks and the gate check with its planted fault; for the spare
revision, the flow through placement with its floorplan and scan checks and
the spare report on the placement, with a group removed to see it fail. The
grade's and the compact's RTL is the fixed base's, whose bench checks run
above. `.ci/run` passed on a clean checkout of 8b9574a with an empty home
folder in 13 minutes.

`make signoff` builds the six released configurations from their RTL to
GDS (`make fix-final`, `make eco-final`, `make fast-final`, `make
compact-final`, `make lp-final`, `make spare-final`) and runs the whole
`signoff run` on `signoff/sova_detector_fix.toml`,
`signoff/sova_detector_compact.toml` and
`signoff/sova_detector_lp_spare.toml`, then on
`signoff/sova_detector_eco.toml`, `signoff/sova_detector_fast.toml` and
`signoff/sova_detector_lp.toml` (two rounds of three). It then runs the
project's own checks on each (scan shift through every chain, the
four-state reset check, clock insertion and skew at every corner, SLVT share
and the bench figures against each configuration's limits, the compact's
pin order, and the spare report with its planted fault), the sector-start
testbench at 1.111 ns and, on the grade, at 1.0 ns, the commit-after-pad
testbench, the counter wrap and saturation (`make limits`) and
`WINDOW_BITS` 20 and 48 (`make windows`) on RTL, and `make check-released`,
which prints the digests of the six routed databases, or compares them with
a record given as `RELEASED_DIGESTS`. Add `SIGNOFF_FLAGS=--release` for the
release bars. It runs outside CI; run `release-1.9` took 94 minutes on 15
cores with `make -j3 signoff THREADS=4`.

Other targets: `make bench` (the testbench in Verilator on the base's RTL),
`make bench-4state`, `make cases` and `make cases-eco` (the model's
vectors), `make model-check`, `make quality`, `make fix-final`, `make
eco-final`, `make fast-final`, `make compact-final`, `make lp-final` and
`make spare-final` (each configuration to GDS, with `-place`, `-cts`,
`-groute`, `-route`, `-check`, `-equivalence` and `-early` stages of the same
name), `make spare-report` and `make spare-report-fault` (the spares by
kind and region, their clocks and reach, and the same with a group removed,
which must fail), `make metal-eco METAL_EDITS=... METAL_START=...
METAL_OUT=...` (a metal-only fix on a routed DEF), `make pad-commit` and
`make pad-commit-fault` (the commit-after-pad testbench and its planted
fault) and `make compact-baseline` (the base's floorplan on the compact's
outline, through global route), `make fix-bench`, `make eco-bench`, `make
fast-bench` (at 1.0 ns), `make compact-bench`, `make lp-bench`, `make
spare-bench`, `make lp-gate-check` and `make lp-gate-check-fault` (the
low-power gates cycle by cycle, and a gate that never stops, which must
fail), `make start-bench`, `make fast-start-bench`, `make views` (the
hand-off views of the six released configurations), `make
check-views-fix`, `make check-views-eco`, `make check-views-fast`, `make
check-views-compact`, `make check-views-lp` and `make check-views-spare`
(the hand-off constraints alone time every endpoint), `make gate-report`
(the low-power gates' transitions, clock-pin slew and arrival, enable setup
and SRAM input hold at each corner on the sign-off parasitics), `make
port-hold PORT_REFERENCE=ff` (the flow's own hold at the scan and
register-port inputs), `make stage-clocks STAGE_BUILD=DIR` (clock figures
after a build's tree), `make crossings` (the wires across each traceback
column against its free tracks), `make region-density`, `make unit-map`,
`make compact-floorplan-report`, `make compact-pin-order`, `make
fast-groups`, `make threshold-report` (the grade's thresholds and hold
budget), `make margins`, `make fix-picture`, `make fast-picture`, `make
compact-picture`, `make lp-picture`, `make spare-picture`. Keep `build/` a link to a folder outside the checkout.
