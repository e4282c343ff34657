#!/usr/bin/env python3
# Reference model self-test

import argparse
import contextlib
import glob
import io
import os
import sys
from fractions import Fraction

import numpy as np

import gen_cases
import reachability
import sova_model as model
from channel import EPR4, Channel

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(HERE, "..", "tests", "cases")
ECO_CASES_DIR = os.path.join(CASES_DIR, "eco")

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"  pass  {name}")
    else:
        failed += 1
        print(f"  FAIL  {name} {detail}")


def noiseless_sector(channel, pairs, cw_len, taps=EPR4, pads_after=0, apriori=False):
    bits, samples = channel.sector(pairs, cw_len, taps)
    la = [(-31 if b else 31) for b in bits] if apriori else None
    return bits, model.Sector(samples, la, pads_after)


def check_arithmetic():
    print("integer semantics")
    codes = {0: 0, 1: 1, 2: 2, 3: 2, 4: 3, 5: 3, 6: 4, 8: 4, 9: 5, 13: 5, 14: 6, 19: 6, 20: 7, 511: 7}
    check("compand thresholds", all(model.compand(d) == c for d, c in codes.items()))
    check("modular compare", model.below(1000, 10) and not model.below(10, 1000) and model.below(5, 516)
          and not model.below(516, 5) and not model.below(7, 7))

    # at exactly 512 apart each sum is below the other, hence the limit of 511
    check("modular compare is ambiguous at 512", model.below(5, 517) and model.below(517, 5))

    # y = -33 gives Z' = floor(-1056 / 64) = -17, so sq = 72 against T(0) = 0
    table = model.TableConfig()
    bm = model.sector_branch_metrics([-33, 0], [-20, 0], table, True)
    check("arithmetic shift and a priori cost", bm[0, 0] == 92, f"got {bm[0, 0]}")
    bm = model.sector_branch_metrics([-33, 0], [-32, 0], table, True)
    check("branch metric saturates at 100 with La = -32", bm[0, 0] == 100, f"got {bm[0, 0]}")

    # a predictor of 5/32 makes G odd, so -T(~q) differs from G(q) >>> s
    table = model.TableConfig(pred=(5, 0))
    entries = table.table()
    references = table.references()
    flags = table.inexact()
    mirrored = [q for q in range(32, 64) if references[q] != -entries[~q & 31] - int(flags[~q & 31])]
    check("mirrored references use -T(~q), less one where the entry is inexact", not mirrored)
    check(f"{sum(flags)} of 32 entries are inexact at this setting", 0 < sum(flags) < 32)
    taps_h = table.whitened_target()
    direct = [sum(taps_h[j] * (2 * ((q >> j) & 1) - 1) for j in range(6)) >> table.shift for q in range(64)]
    check("every reference equals G(q) >>> s", direct == references)
    sharing = [q for q in range(32, 64) if direct[q] != -entries[~q & 31]]
    check(f"plain negation would miss {len(sharing)} mirrored references", len(sharing) > 0)

    cases = [((0, 7, 31), 0), ((0, 6, 31), -17), ((1, 7, -32), 0), ((0, 3, -32), 31), ((1, 0, 0), 0),
             ((1, 7, 0), -20), ((0, 7, -5), 25)]
    check("extrinsic limits and top-code rule", all(model.extrinsic(*a) == e for a, e in cases))


def check_noiseless():
    print("noiseless sectors")
    runs = [
        ("reset configuration, back to back", [], [(600, 128, EPR4, 0, False), (333, 128, EPR4, 0, False)]),
        ("codeword 40, short last codewords", [model.Write(0, model.ADDR_CW_LEN, 40)],
         [(401, 40, EPR4, "full", False), (410, 40, EPR4, 7, False), (64, 40, EPR4, 0, False)]),
        ("predictor, other taps, s = 7",
         [model.Write(0, a, v & 0x3F) for a, v in ((0x04, 12), (0x05, 20), (0x06, -12), (0x07, -20),
                                                    (0x08, 16), (0x09, -4), (0x03, 3), (0x12, 1))],
         [(500, 128, (12, 20, -12, -20), 0, False), (500, 128, (12, 20, -12, -20), 0, False)]),
        ("a priori on", [model.Write(0, model.ADDR_CTRL, 1)], [(700, 128, EPR4, 0, True)]),
    ]
    for name, writes, layout in runs:
        channel = Channel(11)
        written = []
        sectors = []
        for pairs, cw_len, taps, pads, apriori in layout:
            bits, sector = noiseless_sector(channel, pairs, cw_len, taps, pads, apriori)
            written += bits
            sectors.append(sector)
        result = model.Detector().run(sectors, writes)
        errors = sum(a != b for a, b in zip(result.decisions, written))
        check(f"{name}: {len(written)} bits decoded without error", errors == 0 and len(result.decisions) == len(written),
              f"{errors} errors")
        check(f"{name}: bound checked, largest spread {result.max_sum_spread}",
              0 < result.max_sum_spread <= model.SUM_LIMIT)


