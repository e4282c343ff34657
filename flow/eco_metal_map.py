"""Metal-only ECO: map a difference onto spare cells"""

# Difference file
#
# The difference is a JSON object:
#
#   {
#     "nets": ["eco_new_net"],
#     "cells": [
#       {"name": "fix_gate", "function": "nand2",
#        "pins": {"A": "net_a", "B": "net_b", "Y": "eco_new_net"},
#        "near": ["u_old_gate"], "min_distance_um": 10, "max_distance_um": 40,
#        "spare": "spare_g07_nand2", "clock_like": "u_reg"}
#     ],
#     "reconnect": [
#       {"instance": "u_old_gate", "pin": "A", "net": "tie_low"},
#       {"instance": "u_old_gate", "pin": "Y", "net": null},
#       {"instance": "u_load", "pin": "B", "net": "eco_new_net"}
#     ],
#     "reroute": ["net_to_route_again"]
#   }
#
# "nets" names the new nets. A cell's function is one of nand2, nor2, and2,
# inv, aoi22, oai22, ao22, buf or flop, and its pins name existing or new nets
# by the spare master's pin names. Every pin of a combinational cell is given.
# A flop gives D and QN; its CLK, SE and SI stay on the spare's clock, scan
# enable and chain. A new net on QN becomes the spare's chain net, which keeps
# its own name, so that the next SI stays in place. "near" names the instances whose
# mean centre the distances count from (default: the cells on the new cell's
# nets), in um along x plus y between centres; "spare" asks for one spare;
# "clock_like" asks for a flop whose clock comes from the same port as that
# instance's, through clock gates exactly when that one's does.
#
# A reconnection moves an existing pin to a net, to "tie_low" (the tie-low net
# of the spare group nearest to the instance), or off its net (null).
# "reroute" names nets whose wiring is done again with their connections as
# they are.
#
# A spare is free when every input is on its group's tie-low net and its
# output is open; a flop is free when its D is on the tie-low net.

import argparse
import collections
import json
import re
import sys

from eco_metal_def import Def, EcoError, kit_lefs

KINDS = {
    "nand2": ["nand2"], "nor2": ["nor2"], "and2": ["and2"], "inv": ["inv0", "inv1"],
    "aoi22": ["aoi22"], "oai22": ["oai22"], "ao22": ["ao22"], "buf": ["buf"], "flop": ["flop"],
}
SPARE = re.compile(r"^spare_g(\d\d)_(nand2|nor2|and2|inv0|inv1|aoi22|oai22|ao22|buf|flop|tie)$")
FLOP_KEPT = ("CLK", "SE", "SI")


def read_masters(paths):
    """Read each master's size and pin directions from the LEFs"""
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif macro is not None and pin and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif macro is not None and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del macro["pins"][pin]
                    pin = None
    return masters


class Design:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.cells = design.components()
        self.units = 1000.0
        for line in design.lines[:design.design_start]:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                self.units = float(match.group(1))
        self.net_pins = {}
        self.pin_net = {}
        for name in design.nets:
            pairs = design.connections(name)
            self.net_pins[name] = list(pairs)
            for pair in pairs:
                self.pin_net[pair] = name

    def master(self, instance):
        if instance not in self.cells:
            raise EcoError(f"no instance {instance}")
        name = self.cells[instance][0]
        if name not in self.masters:
            raise EcoError(f"no LEF view of {name}, the master of {instance}")
        return self.masters[name]

    def centre(self, instance):
        master_name, place = self.cells.get(instance, (None, None))
        if place is None:
            raise EcoError(f"instance {instance} is not placed")
        width, height = self.master(instance)["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0] / self.units + width / 2, place[1] / self.units + height / 2)

    def direction(self, instance, pin):
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise EcoError(f"{self.cells[instance][0]} has no pin {pin} ({instance})")
        return pins[pin]

    def drivers(self, pairs):
        return [pair for pair in pairs
                if (pair[0] == "PIN") or self.direction(*pair) == "OUTPUT"]

    def clock_source(self, instance, pin="CLK"):
        """Follow a clock pin back through buffers and gates to its port"""
        gated = False
        for _ in range(64):
            net = self.pin_net.get((instance, pin))
            if net is None:
                return None, gated
            drivers = self.drivers(self.net_pins[net])
            if len(drivers) != 1:
                return None, gated
            instance, out = drivers[0]
            if instance == "PIN":
                return out, gated
            master = self.cells[instance][0]
            if master.startswith("ICG"):
                gated = True
                pin = "CLK"
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                pin = "A"
            else:
                return None, gated
        return None, gated


def distance(one, two):
    return abs(one[0] - two[0]) + abs(one[1] - two[1])


def spare_groups(design):
    groups = collections.defaultdict(dict)
    for name in design.cells:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(2)] = name
    ties = {}
    for group, members in groups.items():
        if "tie" not in members:
            continue
        outputs = [pin for pin, way in design.master(members["tie"])["pins"].items() if way == "OUTPUT"]
        nets = {design.pin_net.get((members["tie"], pin)) for pin in outputs}
        nets.discard(None)
        if len(nets) == 1:
            ties[group] = nets.pop()
    return groups, ties


