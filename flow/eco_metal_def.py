"""Metal-only ECO: DEF patch and splice"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class EcoError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    names = [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_32x46.lef",
        "fakeram7_64x28.lef",
    ]
    paths = [os.path.join(platform, "lef", name) for name in names]
    for path in paths:
        if not os.path.isfile(path):
            raise EcoError(f"no LEF {path}")
    return paths


class Def:
    """The lines of a DEF, its sections and its net entries"""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        start = None
        for index, line in enumerate(self.lines):
            word = line.split(" ", 1)[0]
            if word in SECTIONS and start is None:
                start = (word, index)
            elif line.startswith("END ") and start and line[4:].strip() == start[0]:
                self.sections[start[0]] = (start[1], index)
                start = None
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise EcoError(f"{path} has no {name} section")
        self.design_start = next((i for i, line in enumerate(self.lines) if line.startswith("DIEAREA")), None)
        if self.design_start is None:
            raise EcoError(f"{path} has no DIEAREA line")
        self.nets = self._entries("NETS")

    def _entries(self, section):
        """Map each entry's name to its first and last line"""
        first, last = self.sections[section]
        entries = collections.OrderedDict()
        index = first + 1
        while index < last:
            line = self.lines[index]
            if not line.startswith("    - "):
                raise EcoError(f"{self.path}:{index + 1}: expected an entry in {section}")
            end = index
            while not self.lines[end].rstrip().endswith(";"):
                end += 1
                if end >= last:
                    raise EcoError(f"{self.path}:{index + 1}: entry runs past END {section}")
            entries[unescape(line.split()[1])] = (index, end)
            index = end + 1
        return entries

    def section_text(self, section):
        first, last = self.sections[section]
        return "\n".join(self.lines[first:last + 1])

    def net_lines(self, name):
        first, last = self.nets[name]
        return self.lines[first:last + 1]

    def instance_tokens(self):
        """Map each component's name to its token in the DEF, escapes and all"""
        first, last = self.sections["COMPONENTS"]
        tokens = {}
        for line in self.lines[first + 1:last]:
            if line.startswith("    - "):
                token = line.split()[1]
                tokens[unescape(token)] = token
        return tokens

    def components(self):
        """Map each component to its master, place and orientation"""
        first, last = self.sections["COMPONENTS"]
        found = {}
        text = " ".join(self.lines[first + 1:last])
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            found[unescape(words[1])] = (words[2], place)
        return found

    def connections(self, name):
        return net_connections(self.net_lines(name))

    def digest(self):
        body = "\n".join(self.lines[self.design_start:])
        return hashlib.sha256(body.encode()).hexdigest()


def net_connections(lines):
    """List the (instance, pin) pairs of a net entry; ports are ("PIN", name)"""
    text = " ".join(line.strip() for line in lines)
    head = text.split(" + ", 1)[0]
    words = head.split()[2:]
    pairs = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise EcoError(f"cannot read the connections of {unescape(lines[0].split()[1])}")
        pairs.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    return pairs


