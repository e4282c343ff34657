"""Candidates for the metal-only trial"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from eco_metal_def import Def, kit_lefs  # noqa: E402
from eco_metal_map import (KINDS, SPARE, Design, distance, is_free, read_masters,  # noqa: E402
                           spare_groups)

FUNCTIONS = {"NAND2": "nand2", "NOR2": "nor2", "AND2": "and2", "AOI22": "aoi22", "OAI22": "oai22",
             "AO22": "ao22", "INV": "inv"}


def slack(text):
    return None if text == "none" else float(text)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[(row["instance"], row["pin"])] = (row["net"], slack(row["hold_ps"]), slack(row["setup_ps"]))
    return slacks


# Every net that a change touches is routed again whole, so a candidate whose
# nets reach above --top-layer changes the masks of those layers too.
def top_layer(design, net):
    """Highest metal of a net's wiring, 0 if it has none"""
    if net not in design.design.nets:
        return 0
    text = " ".join(design.design.net_lines(net))
    return max((int(n) for n in re.findall(r"(?:ROUTED|NEW) M(\d)", text)), default=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("ff")
    parser.add_argument("ss")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--min-distance", type=float, default=10.0)
    parser.add_argument("--max-distance", type=float, default=16.0)
    parser.add_argument("--top-layer", type=int, default=9, help="highest metal (number) that changed nets may reach")
    args = parser.parse_args()
    design = Design(Def(args.def_file), read_masters(kit_lefs()))
    # Read the pin slacks of scripts/metal_candidates.tcl, "none" for untimed
    ff = read_slacks(args.ff)
    ss = read_slacks(args.ss)
    groups, ties = spare_groups(design)
    free = collections.defaultdict(list)
    for group, members in groups.items():
        for kind, spare in members.items():
            if kind != "tie" and is_free(design, spare, kind, ties.get(group)):
                function = next(name for name, kinds in KINDS.items() if kind in kinds)
                free[function].append(spare)
    print(f"pick: {len(groups)} spare groups, free: "
          + ", ".join(f"{name} {len(spares)}" for name, spares in sorted(free.items())))

    # SRAM inputs by hold at FF
    print("\nSRAM inputs with the least hold at FF (hold FF, setup SS, driver)")
    rows = []
    for (instance, pin), (net, hold, _) in ff.items():
        if design.cells.get(instance, ("",))[0].startswith("fakeram") and hold is not None:
            drivers = [f"{i}/{p}" for i, p in design.drivers(design.net_pins.get(net, []))]
            rows.append((hold, instance, pin, net, ss[(instance, pin)][2], " ".join(drivers)))
    for hold, instance, pin, net, setup, drivers in sorted(rows)[:args.count]:
        print(f"  {hold:8.2f} {setup:8.2f}  {instance}/{pin} on {net} from {drivers}")

    # Gates that a free spare of the same function could take over
    print(f"\nOn nets up to M{args.top_layer}:")
    print(f"\nGates with a free spare {args.min_distance:g} to {args.max_distance:g} um away "
          "(hold FF, setup SS, distance, spare)")
    rows = []
    for (instance, pin), (net, hold, _) in ff.items():
        master = design.cells.get(instance, ("",))[0]
        match = re.match(r"^(NAND2|NOR2|AND2|AOI22|OAI22|AO22|INV)x", master)
        if not match or SPARE.match(instance) or hold is None:
            continue
        setup = ss[(instance, pin)][2]
        if setup is None:
            continue
        nets = {design.pin_net.get((instance, p)) for p in design.master(instance)["pins"]} - {None}
        if max(top_layer(design, n) for n in nets) > args.top_layer:
            continue
        here = design.centre(instance)
        choices = sorted((distance(here, design.centre(spare)), spare) for spare in free[FUNCTIONS[match.group(1)]])
        choices = [c for c in choices if args.min_distance <= c[0] <= args.max_distance]
        if choices:
            rows.append((min(hold, setup / 5), hold, setup, choices[0][0], instance, master, choices[0][1]))
    for _, hold, setup, length, instance, master, spare in sorted(rows, reverse=True)[:args.count]:
        print(f"  {hold:8.2f} {setup:8.2f} {length:6.2f}  {instance} ({master}) -> {spare}")

    # Ungated clk_det registers beside a free spare flop
    print(f"\nclk_det registers without a gate, a free spare flop up to {args.max_distance:g} um away "
          "(D hold FF, D setup SS, QN hold FF, QN setup SS, distance, spare, QN loads)")
    spare_clock = {spare: design.clock_source(spare) for spare in free["flop"]}
    rows = []
    for (instance, pin), (net, d_hold, _) in ff.items():
        if pin != "D" or SPARE.match(instance) or not design.cells.get(instance, ("",))[0].startswith("SDFH"):
            continue
        if design.clock_source(instance) != ("clk_det", False):
            continue
        q_net, q_hold, _ = ff.get((instance, "QN"), (None, None, None))
        d_setup = ss[(instance, "D")][2]
        q_setup = ss.get((instance, "QN"), (None, None, None))[2]
        if None in (d_hold, d_setup, q_hold, q_setup) or not q_net:
            continue
        if max(top_layer(design, net), top_layer(design, q_net)) > args.top_layer:
            continue
        loads = [p for p in design.net_pins[q_net] if p != (instance, "QN")]
        functional = [p for p in loads if p[1] != "SI"]
        if not functional or any(p[0].startswith("hold") for p in functional):
            continue
        here = design.centre(instance)
        choices = sorted((distance(here, design.centre(spare)), spare) for spare in free["flop"]
                         if spare_clock[spare] == ("clk_det", False))
        choices = [c for c in choices if c[0] <= args.max_distance]
        if choices:
            score = min(d_hold, q_hold, d_setup / 5, q_setup / 5)
            rows.append((score, d_hold, d_setup, q_hold, q_setup, choices[0][0], instance, choices[0][1],
                         " ".join(f"{i}/{p}" for i, p in loads)))
    for _, d_hold, d_setup, q_hold, q_setup, length, instance, spare, loads in sorted(rows, reverse=True)[:args.count]:
        print(f"  {d_hold:7.2f} {d_setup:7.2f} {q_hold:7.2f} {q_setup:7.2f} {length:6.2f}  {instance} -> {spare}"
              f"  [{loads}]")


if __name__ == "__main__":
    main()