def is_free(design, spare, kind, tie_net):
    if tie_net is None:
        return False
    for pin, way in design.master(spare)["pins"].items():
        net = design.pin_net.get((spare, pin))
        if kind == "flop":
            if pin == "D" and net != tie_net:
                return False
        elif way == "OUTPUT":
            if net is not None and design.net_pins[net] != [(spare, pin)]:
                return False
        elif net != tie_net:
            return False
    return True


def map_difference(design, difference):
    groups, ties = spare_groups(design)
    new_nets = list(difference.get("nets", []))
    for name in new_nets:
        if name in design.net_pins:
            raise EcoError(f"new net {name} already exists")
    known = set(design.net_pins) | set(new_nets)
    alias = {}
    used = set()
    mapping = []
    pins = collections.OrderedDict()

    def net_of(name):
        return alias.get(name, name)

    def move(instance, pin, net):
        key = (instance, pin)
        old = design.pin_net.get(key)
        if key in pins:
            raise EcoError(f"{instance}/{pin} is changed twice")
        if old == net:
            return
        pins[key] = (old, net)

    def nearest_tie(instance):
        here = design.centre(instance)
        choices = sorted((distance(here, design.centre(groups[g]["tie"])), g) for g in ties)
        if not choices:
            raise EcoError("no spare group with a tie-low net")
        return ties[choices[0][1]]

    # Map each new cell onto a free spare
    for cell in difference.get("cells", []):
        function = cell["function"]
        if function not in KINDS:
            raise EcoError(f"{cell['name']}: unknown function {function}")
        nets = dict(cell["pins"])
        for net in nets.values():
            if net not in known:
                raise EcoError(f"{cell['name']}: no net {net}")
        near = cell.get("near")
        if near:
            points = [design.centre(name) for name in ([near] if isinstance(near, str) else near)]
        else:
            points = [design.centre(inst) for net in nets.values() if net in design.net_pins
                      for inst, _ in design.net_pins[net] if inst != "PIN" and not SPARE.match(inst)]
        if not points:
            raise EcoError(f"{cell['name']}: nothing to measure the distance from")
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        low = float(cell.get("min_distance_um", 0))
        high = float(cell.get("max_distance_um", float("inf")))
        clock = None
        if cell.get("clock_like"):
            clock = design.clock_source(cell["clock_like"])
            if clock[0] is None:
                raise EcoError(f"{cell['name']}: cannot trace the clock of {cell['clock_like']}")
        candidates = []
        refused = collections.Counter()
        for group, members in sorted(groups.items()):
            for kind in KINDS[function]:
                spare = members.get(kind)
                if spare is None:
                    continue
                if cell.get("spare") and spare != cell["spare"]:
                    continue
                if spare in used:
                    refused["taken by this difference"] += 1
                    continue
                if not is_free(design, spare, kind, ties.get(group)):
                    refused["not free"] += 1
                    continue
                length = distance(point, design.centre(spare))
                if not low <= length <= high:
                    refused["outside the distance bounds"] += 1
                    continue
                if clock and design.clock_source(spare) != clock:
                    refused["on another clock"] += 1
                    continue
                candidates.append((length, spare, group, kind))
        if not candidates:
            reasons = ", ".join(f"{count} {why}" for why, count in refused.items()) or "no spare of that kind"
            raise EcoError(f"{cell['name']}: no free {function} spare fits ({reasons})")
        length, spare, group, kind = min(candidates)
        used.add(spare)
        master_pins = design.master(spare)["pins"]
        wanted = set(master_pins) - (set(FLOP_KEPT) if function == "flop" else set())
        if set(nets) != wanted:
            raise EcoError(f"{cell['name']}: pins {sorted(nets)} given, {spare} needs {sorted(wanted)}")
        for pin, net in nets.items():
            current = design.pin_net.get((spare, pin))
            if master_pins[pin] == "OUTPUT" and current is not None and net in new_nets:
                alias[net] = current
                continue
            move(spare, pin, net)
        mapping.append({"cell": cell["name"], "function": function, "spare": spare, "group": group,
                        "master": design.cells[spare][0], "distance_um": round(length, 3),
                        "from": [round(point[0], 3), round(point[1], 3)],
                        "at": [round(c, 3) for c in design.centre(spare)]})
    for key, (old, net) in list(pins.items()):
        pins[key] = (old, net_of(net))

    # Reconnect existing pins
    for item in difference.get("reconnect", []):
        instance, pin, net = item["instance"], item["pin"], item["net"]
        design.direction(instance, pin)
        if net == "tie_low":
            net = nearest_tie(instance)
        elif net is not None:
            if net not in known:
                raise EcoError(f"{instance}/{pin}: no net {net}")
            net = net_of(net)
        move(instance, pin, net)

    # Work out the nets that change and check their drivers
    connections = {}
    changed = []
    for (instance, pin), (old, net) in pins.items():
        for name in (old, net):
            if name is not None and name not in connections:
                connections[name] = list(design.net_pins.get(name, []))
                changed.append(name)
        if old is not None:
            connections[old].remove((instance, pin))
        if net is not None:
            connections[net].append((instance, pin))
    for name in difference.get("reroute", []):
        if name not in design.net_pins:
            raise EcoError(f"no net {name} to reroute")
        if name not in connections:
            connections[name] = list(design.net_pins[name])
            changed.append(name)
    for name in changed:
        drivers = design.drivers(connections[name])
        loads = len(connections[name]) - len(drivers)
        if len(drivers) > 1:
            raise EcoError(f"net {name} would have {len(drivers)} drivers")
        if loads and not drivers:
            raise EcoError(f"net {name} would have loads and no driver")
        if not connections[name]:
            raise EcoError(f"net {name} would have no connections")
    realized = [name for name in new_nets if name not in alias]
    return {
        "start": design.design.path,
        "start_digest": design.design.digest(),
        "mapping": mapping,
        "new_nets": realized,
        "aliases": alias,
        "pins": [{"instance": i, "pin": p, "from": old, "to": net} for (i, p), (old, net) in pins.items()],
        "changed_nets": changed,
        "connections": {name: [list(pair) for pair in connections[name]] for name in changed},
    }


def main():
    parser = argparse.ArgumentParser(description="Map a logical difference onto free spare cells")
    parser.add_argument("def_file")
    parser.add_argument("difference")
    parser.add_argument("edits")
    args = parser.parse_args()
    try:
        with open(args.difference) as handle:
            difference = json.load(handle)
        design = Design(Def(args.def_file), read_masters(kit_lefs()))
        edits = map_difference(design, difference)
    except (EcoError, OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_metal_map: FAIL {error}")
    with open(args.edits, "w") as handle:
        json.dump(edits, handle, indent=1)
    for item in edits["mapping"]:
        print(f"eco_metal_map: {item['cell']} ({item['function']}) on {item['spare']}, "
              f"{item['distance_um']:.2f} um away")
    for item in edits["pins"]:
        print(f"eco_metal_map: {item['instance']}/{item['pin']}: {item['from'] or 'open'} -> {item['to'] or 'open'}")
    print(f"eco_metal_map: {len(edits['changed_nets'])} nets change: {' '.join(edits['changed_nets'])}")


if __name__ == "__main__":
    main()