def check_pad_latency():
    print("pad run length")
    channel = Channel(12)
    sectors = []
    for pads in ("full", "full", 0):
        bits, samples = channel.sector(300, 128, sigma=10.0)
        sectors.append(model.Sector(samples, None, pads))
    outputs = [model.Detector(pad_latency=latency).run(sectors).outputs for latency in (120, 136, 150)]
    check("outputs do not depend on the pad latency P", outputs[0] == outputs[1] == outputs[2])


def check_bound_fires():
    print("compared-sum check")
    case, result, _ = gen_cases.build("r3", model.WINDOW_DEFAULT)
    check(f"r3 case reaches {result.max_sum_spread}", result.max_sum_spread == 500)
    saved = model.BM_MAX
    model.BM_MAX = 128
    try:
        model.Detector().run(case.sectors, case.writes)
        fired = False
    except model.ModelError as error:
        fired = "compared sums differ" in str(error)
        print(f"        {error}")
    finally:
        model.BM_MAX = saved
    check("a branch cap of 128 stops the model", fired)


def table_writes(taps, pred, shift):
    writes = [model.Write(0, a, v & 0x3F) for a, v in zip(model.ADDR_TAP + model.ADDR_PRED, taps + pred)]
    writes.append(model.Write(0, model.ADDR_METRIC_SHIFT, shift - 4))
    writes.append(model.Write(0, model.ADDR_TABLE_COMMIT, 1))
    return writes


def check_end_entries():
    print("end entries (R14)")
    channel = Channel(13)
    sectors = []
    for pairs, pads in ((300, 0), (257, "full"), (200, 0), (333, 0), (128, "full"), (411, 0)):
        sectors.append(model.Sector(channel.sector(pairs, 128, sigma=10.0)[1], None, pads))
    result = model.Detector().run(sectors, table_writes(EPR4, (0, 0), 8))

    # rebuild the codes of the last three bits from the final path metrics
    mismatches = []
    close = 0
    end = 0
    for number, (sector, report) in enumerate(zip(sectors, result.sectors)):
        end += 2 * sector.pairs
        metrics = report.final_metrics
        best = report.final_best
        expected = []
        for k, bit in ((end - 3, 2), (end - 2, 4), (end - 1, 8)):
            if result.decisions[k] != int(bool(best & bit)):
                mismatches.append(f"sector {number} bit {k}: decision differs from the best final state")
            gaps = [(metrics[s] - metrics[best]) % model.PM_MODULUS
                    for s in range(model.NUM_STATES) if metrics[s] is not None and (s ^ best) & bit]
            expected.append(model.compand(min(gaps)) if gaps else model.CODE_TOP)
        if result.codes[end - 3:end] != expected:
            mismatches.append(f"sector {number}: codes {result.codes[end - 3:end]}, from the metrics {expected}")
        close += all(code < model.CODE_TOP for code in expected)
    print(f"        {close} of {len(sectors)} sectors have all three end gaps below 20")
    check("a sector ends with close final states", close > 0)
    check("last three codes equal the compand code of the final metric gaps", not mismatches,
          "; ".join(mismatches[:3]))