def net_properties(lines):
    """The entry's properties before its wiring, such as + USE SIGNAL"""
    text = " ".join(line.strip() for line in lines).rstrip(";").rstrip()
    if " + " not in text:
        return ""
    rest = "+ " + text.split(" + ", 1)[1]
    kept = []
    for part in re.split(r"\s(?=\+ )", rest):
        if re.match(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", part):
            break
        kept.append(part.strip())
    return " ".join(kept)


def write_entry(name, pairs, properties, instances):
    """Write a net entry without wiring, instance names as the COMPONENTS section has them"""
    items = " ".join(f"( {instances[inst]} {pin} )" if inst != "PIN" else f"( PIN {pin} )" for inst, pin in pairs)
    line = f"    - {name} {items}".rstrip()
    if properties:
        line += " " + properties
    return line + " ;"


# Layers of each via: the tech LEF's and the DEF's own
def via_layers(lef_path, design):
    layers = {}
    with open(lef_path) as handle:
        current = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
                layers[current] = set()
            elif current and words[:1] == ["LAYER"] and len(words) >= 2:
                layers[current].add(words[1])
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    if "VIAS" in design.sections:
        first, last = design.sections["VIAS"]
        text = " ".join(design.lines[first + 1:last])
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    found.update(words[index + 1:index + 4])
                elif word == "RECT":
                    found.add(words[index + 1])
            layers[words[1]] = found
    return layers


def wiring_items(lines, vias):
    """Split a net's wiring into statements, each filed under every layer it draws on"""
    text = " ".join(line.strip() for line in lines).rstrip(";")
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return collections.Counter()
    keywords = {"RECT", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"}
    items = collections.Counter()
    for statement in re.split(r"\s(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s", " " + text[match.start():]):
        words = statement.split()
        if not words:
            continue
        layers = {words[0]}
        for previous, word in zip(words, words[1:]):
            if previous == "TAPERRULE":
                continue
            if word in vias:
                layers.update(vias[word])
            elif re.match(r"^[A-Za-z]", word) and word not in keywords:
                raise EcoError(f"unknown via or keyword {word} in: {statement.strip()}")
        body = " ".join(words)
        for layer in layers:
            items[(layer, body)] += 1
    return items


def layers_changed(old, new):
    layers = {layer for layer, _ in old} | {layer for layer, _ in new}
    changed = []
    for layer in layers:
        before = collections.Counter({k: v for k, v in old.items() if k[0] == layer})
        after = collections.Counter({k: v for k, v in new.items() if k[0] == layer})
        if before != after:
            changed.append(layer)
    return sorted(changed, key=layer_order)


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    if not match:
        return (99, name)
    kind, number = match.groups()
    return (int(number) * 2 + (1 if kind.upper() == "V" else 0), name)


# Patch: apply the pin edits to the start DEF, with the changed nets unwired
def patch(start_path, edits_path, out_path, nets_path):
    design = Def(start_path)
    with open(edits_path) as handle:
        edits = json.load(handle)
    if edits.get("start_digest") and edits["start_digest"] != design.digest():
        raise EcoError(f"the edits were mapped on another DEF than {start_path}")
    connections = {}
    properties = {}
    for name in edits["changed_nets"]:
        if name in design.nets:
            lines = design.net_lines(name)
            connections[name] = net_connections(lines)
            properties[name] = net_properties(lines)
        elif name in edits["new_nets"]:
            connections[name] = []
            properties[name] = "+ USE SIGNAL"
        else:
            raise EcoError(f"changed net {name} is neither in {start_path} nor new")
    for edit in edits["pins"]:
        pin = (edit["instance"], edit["pin"])
        if edit["from"] is not None:
            if pin not in connections.get(edit["from"], []):
                raise EcoError(f"{pin[0]}/{pin[1]} is not on {edit['from']}")
            connections[edit["from"]].remove(pin)
        if edit["to"] is not None:
            if pin in connections[edit["to"]]:
                raise EcoError(f"{pin[0]}/{pin[1]} is already on {edit['to']}")
            connections[edit["to"]].append(pin)
    instances = design.instance_tokens()
    first, last = design.sections["NETS"]
    out = design.lines[:first]
    out.append(f"NETS {len(design.nets) + len([n for n in edits['new_nets'] if n not in design.nets])} ;")
    for name, (begin, end) in design.nets.items():
        if name in connections:
            out.append(write_entry(design.lines[begin].split()[1], connections[name], properties[name], instances))
        else:
            out.extend(design.lines[begin:end + 1])
    for name in edits["new_nets"]:
        if name not in design.nets:
            out.append(write_entry(name, connections[name], properties[name], instances))
    out.extend(design.lines[last:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    with open(nets_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in edits["changed_nets"]))
    print(f"eco_metal_def: patched {len(connections)} nets into {out_path}")
    return connections


# Splice: the start DEF with the changed nets' entries of the routed DEF
def splice(start_path, patched_path, routed_path, edits_path, out_path, masks_path):
    start = Def(start_path)
    patched = Def(patched_path)
    routed = Def(routed_path)
    with open(edits_path) as handle:
        edits = json.load(handle)
    changed = list(edits["changed_nets"])
    new = [name for name in changed if name not in start.nets]

    # Check that the router kept the patched connections
    for name in changed:
        if name not in routed.nets:
            raise EcoError(f"the routed DEF has no net {name}")
        want = sorted(patched.connections(name))
        got = sorted(routed.connections(name))
        if want != got:
            raise EcoError(f"the router changed the connections of {name}")
        if "+ ROUTED" not in " ".join(routed.net_lines(name)) and len(got) > 1:
            raise EcoError(f"{name} has no wiring in the routed DEF")

    # Check that the routed wiring names only vias that the start DEF knows
    vias = via_layers(kit_lefs()[0], start)
    routed_vias = via_layers(kit_lefs()[0], routed)
    for name in changed:
        for line in routed.net_lines(name):
            for word in re.findall(r"\)\s+(\S+)", line):
                if word in routed_vias and word not in vias:
                    raise EcoError(f"{name} uses via {word}, which the start DEF does not define")

    # Write the start DEF with the changed entries replaced and the new ones added
    first, last = start.sections["NETS"]
    out = start.lines[:first]
    out.append(f"NETS {len(start.nets) + len(new)} ;")
    for name, (begin, end) in start.nets.items():
        if name in edits["changed_nets"]:
            out.extend(routed.net_lines(name))
        else:
            out.extend(start.lines[begin:end + 1])
    for name in new:
        out.extend(routed.net_lines(name))
    out.extend(start.lines[last:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    final = Def(out_path)
    report = compare(start, final, changed, vias)
    with open(masks_path, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_metal_def: wrote {out_path}")
    return report


def compare(start, final, changed, vias):
    """Compare a final DEF with its start, line by line"""
    if start.section_text("COMPONENTS") != final.section_text("COMPONENTS"):
        raise EcoError("the COMPONENTS section differs from the start")
    print("eco_metal_def: COMPONENTS section identical "
          f"({start.sections['COMPONENTS'][1] - start.sections['COMPONENTS'][0] - 1} lines)")

    # Every line outside NETS, from DIEAREA on
    start_first, start_last = start.sections["NETS"]
    final_first, final_last = final.sections["NETS"]
    if start.lines[start.design_start:start_first] != final.lines[final.design_start:final_first]:
        raise EcoError("lines before the NETS section differ from the start")
    if start.lines[start_last:] != final.lines[final_last:]:
        raise EcoError("lines after the NETS section differ from the start")

    # Every net entry but the changed ones
    kept = 0
    for name, (begin, end) in start.nets.items():
        if name in changed:
            continue
        if name not in final.nets or final.net_lines(name) != start.lines[begin:end + 1]:
            raise EcoError(f"net {name} differs from the start")
        kept += 1
    extra = [name for name in final.nets if name not in start.nets and name not in changed]
    if extra:
        raise EcoError(f"nets {' '.join(extra[:5])} appear in the final DEF without a change")
    print(f"eco_metal_def: {kept} other nets, the special nets and every other section identical")

    # Layers whose shapes differ
    old = collections.Counter()
    new = collections.Counter()
    per_net = {}
    for name in changed:
        before = wiring_items(start.net_lines(name), vias) if name in start.nets else collections.Counter()
        after = wiring_items(final.net_lines(name), vias)
        old.update(before)
        new.update(after)
        per_net[name] = {"layers_before": sorted({k[0] for k in before}, key=layer_order),
                         "layers_after": sorted({k[0] for k in after}, key=layer_order)}
    masks = layers_changed(old, new)
    print(f"eco_metal_def: layers whose shapes differ: {' '.join(masks) if masks else 'none'}")
    return {
        "start": start.path,
        "start_digest": start.digest(),
        "final": final.path,
        "final_digest": final.digest(),
        "changed_nets": changed,
        "nets": per_net,
        "nets_line": [start.lines[start_first], final.lines[final_first]],
        "changed_layers": masks,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("patch")
    one.add_argument("start")
    one.add_argument("edits")
    one.add_argument("out")
    one.add_argument("nets")
    two = commands.add_parser("splice")
    two.add_argument("start")
    two.add_argument("patched")
    two.add_argument("routed")
    two.add_argument("edits")
    two.add_argument("out")
    two.add_argument("masks")
    three = commands.add_parser("compare")
    three.add_argument("start")
    three.add_argument("final")
    three.add_argument("edits")
    args = parser.parse_args()
    try:
        if args.command == "patch":
            patch(args.start, args.edits, args.out, args.nets)
        elif args.command == "splice":
            splice(args.start, args.patched, args.routed, args.edits, args.out, args.masks)
        else:
            with open(args.edits) as handle:
                changed = json.load(handle)["changed_nets"]
            start = Def(args.start)
            compare(start, Def(args.final), changed, via_layers(kit_lefs()[0], start))
    except (EcoError, OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_metal_def: FAIL {error}")


if __name__ == "__main__":
    main()
