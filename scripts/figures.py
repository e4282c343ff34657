#!/usr/bin/env python3
"""Layout and bench figures"""

import argparse
import re
import sys
import tomllib

SLVT_LIMIT_PCT = 32.0
LATENCY_LIMIT_CYCLES = 140
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_32x46.lef", "fakeram7_64x28.lef"]


class FigureError(Exception):
    pass


def read_sizes(platform):
    sizes = {}
    for name in LEFS:
        with open(f"{platform}/lef/{name}") as handle:
            text = handle.read()
        for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[master] = float(width) * float(height)
    if not sizes:
        raise FigureError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise FigureError(f"{path} has no units or no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not masters or not rows:
        raise FigureError(f"{path} has no components or no rows")
    return masters, rows, int(units.group(1)), text


def core_area(rows, units, text):
    sites = {name: float(height) for name, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.M | re.S)}
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        height = sites.get(site, 0.27) * units
        width = max(int(count_x) * int(step_x), int(step_x))
        top = int(y) + max(int(count_y) * int(step_y), height)
        boxes.append((int(x), int(y), int(x) + width, top))
    x_low = min(box[0] for box in boxes)
    y_low = min(box[1] for box in boxes)
    x_high = max(box[2] for box in boxes)
    y_high = max(box[3] for box in boxes)
    return (x_high - x_low) * (y_high - y_low) / units ** 2


def bench_figures(path):
    with open(path) as handle:
        figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", handle.read(), re.M))
    for name in ("latency_cycles", "throughput_mbps"):
        if name not in figures:
            raise FigureError(f"{path} has no FIGURE {name}")
    return float(figures["latency_cycles"]), float(figures["throughput_mbps"])


def throughput_goal(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise FigureError(f"{path} is no TOML file: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "bench_throughput_mbps"]
    if len(goals) != 1 or "min" not in goals[0]:
        raise FigureError(f"{path} has no single throughput goal with a minimum")
    return float(goals[0]["min"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--start-utilization", type=float, default=46.0,
                        help="utilization in percent that the outline was sized for")
    args = parser.parse_args()

    try:
        print(f"figures: reading {args.def_file}")
        sizes = read_sizes(args.platform)
        masters, rows, units, text = read_def(args.def_file)
        print(f"figures: reading {args.bench_log}")
        latency, throughput = bench_figures(args.bench_log)
        print(f"figures: reading the throughput goal from {args.limits}")
        goal = throughput_goal(args.limits)
    except (OSError, FigureError) as error:
        print(f"figures: FAIL {error}")
        return 1

    # Count the logic cells by threshold
    # Taps, fill and decap carry no logic, and the SRAMs have no flavour.
    logic_cells = [master for master in masters if master in sizes and not master.startswith("fakeram")
                   and not PHYSICAL_ONLY.match(master)]
    unknown = sorted(set(master for master in masters if master not in sizes))
    if unknown or not logic_cells:
        print(f"figures: FAIL {len(unknown)} masters without a size, first {unknown[:1]}")
        return 1
    slvt = sum(master.endswith("_SL") for master in logic_cells)
    slvt_pct = 100.0 * slvt / len(logic_cells)

    # Measure utilization as cells, taps and macros over the core
    placed = sum(sizes[master] for master in masters if not re.match(r"^(FILLER|DECAP)", master))
    utilization_pct = 100.0 * placed / core_area(rows, units, text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        print(f"figures: FAIL {args.def_file} has no DIEAREA line")
        return 1
    die_width = (int(die.group(3)) - int(die.group(1))) / units
    die_height = (int(die.group(4)) - int(die.group(2))) / units

    failed = 0
    results = [
        ("SLVT share", f"{slvt_pct:.1f}% of {len(logic_cells)} logic cells", f"<= {SLVT_LIMIT_PCT:.0f}%",
         slvt_pct <= SLVT_LIMIT_PCT),
        ("latency", f"{latency:.0f} cycles", f"<= {LATENCY_LIMIT_CYCLES}", latency <= LATENCY_LIMIT_CYCLES),
        ("die", f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2", "", None),
        ("utilization", f"{utilization_pct:.1f}%", f"{args.start_utilization:.0f}% at the start", None),
        ("throughput", f"{throughput:.2f} Mb/s", f">= {goal:.0f}", throughput >= goal),
    ]
    print(f"{'figure':<12} {'value':<32} {'limit':<26} result")
    for name, value, limit, passed in results:
        result = "shown" if passed is None else ("pass" if passed else "FAIL")
        failed += passed is False
        print(f"{name:<12} {value:<32} {limit:<26} {result}")
    print(f"figures: {'FAIL' if failed else 'pass'}, {failed} of 3 limits missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
