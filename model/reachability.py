#!/usr/bin/env python3
# Reachability depth of the masked trellis

import argparse
import itertools
import sys

import sova_model as model

CLASSES = ("restart", "run", "cw_end", "pad")
MAX_DEPTH = 4
DEPTH_SEARCH = 8


def run_ok_table(max_transitions):
    width = max_transitions + 2
    patterns = {int(("10" * 4)[:width], 2), int(("01" * 4)[:width], 2)}
    mask = (1 << width) - 1
    table = []
    for pattern in range(128):
        newer = (pattern >> 1) & mask
        older = pattern & mask
        table.append(newer not in patterns and older not in patterns)
    return table


class Trellis:

    def __init__(self, max_transitions):
        self.run_ok = run_ok_table(max_transitions)

    def transition_ok(self, survivor, candidate, state, cls):
        if cls in ("run", "cw_end"):
            pattern = model.SURVIVOR_HIGH[survivor] | model.BRANCH_LOW[state][candidate]
            if not self.run_ok[pattern]:
                return False
        if cls == "cw_end" and state & 1:
            return False
        return True

    def successors(self, extended, cls):
        # extended states are (state, survivor choice d)
        if cls == "restart":
            extended = {(s, 0) for s in range(model.NUM_STATES) if s & 1 == 0}
            cls = "pad"
        result = set()
        for state in range(model.NUM_STATES):
            for c in range(4):
                p = model.PREDECESSOR[state][c]
                for (q, d) in extended:
                    if q == p and self.transition_ok(d, c, state, cls):
                        result.add((state, c))
        return result

    def closure(self, start, classes):
        reached = set(start)
        frontier = set(start)
        while frontier:
            new = set()
            for cls in classes:
                new |= self.successors(frontier, cls)
            frontier = new - reached
            reached |= frontier
        return reached

    def start_sets(self):
        after_restart = self.successors(set(), "restart")
        real = self.closure(after_restart, ("run", "cw_end"))
        pads = self.closure(after_restart, ("pad",))
        return {
            "restart": after_restart,
            "run": self.successors(real, "run"),
            "cw_end": self.successors(real, "cw_end"),
            "pad": pads,
        }

    def bounded_step(self, bounded, alive, cls, robust):
        # a state joins when one of its candidates comes from a bounded state, for
        # every survivor choice that state may hold (robust) or for one (optimistic)
        result = set()
        for state in range(model.NUM_STATES):
            for c in range(4):
                p = model.PREDECESSOR[state][c]
                if p not in bounded:
                    continue
                choices = [d for (q, d) in alive if q == p]
                checks = [self.transition_ok(d, c, state, cls) for d in choices]
                if checks and (all(checks) if robust else any(checks)):
                    result.add(state)
                    break
        return result


def windows(depth):
    for first in ("restart", "run", "cw_end"):
        for rest in itertools.product(("run", "cw_end"), repeat=depth):
            yield (first,) + rest
    yield ("pad",) * (depth + 1)


def covered(trellis, starts, sequence, robust):
    alive_start = starts[sequence[0]]
    failures = []
    for best in sorted({s for s, _ in alive_start}):
        bounded = {best}
        alive = alive_start
        for cls in sequence[1:]:
            bounded = trellis.bounded_step(bounded, alive, cls, robust)
            alive = trellis.successors(alive, cls)
        missing = {s for s, _ in alive} - bounded
        if missing:
            failures.append((best, sorted(missing)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Prove the reachability depth that bounds the compared sums.")
    parser.add_argument("--max-transitions", type=int, default=3,
                        help="longest transition run that the mask allows (3 in the design)")
    parser.add_argument("--branch-cap", type=int, default=model.BM_MAX,
                        help="branch metric saturation value (100 in the design)")
    args = parser.parse_args()
    if not 1 <= args.max_transitions <= 4:
        parser.error("--max-transitions must be 1 to 4")

    trellis = Trellis(args.max_transitions)
    if args.max_transitions == 3 and trellis.run_ok[:64] != model.RUN_OK:
        print("FAIL: proof mask differs from the model mask")
        return 1
    print(f"run mask: at most {args.max_transitions} transitions in a row, branch cap {args.branch_cap}")

    # list the extended states that can be alive
    starts = trellis.start_sets()
    for cls in CLASSES:
        states = {s for s, _ in starts[cls]}
        print(f"  after a {cls:7s} step: {len(starts[cls]):2d} extended states, {len(states):2d} states can be alive")

    # search every window for the first depth that covers all live states
    print("  windows with a restart inside need no search, because every live metric")
    print("  is then at most one branch cap per step above the restart's start value 0")
    depth = {}
    for robust in (True, False):
        label = "robust" if robust else "optimistic"
        depth[robust] = None
        for k in range(1, DEPTH_SEARCH + 1):
            count = 0
            worst = None
            for sequence in windows(k):
                count += 1
                failures = covered(trellis, starts, sequence, robust)
                if failures and worst is None:
                    worst = (sequence, failures[0])
            status = "covered" if worst is None else \
                f"not covered, e.g. {' '.join(worst[0])} from state {worst[1][0]} misses {worst[1][1]}"
            print(f"  {label:10s} depth {k}: {count:4d} windows, {status}")
            if worst is None:
                depth[robust] = k
                break

    proven = depth[True]
    lower = depth[False]
    if proven is None:
        print(f"FAIL: some live state is not reached within {DEPTH_SEARCH} steps")
        return 1
    bound = (proven + 1) * args.branch_cap
    print(f"reachability depth D = {proven} (no smaller depth holds even with favourable survivors: {lower})")
    print(f"compared sums differ by at most (D + 1) x {args.branch_cap} = {bound}, limit {model.SUM_LIMIT}")
    if proven > MAX_DEPTH or bound > model.SUM_LIMIT:
        print("FAIL: the compared-sum bound does not hold")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
