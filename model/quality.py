#!/usr/bin/env python3
# Detector quality against max-log-MAP

import argparse
import sys
import time

import numpy as np

import sova_model as model
from channel import Channel

INFINITY = 1 << 40
TOP_VALUE = model.COMPAND_VALUES[model.CODE_TOP]

# expanded trellis, X = {a(2n-3) .. a(2n+1), par} after step n
EXPANDED = np.arange(64)[:, None]
NEW_BITS = np.arange(4)[None, :]
PATTERN = ((EXPANDED >> 1) << 2) | NEW_BITS
NEXT_PARITY = (EXPANDED & 1) ^ (NEW_BITS >> 1) ^ (NEW_BITS & 1)
NEXT = ((PATTERN & 31) << 1) | NEXT_PARITY
RUN_OK = np.asarray(model.RUN_OK)[PATTERN & 63]
START = np.full(64, INFINITY, dtype=np.int64)
START[[x for x in range(64) if x < 16 and x & 1 == 0]] = 0

# the four transitions into each expanded state
INCOMING = np.zeros((64, 4), dtype=np.int64)
for target in range(64):
    INCOMING[target] = np.flatnonzero(NEXT.ravel() == target)


# Bit LLRs, ln P(0)/P(1) in metric units, for sectors of equal length. The
# branch metrics are the detector's own, so both see the same quantization.
def max_log_map(bm, cw_len):
    sectors, steps, _ = bm.shape
    half = cw_len // 2

    # mask each step as the detector does
    masks = []
    for j in range(steps):
        valid = np.ones((64, 4), dtype=bool)
        if j > 0:
            valid &= RUN_OK
        if (j + 1) % half == 0 or j == steps - 1:
            valid &= NEXT_PARITY == 0
        masks.append(valid)

    # forward metrics
    alpha = np.empty((steps + 1, sectors, 64), dtype=np.int64)
    alpha[0] = START
    for j in range(steps):
        total = alpha[j][:, EXPANDED] + bm[:, j][:, PATTERN]
        total = np.where(masks[j], total, INFINITY)
        alpha[j + 1] = total.reshape(sectors, 256)[:, INCOMING].min(axis=2)

    # backward metrics and bit decisions
    beta = np.zeros((sectors, 64), dtype=np.int64)
    llr = np.empty((sectors, 2 * steps), dtype=np.int64)
    best_path = alpha[steps].min(axis=1)
    for j in range(steps - 1, -1, -1):
        branch = bm[:, j][:, PATTERN]
        total = np.where(masks[j], alpha[j][:, EXPANDED] + branch + beta[:, NEXT], INFINITY)

        # every step must see the metric of the best path
        if not np.array_equal(total.reshape(sectors, -1).min(axis=1), best_path):
            raise model.ModelError(f"max-log-MAP step {j} lost the best path")
        for position, shift in ((0, 1), (1, 0)):
            one = ((NEW_BITS >> shift) & 1).astype(bool)
            m1 = np.where(one, total, INFINITY).reshape(sectors, -1).min(axis=1)
            m0 = np.where(~one, total, INFINITY).reshape(sectors, -1).min(axis=1)
            llr[:, 2 * j + position] = m1 - m0
        beta = np.where(masks[j], branch + beta[:, NEXT], INFINITY).min(axis=2)
    return llr


def compare(bits, result, reference):
    decided = np.asarray(result.decisions)
    block = np.where(decided == 0, 1, -1) * np.asarray([model.COMPAND_VALUES[c] for c in result.codes])
    clipped = np.clip(reference, -TOP_VALUE, TOP_VALUE)
    reference_bits = (reference < 0).astype(int)
    uncertain = np.abs(reference) < TOP_VALUE
    return {
        "ber_block": np.mean(decided != bits),
        "ber_map": np.mean(reference_bits != bits),
        "mad": np.mean(np.abs(block - clipped)),
        "mad_uncertain": np.mean(np.abs(block - clipped)[uncertain]) if uncertain.any() else 0.0,
        "correlation": np.corrcoef(block, clipped)[0, 1],
        "agreement": np.mean(decided == reference_bits),
        "top_block": np.mean(np.asarray(result.codes) == model.CODE_TOP),
        "top_map": np.mean(~uncertain),
    }


def main():
    parser = argparse.ArgumentParser(description="Compare the detector with max-log-MAP on the same trellis.")
    parser.add_argument("--sectors", type=int, default=24)
    parser.add_argument("--pairs", type=int, default=2048)
    parser.add_argument("--sigma", type=float, default=10.0)
    parser.add_argument("--shifts", type=int, nargs="+", default=[6, 8])
    parser.add_argument("--windows", type=int, nargs="+", default=[32, 20, 48])
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    started = time.time()

    # draw the channel once for every configuration
    channel = Channel(args.seed)
    sectors = []
    written = []
    for _ in range(args.sectors):
        bits, samples = channel.sector(args.pairs, 128, sigma=args.sigma)
        sectors.append(model.Sector(samples, None, 0))
        written += bits
    written = np.asarray(written)
    print(f"channel: EPR4 (16, 16, -16, -16), white Gaussian noise sigma {args.sigma}, "
          f"{args.sectors} sectors of {2 * args.pairs} bits, codewords of 128 bits", flush=True)

    rows = []
    for shift in args.shifts:
        writes = [model.Write(0, model.ADDR_METRIC_SHIFT, shift - 4), model.Write(0, model.ADDR_TABLE_COMMIT, 1)]
        detector = model.Detector(args.windows[0])
        result = detector.run(sectors, writes)
        print(f"s = {shift}: detector done at {time.time() - started:.0f} s, "
              f"largest compared-sum spread {result.max_sum_spread}", flush=True)

        table = result.sectors[0].config.table
        bm = np.stack([model.sector_branch_metrics(s.samples, [0] * len(s.samples), table, False) for s in sectors])
        reference = max_log_map(bm, 128).ravel()
        print(f"s = {shift}: max-log-MAP done at {time.time() - started:.0f} s", flush=True)

        for window in args.windows:
            if window != args.windows[0]:
                result = detector.retrace(window)
            rows.append((shift, window, compare(written, result, reference)))

    # print the table
    print()
    print("  s  window  BER block  BER MAP   mean |dL|  mean |dL|, |L| < 20  correlation  sign agreement"
          "  top code block  |L| >= 20 MAP")
    for shift, window, figures in rows:
        print(f"  {shift}  {window:5d}   {figures['ber_block']:.2e}   {figures['ber_map']:.2e}  "
              f"{figures['mad']:8.3f}   {figures['mad_uncertain']:17.2f}   {figures['correlation']:10.4f}  "
              f"{figures['agreement']:14.5f}  {figures['top_block']:14.4f}  {figures['top_map']:13.4f}")
    print()
    print("command: python3 model/quality.py " + " ".join(sys.argv[1:]))
    print(f"time {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