def written_path_costs(samples, bits, earlier, table):
    # the first step's start survivor choice stands for the two oldest bits
    bm = model.sector_branch_metrics(samples, [0] * len(samples), table, False)
    history = list(earlier) + bits
    costs = []
    for j in range(len(samples) // 2):
        pattern = 0
        for k in range(2 * j - 5, 2 * j + 2):
            pattern = (pattern << 1) | (history[k + 3] if k >= -3 else 0)
        costs.append(int(bm[j, pattern]))
    return costs


def check_first_step():
    print("first step of a sector (R16)")
    taps = (12, 22, -10, -24)
    pred = (16, -6)

    # noiseless sectors back to back, each with the previous one's bits before it
    channel = Channel(21)
    table = model.TableConfig(taps, pred, 7)
    sectors = []
    written = []
    costly = []
    for number in range(8):
        earlier = channel.bits[-3:]
        bits, samples = channel.sector(100, 128, taps)
        costs = written_path_costs(samples, bits, earlier, table)
        costly += [(number, j, c) for j, c in enumerate(costs) if c]
        sectors.append(model.Sector(samples, None, 0))
        written += bits
    check("noiseless sectors with a predictor: written path costs 0 in every step, the first included",
          not costly, f"sector, step, cost {costly[:4]}")
    result = model.Detector().run(sectors, table_writes(taps, pred, 7))
    errors = sum(a != b for a, b in zip(result.decisions, written))
    check("those sectors decoded without error", errors == 0, f"{errors} errors")

    # the same sector after two different ones of the same length
    _, before_one = channel.sector(300, 128, taps, 8.0, 0.5)
    _, before_two = channel.sector(300, 128, taps, 8.0, 0.5)
    bits, samples = channel.sector(300, 128, taps)
    outputs = []
    for before in (before_one, before_two):
        run = [model.Sector(before, None, 0), model.Sector(samples, None, 0)]
        outputs.append(model.Detector().run(run, table_writes(taps, pred, 8)).outputs[300:])
    check("a sector's outputs do not depend on the samples before it", outputs[0] == outputs[1],
          f"{sum(a != b for a, b in zip(*outputs))} pairs differ")


def check_commit():
    print("table commit (R17)")
    case, result, _ = gen_cases.build("commit", model.WINDOW_DEFAULT)
    tables = [report.config.table for report in result.sectors]
    check("sector 1, between the staged writes and the commit, runs the old set",
          tables[1] == model.TableConfig(EPR4, (0, 0), 8), f"got {tables[1]}")
    check("sector 2 runs the committed set without the later staged shift",
          tables[2] == model.TableConfig(gen_cases.COMMIT_TAPS, gen_cases.COMMIT_PRED, 8), f"got {tables[2]}")
    check("sector 3 runs the set of the commit that restarted the rebuild",
          tables[3] == model.TableConfig(gen_cases.COMMIT_TAPS, (16, gen_cases.COMMIT_PRED[1]), 9), f"got {tables[3]}")

    # the same writes issued together at their commits give the same outputs
    commits = sorted(w.pairs_taken for w in case.writes if w.address == model.ADDR_TABLE_COMMIT)
    moved = []
    for write in case.writes:
        if write.address in model.TABLE_ADDRESSES:
            due = min(c for c in commits if c > write.pairs_taken)
            moved.append(model.Write(due, write.address, write.data))
        else:
            moved.append(write)
    moved.sort(key=lambda w: (w.pairs_taken, w.address == model.ADDR_TABLE_COMMIT))
    together = model.Detector().run(case.sectors, moved)
    check("staged writes act only at their commit", together.outputs == result.outputs,
          f"{sum(a != b for a, b in zip(together.outputs, result.outputs))} pairs differ")


def check_cuts():
    print("cut sectors")
    case = gen_cases.Case("cut", 3)
    case.add(100, sigma=6.0, cut=70)
    case.add(100, sigma=6.0)
    result = model.Detector().run(case.sectors)
    cut, whole = result.sectors
    check("a cut sector's pairs carry no ext_last", not any(w >> 15 & 1 for w in result.outputs[:70]))
    check("the cutting sector starts with ext_first and ends with ext_last",
          result.outputs[70] >> 14 & 1 == 1 and result.outputs[-1] >> 15 & 1 == 1)
    check("a cut sector ends no codeword at the cut and is not counted",
          (cut.cw_count, cut.sec_count, whole.cw_count, whole.sec_count) == (1, 0, 3, 1),
          f"counts {cut.cw_count} {cut.sec_count} {whole.cw_count} {whole.sec_count}")
    check("a cut sector reports no error energy", cut.error_energy == 0 and whole.error_energy > 0)
    check("the cutting sector starts with a restart step", model.Detector(keep_words=True).run(case.sectors).words[70] >> 129 & 1 == 1)
    try:
        model.Detector().run(case.sectors[:1])
        refused = False
    except model.ModelError:
        refused = True
    check("a cut sector with no sector after it is refused", refused)


def check_holds():
    print("hold steps")
    channel = Channel(13)
    sectors = []
    for pads in (10, 0):
        _, samples = channel.sector(100, 128, sigma=10.0)
        sectors.append(model.Sector(samples, None, pads))
    plain = model.Detector(keep_words=True).run(sectors)

    # The last step of sector 0 is step 99, and pair 5 of sector 1 follows 10 pad steps and 5 real ones,
    # so the hold window has 136 - 15 advances left: one lap.
    sectors[1].holds = {5: "fill"}
    detector = model.Detector(keep_words=True)
    result = detector.run(sectors)
    check("a stall inside the hold window runs one lap of 128 hold steps",
          result.sectors[1].holds == {5: model.LAP_STEPS}, f"got {result.sectors[1].holds}")
    check("hold steps write no word", result.words == plain.words)
    check("hold steps leave the outputs as they are without the stall", result.outputs == plain.outputs)

    # Pair 1 right after the sector before leaves 134 advances, more than a lap: two laps.
    sectors[1].holds = {}
    sectors[0].pads_after = 0
    plain = model.Detector().run(sectors)
    sectors[1].holds = {1: "fill"}
    result = model.Detector().run(sectors)
    check("a stall with more than a lap of the hold window left runs two laps",
          result.sectors[1].holds == {1: 2 * model.LAP_STEPS}, f"got {result.sectors[1].holds}")
    check("two laps leave the outputs as they are", result.outputs == plain.outputs)

    sectors[1].holds = {1: model.LAP_STEPS}
    try:
        model.Detector().run(sectors)
        refused = False
    except model.ModelError:
        refused = True
    check("a hold count other than the laps due is refused", refused)

    # A sector cut after 20 pairs that stalls at pair 5 runs two laps, and the sector that cuts it stalls at its
    # pair 3. The cut sector's laps left its steps where they stood, so its last step is 3 steps old and the
    # window has 133 advances left: two laps again.
    _, samples = channel.sector(20, 128, sigma=10.0)
    cut = model.Sector(samples, None, 0, cut=True)
    _, samples = channel.sector(100, 128, sigma=10.0)
    chain = [sectors[0], cut, model.Sector(samples, None, 0)]
    plain = model.Detector().run(chain)
    chain[1].holds = {5: "fill"}
    chain[2].holds = {3: "fill"}
    result = model.Detector().run(chain)
    check("a stall after a cut counts the window from the cut sector's last step, without its laps",
          result.sectors[1].holds == {5: 2 * model.LAP_STEPS} and result.sectors[2].holds == {3: 2 * model.LAP_STEPS},
          f"got {result.sectors[1].holds} and {result.sectors[2].holds}")
    check("the laps of both stalls leave the outputs as they are", result.outputs == plain.outputs)


def check_vectors(names, revision="base"):
    print("vectors" if revision == "base" else "ECO vectors")
    directory = ECO_CASES_DIR if revision == "eco" else CASES_DIR
    target = "make cases-eco" if revision == "eco" else "make cases"
    for name in names:
        stem = os.path.join(directory, name)
        if not os.path.exists(stem + ".in.hex"):
            check(f"{name} vectors present", False, f"(run {target})")
            continue
        sectors, writes = model.read_case(stem)
        result = model.Detector(revision=revision).run(sectors, writes)
        expected = model.read_hex(stem + ".out.hex")
        check(f"{name}: model reproduces {len(expected)} output pairs from the files", result.outputs == expected)

        # an ECO copy of a base case plays the same pairs and writes
        base_stem = os.path.join(CASES_DIR, name)
        # The sector-start case writes CTRL[1] as well in the ECO revision.
        if revision == "eco" and name in gen_cases.CASES:
            suffixes = (".in.hex",) if name in gen_cases.DIRECTED_CASES else (".in.hex", ".cfg.hex")
            same = all(model.read_hex(stem + suffix) == model.read_hex(base_stem + suffix) for suffix in suffixes)
            for suffix in (".pad.hex", ".sched.hex"):
                if os.path.exists(base_stem + suffix) or os.path.exists(stem + suffix):
                    same &= os.path.exists(stem + suffix) and os.path.exists(base_stem + suffix) and \
                        model.read_hex(stem + suffix) == model.read_hex(base_stem + suffix)
            check(f"{name}: same sample pairs{'' if len(suffixes) == 1 else ' and writes'} as the base case", same)


# ECO revision

# 3/4 rounded to nearest, ties away from zero, from exact fractions
def scaled_directly(raw):
    quarter = Fraction(3 * abs(raw), 4)
    magnitude = int(quarter + Fraction(1, 2))
    return -magnitude if raw < 0 else magnitude


def extrinsic_directly(bit, code, la, scale):
    value = model.COMPAND_VALUES[code]
    raw = (-value if bit else value) - la
    ext = max(-31, min(31, scaled_directly(raw) if scale else raw))
    if code == model.CODE_TOP and (ext > 0 if bit else ext < 0):
        ext = 0
    return ext


def clear_scale(writes):
    return [model.Write(w.pairs_taken, w.address, w.data & ~2 if w.address == model.ADDR_CTRL else w.data)
            for w in writes]


def scaled_mismatches(case, scaled, unscaled):
    # recompute every output of the scaled run from the unscaled decisions and codes
    mismatches = []
    position = 0
    for report, sector in zip(scaled.sectors, case.sectors):
        for k in range(2 * sector.pairs):
            la = sector.apriori[k] if report.config.apr_en else 0
            bit = unscaled.decisions[position + k]
            code = unscaled.codes[position + k]
            expected = extrinsic_directly(bit, code, la, report.config.llr_scale)
            if scaled.extrinsic[position + k] != expected:
                mismatches.append((position + k, scaled.extrinsic[position + k], expected))
        position += 2 * sector.pairs
    return mismatches


def boundary_runs(decisions, case, sectors):
    # three transitions ending next to a codeword or sector end, from the bit positions alone
    found = []
    start = 0
    for number, (sector, report) in enumerate(zip(case.sectors, sectors)):
        bits = decisions[start:start + 2 * sector.pairs]
        cw_len = report.config.cw_len
        positions = set()
        for end in list(range(cw_len, len(bits), cw_len)) + [len(bits)]:
            positions |= set(range(end - 2, min(end + 2, len(bits))))
        for k in sorted(positions):
            window = bits[k - 3:k + 1]
            if all(window[i] != window[i + 1] for i in range(3)):
                found.append((number, k))
        start += len(bits)
    return found


def expected_boundary_steps(case, sectors):
    count = 0
    for sector, report in zip(case.sectors, sectors):
        half = report.config.cw_len // 2
        ends = [(j + 1) % half == 0 or j == sector.pairs - 1 for j in range(sector.pairs)]
        count += sum(ends[j] or ends[j - 1] for j in range(1, sector.pairs))
    return count


def check_eco():
    print("ECO revision")

    # scaling examples, and the rule against exact fractions over the whole range
    examples = {1: 1, 2: 2, 3: 2, 6: 5, -2: -2, -6: -5, 40: 30, 41: 31, 42: 31, 52: 31, -51: -31}
    got = {raw: max(-31, min(31, model.scale_three_quarters(raw))) for raw in examples}
    check("scaling examples, ties away from zero and the clamp", got == examples, f"got {got}")
    check("scaling equals 3/4 rounded half away from zero for -52..+52",
          all(model.scale_three_quarters(raw) == scaled_directly(raw) for raw in range(-52, 53)))
    check("scaling is symmetric about zero and keeps every nonzero value nonzero",
          all(model.scale_three_quarters(-raw) == -model.scale_three_quarters(raw)
              and (model.scale_three_quarters(raw) != 0) == (raw != 0) for raw in range(53)))

    # CTRL[1] is reserved in the base and honoured in the ECO revision
    case, scaled, _ = gen_cases.build("scaling", model.WINDOW_DEFAULT, "eco")
    readback = {}
    for revision in model.REVISIONS:
        detector = model.Detector(revision=revision)
        detector.run(case.sectors[:1], [model.Write(1, model.ADDR_CTRL, 0xFFFF)])
        readback[revision] = detector.registers[model.ADDR_CTRL]
    check("CTRL reads 0x0001 in the base and 0x0003 in the ECO revision after writing 0xFFFF",
          readback == {"base": 1, "eco": 3}, f"got {readback}")
    base = model.Detector().run(case.sectors, case.writes)
    base_cleared = model.Detector().run(case.sectors, clear_scale(case.writes))
    check("the base ignores CTRL[1]", base.outputs == base_cleared.outputs)

    # recompute the scaled outputs from an unscaled run
    detector = model.Detector(keep_words=True, revision="eco")
    unscaled = detector.run(case.sectors, clear_scale(case.writes))
    check("CTRL[1] changes no decision and no reliability code",
          unscaled.decisions == scaled.decisions and unscaled.codes == scaled.codes)
    mismatches = scaled_mismatches(case, scaled, unscaled)
    check(f"scaling: {len(scaled.extrinsic)} outputs equal a direct computation from the unscaled run",
          not mismatches, f"(bit, model, direct) {mismatches[:3]}")
    mismatches = scaled_mismatches(case, unscaled, unscaled)
    check("unscaled outputs equal the direct computation", not mismatches, f"{mismatches[:3]}")

    # the comparison fails when the scaling truncates
    saved = model.scale_three_quarters
    model.scale_three_quarters = lambda raw: (3 * raw) // 4 if raw >= 0 else -((-3 * raw) // 4)
    try:
        wrong = model.Detector(revision="eco").run(case.sectors, case.writes)
    finally:
        model.scale_three_quarters = saved
    mismatches = scaled_mismatches(case, wrong, unscaled)
    check(f"the direct computation catches a truncating scaling ({len(mismatches)} outputs)", len(mismatches) > 0)

    # bit 137 of the decision word carries llr_scale
    scaled_words = model.Detector(keep_words=True, revision="eco")
    scaled_words.run(case.sectors, case.writes)
    flags = [bool(scaled_words.word_value(n) >> 137) for n in range(scaled.steps)]
    expected = []
    for number, report in enumerate(scaled.sectors):
        following = scaled.sectors[number + 1].first_step if number + 1 < len(scaled.sectors) else scaled.steps
        expected += [report.config.llr_scale] * (following - report.first_step)
    check("decision word bit 137 holds llr_scale in every step, pads included", flags == expected)
    check("decision word bit 137 is 0 without CTRL[1]",
          not any(detector.word_value(n) >> 137 for n in range(unscaled.steps)))

    # decisions next to codeword ends obey the boundary limit in the ECO revision only
    case, eco, _ = gen_cases.build("boundary", model.WINDOW_DEFAULT, "eco")
    base = model.Detector().run(case.sectors, case.writes)
    check("boundary steps are those that end a codeword or follow one",
          eco.boundary_steps == expected_boundary_steps(case, eco.sectors),
          f"{eco.boundary_steps} against {expected_boundary_steps(case, eco.sectors)}")
    runs = boundary_runs(eco.decisions, case, eco.sectors)
    check("ECO decisions hold no run of three transitions next to a codeword end", not runs, f"{runs[:4]}")
    runs = boundary_runs(base.decisions, case, base.sectors)
    print(f"        base decisions hold {len(runs)} such runs")
    check("the same check finds the runs that the base keeps", len(runs) > 0)
    saved = model.BOUNDARY_OK
    model.BOUNDARY_OK = [True] * len(saved)
    try:
        unmasked = model.Detector(revision="eco").run(case.sectors, case.writes)
    finally:
        model.BOUNDARY_OK = saved
    check("with the boundary mask open the ECO revision gives the base outputs", unmasked.outputs == base.outputs)


def run_reachability(arguments):
    saved = sys.argv
    sys.argv = [saved[0]] + arguments
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = reachability.main()
    finally:
        sys.argv = saved
    for line in output.getvalue().splitlines():
        if line.startswith(("reachability depth", "compared sums")):
            print(f"        {line}")
    print(f"        proof exits with status {status}")
    return status


def check_reachability():
    print("reachability")
    check("base: reachability depth within 4", run_reachability([]) == 0)
    check("ECO: reachability depth within 4 with the boundary mask", run_reachability(["--revision", "eco"]) == 0)
    check("base: a run limit of one transition fails", run_reachability(["--max-transitions", "1"]) == 1)
    check("base: a branch cap of 128 fails", run_reachability(["--branch-cap", "128"]) == 1)
    check("ECO: a boundary limit of one transition fails",
          run_reachability(["--revision", "eco", "--boundary-transitions", "1"]) == 1)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--all-vectors", action="store_true", help="replay every case, not only the short ones")
    args = parser.parse_args()
    np.seterr(all="raise")

    check_arithmetic()
    check_noiseless()
    check_pad_latency()
    check_bound_fires()
    check_end_entries()
    check_first_step()
    check_commit()
    check_eco()
    check_cuts()
    check_holds()
    if args.all_vectors:
        names = sorted(os.path.basename(p)[:-len(".in.hex")] for p in glob.glob(os.path.join(CASES_DIR, "*.in.hex")))
        eco_names = list(gen_cases.ALL_CASES)
    else:
        names = ["resets", "r3", "cuts", "stall_gap"]
        eco_names = ["resets", "r3", "boundary", "scaling", "cut_runs", "stall_gap"]
    check_vectors(names)
    check_vectors(eco_names, "eco")
    check_reachability()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
