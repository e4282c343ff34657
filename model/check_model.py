#!/usr/bin/env python3
# Reference model self-test

import argparse
import glob
import os
import sys

import numpy as np

import gen_cases
import reachability
import sova_model as model
from channel import EPR4, Channel

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(HERE, "..", "tests", "cases")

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
    mirrored = [q for q in range(32, 64) if references[q] != -entries[~q & 31]]
    check("mirrored references use -T(~q)", not mirrored)
    taps_h = table.whitened_target()
    direct = [sum(taps_h[j] * (2 * ((q >> j) & 1) - 1) for j in range(6)) >> table.shift for q in range(64)]
    differs = [q for q in range(32, 64) if direct[q] != references[q]]
    check(f"mirror rounding differs from G(q) >>> s for {len(differs)} patterns", len(differs) > 0)
    check("direct patterns use T", direct[:32] == references[:32])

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


def check_vectors(names):
    print("vectors")
    for name in names:
        stem = os.path.join(CASES_DIR, name)
        if not os.path.exists(stem + ".in.hex"):
            check(f"{name} vectors present", False, "(run make cases)")
            continue
        sectors, writes = model.read_case(stem)
        result = model.Detector().run(sectors, writes)
        expected = model.read_hex(stem + ".out.hex")
        check(f"{name}: model reproduces {len(expected)} output pairs from the files", result.outputs == expected)


def check_reachability():
    print("reachability")
    saved = sys.argv
    sys.argv = [saved[0]]
    try:
        status = reachability.main()
    finally:
        sys.argv = saved
    check("reachability depth within 4", status == 0)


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
    if args.all_vectors:
        names = sorted(os.path.basename(p)[:-len(".in.hex")] for p in glob.glob(os.path.join(CASES_DIR, "*.in.hex")))
    else:
        names = ["resets", "r3"]
    check_vectors(names)
    check_reachability()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
