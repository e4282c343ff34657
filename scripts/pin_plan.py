#!/usr/bin/env python3
"""Pin order of a routed database"""

import argparse
import re
import sys

EDGES = {"left": "W", "right": "E", "bottom": "S", "top": "N"}


class PinError(Exception):
    pass


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path} has no units, no die area or no PINS section")
    scale = int(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale
    pins = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION \S+ \+ USE (\S+)(.*?);", section.group(1), re.M | re.S):
        name, use, body = match.groups()
        if use != "SIGNAL":
            continue
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not layer or not place:
            raise PinError(f"{path}: pin {name} has no layer or no place")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        edge = min((("left", x), ("right", width - x), ("bottom", y), ("top", height - y)), key=lambda item: item[1])[0]
        along = y if edge in ("left", "right") else x
        pins.append((edge, name, layer.group(1), along))
    if not pins:
        raise PinError(f"{path} has no signal pins")
    return pins, width, height


def order(pins):
    result = {}
    for edge, name, _layer, along in sorted(pins, key=lambda pin: (pin[0], pin[3])):
        result.setdefault(edge, []).append(name)
    return result


def write_plan(args):
    pins, width, height = read_pins(args.def_file)
    extents = {"left": height, "bottom": width, "right": args.right_extent, "top": width}
    with open(args.plan, "w") as handle:
        handle.write(f"# Pin order and places of {args.def_file}\n")
        handle.write("# Written by scripts/pin_plan.py; edge, pin, layer, place along the edge in um\n")
        for edge in ("left", "right", "bottom"):
            handle.write(f"extent {edge} {extents[edge]:.3f}\n")
        for edge, name, layer, along in sorted(pins, key=lambda pin: (pin[0], pin[3])):
            handle.write(f"{edge} {name} {layer} {along:.3f}\n")
    print(f"pin_plan: wrote {len(pins)} pins of {args.def_file} to {args.plan}")


def check_order(args):
    want = {}
    with open(args.plan) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "extent":
                continue
            if len(fields) != 4 or fields[0] not in EDGES:
                raise PinError(f"{args.plan} line {number} cannot be read: {line.strip()}")
            want.setdefault(fields[0], []).append((float(fields[3]), fields[1]))
    want = {edge: [name for _along, name in sorted(names)] for edge, names in want.items()}
    if not want:
        raise PinError(f"{args.plan} lists no pins")
    pins, _width, _height = read_pins(args.def_file)
    have = order(pins)
    failures = 0
    for edge in sorted(set(want) | set(have)):
        expected = want.get(edge, [])
        found = have.get(edge, [])
        if expected == found:
            print(f"pin_order: pass  {edge} edge, {len(found)} pins in the recorded order")
            continue
        failures += 1
        first = next((index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]), min(len(expected), len(found)))
        print(f"pin_order: FAIL  {edge} edge, {len(found)} pins against {len(expected)} recorded, first difference at "
              f"place {first}: {found[first] if first < len(found) else 'none'} where {expected[first] if first < len(expected) else 'none'} stands")
    if failures:
        print(f"pin_order: FAIL on {failures} edges of {args.def_file}")
        return 1
    print(f"pin_order: pass, {args.def_file} keeps the order of {args.plan}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("write", "check"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--right-extent", type=float, default=0.0,
                        help="top of the east pin region in um, for write")
    args = parser.parse_args()
    try:
        if args.command == "write":
            if args.right_extent <= 0:
                raise PinError("write needs --right-extent")
            write_plan(args)
            return 0
        return check_order(args)
    except (OSError, PinError) as error:
        print(f"pin_order: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
