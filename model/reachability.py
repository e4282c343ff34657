#!/usr/bin/env python3
# Reachability depth of the masked trellis

import argparse
import sys

import sova_model as model

MAX_DEPTH = 4
DEPTH_SEARCH = 8

# Classes that may follow each real step class. In the ECO revision the step
# after a codeword end is a boundary step unless it ends a codeword itself,
# and no other step is one.
FOLLOWERS = {
    "base": {
        "restart": ("run", "cw_end"),
        "run": ("run", "cw_end"),
        "cw_end": ("run", "cw_end"),
    },
    "eco": {
        "restart": ("run", "cw_end"),
        "run": ("run", "cw_end"),
        "boundary": ("run", "cw_end"),
        "cw_end": ("boundary", "cw_end"),
    },
}


# the (state, candidate) pairs that each state is a predecessor of
SUCCESSORS = [[(s, c) for s in range(model.NUM_STATES) for c in range(4) if model.PREDECESSOR[s][c] == q]
              for q in range(model.NUM_STATES)]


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

    def __init__(self, max_transitions, revision="base", boundary_transitions=2, any_order=False):
        self.run_ok = run_ok_table(max_transitions)
        self.revision = revision
        self.followers = dict(FOLLOWERS[revision])
        if any_order:
            real = tuple(cls for cls in self.followers if cls != "restart")
            self.followers = {cls: real for cls in self.followers}
        self.classes = tuple(self.followers) + ("pad",)
        self.boundary_ok = run_ok_table(boundary_transitions) if revision == "eco" else None

    def transition_ok(self, survivor, candidate, state, cls):
        if cls in ("run", "boundary", "cw_end"):
            pattern = model.SURVIVOR_HIGH[survivor] | model.BRANCH_LOW[state][candidate]
            if not self.run_ok[pattern]:
                return False

            # every ECO codeword end is also a boundary step
            if self.boundary_ok is not None and cls in ("boundary", "cw_end") and not self.boundary_ok[pattern]:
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
        for (q, d) in extended:
            for state, c in SUCCESSORS[q]:
                if self.transition_ok(d, c, state, cls):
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
        starts = {cls: set() for cls in self.followers}
        starts["restart"] = set(after_restart)

        # follow the class order until no step class gains an extended state
        changed = True
        while changed:
            changed = False
            for cls, followers in self.followers.items():
                for follower in followers:
                    reached = self.successors(starts[cls], follower)
                    if not reached <= starts[follower]:
                        starts[follower] |= reached
                        changed = True
        starts["pad"] = self.closure(after_restart, ("pad",))
        return starts

    def bounded_step(self, bounded, alive, cls, robust):
        # a state joins when one of its candidates comes from a bounded state, for
        # every survivor choice that state may hold (robust) or for one (optimistic)
        choices_of = {}
        for q, d in alive:
            choices_of.setdefault(q, []).append(d)
        result = set()
        for state in range(model.NUM_STATES):
            for c in range(4):
                p = model.PREDECESSOR[state][c]
                if p not in bounded:
                    continue
                choices = choices_of.get(p, [])
                checks = [self.transition_ok(d, c, state, cls) for d in choices]
                if checks and (all(checks) if robust else any(checks)):
                    result.add(state)
                    break
        return result


def windows(trellis, depth):
    for first in trellis.followers:
        sequences = [(first,)]
        for _ in range(depth):
            sequences = [s + (cls,) for s in sequences for cls in trellis.followers[s[-1]]]
        yield from sequences
    yield ("pad",) * (depth + 1)


def covered(trellis, starts, sequence, robust):
    alive_sets = [starts[sequence[0]]]
    for cls in sequence[1:]:
        alive_sets.append(trellis.successors(alive_sets[-1], cls))
    failures = []
    for best in sorted({s for s, _ in alive_sets[0]}):
        bounded = {best}
        for alive, cls in zip(alive_sets, sequence[1:]):
            bounded = trellis.bounded_step(bounded, alive, cls, robust)
        missing = {s for s, _ in alive_sets[-1]} - bounded
        if missing:
            failures.append((best, sorted(missing)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Prove the reachability depth that bounds the compared sums.")
    parser.add_argument("--max-transitions", type=int, default=3,
                        help="longest transition run that the mask allows (3 in the design)")
    parser.add_argument("--branch-cap", type=int, default=model.BM_MAX,
                        help="branch metric saturation value (100 in the design)")
    parser.add_argument("--revision", choices=model.REVISIONS, default="base",
                        help="base, or eco for the run limit next to codeword boundaries")
    parser.add_argument("--boundary-transitions", type=int, default=2,
                        help="longest transition run that the ECO boundary mask allows (2 in the design)")
    parser.add_argument("--any-order", action="store_true",
                        help="let real step classes follow each other in any order, a superset of the design")
    args = parser.parse_args()
    if not 1 <= args.max_transitions <= 4:
        parser.error("--max-transitions must be 1 to 4")
    if not 1 <= args.boundary_transitions <= 4:
        parser.error("--boundary-transitions must be 1 to 4")

    trellis = Trellis(args.max_transitions, args.revision, args.boundary_transitions, args.any_order)
    if args.max_transitions == 3 and trellis.run_ok[:64] != model.RUN_OK:
        print("FAIL: proof mask differs from the model mask")
        return 1
    if args.revision == "eco" and args.boundary_transitions == 2 and trellis.boundary_ok[:32] != model.BOUNDARY_OK:
        print("FAIL: proof boundary mask differs from the model boundary mask")
        return 1
    print(f"{args.revision} revision, run mask: at most {args.max_transitions} transitions in a row, "
          f"branch cap {args.branch_cap}")
    if args.revision == "eco":
        print(f"  boundary mask: at most {args.boundary_transitions} transitions ending in a boundary step")
    order = "in any order" if args.any_order else "in the order that codeword ends impose"
    print(f"  real step classes follow each other {order}")

    # list the extended states that can be alive
    starts = trellis.start_sets()
    for cls in trellis.classes:
        states = {s for s, _ in starts[cls]}
        print(f"  after a {cls:8s} step: {len(starts[cls]):2d} extended states, {len(states):2d} states can be alive")
        if not states:
            print(f"FAIL: no state can be alive after a {cls} step")
            return 1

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
            for sequence in windows(trellis, k):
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
