"""Layers whose shapes differ between two GDS files"""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(platform):
    """Read the layer numbers of the platform's DEF layer map"""
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"gds_layer_diff: FAIL no layer map in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="sova_detector")
    parser.add_argument("--frozen", default="", help="comma-separated layer names that must not differ")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    names = layer_names(platform)

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"gds_layer_diff: FAIL cannot read {path}: {error}")
        if layout.cell(args.top) is None:
            sys.exit(f"gds_layer_diff: FAIL no cell {args.top} in {path}")
        layouts.append(layout)

    # XOR each layer of the two top cells, with the cells below them
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = set()
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(args.top)
            regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get((layer, datatype), "")
        print(f"gds_layer_diff: {layer}/{datatype} {name:<10} {'DIFFERS' if area else 'same':>7}  {area:.4f} um2")
        if area:
            changed.add(name or f"{layer}/{datatype}")
    print(f"gds_layer_diff: layers that differ: {' '.join(sorted(changed)) or 'none'}")
    # Fail on a frozen layer that differs
    frozen = {name for name in args.frozen.split(",") if name}
    broken = sorted(frozen & changed)
    if broken:
        sys.exit(f"gds_layer_diff: FAIL frozen layers differ: {' '.join(broken)}")


if __name__ == "__main__":
    main()
