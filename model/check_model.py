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
                                                    (0x08, 16), (0x09, -4), (0x03, 3))],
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
