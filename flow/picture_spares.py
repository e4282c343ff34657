"""Mark the spare groups on the routed picture"""

import re
import subprocess
import sys

# Read the spares' places from the final DEF
def_path, picture, out, die_width, die_height = sys.argv[1:6]
die_width = float(die_width)
die_height = float(die_height)
units = 1000.0
groups = {}
pattern = re.compile(r"^\s*- (spare_g(\d+)_\w+) \S+ .*\( (-?\d+) (-?\d+) \)")
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if match:
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            groups.setdefault(match.group(2), []).append((x, y))
if not groups:
    sys.exit(f"picture_spares: no spare cells in {def_path}")

# Draw a ring round each group
width = int(subprocess.run(["identify", "-format", "%w", picture], check=True, capture_output=True, text=True).stdout)
scale = width / die_width
draws = []
for places in groups.values():
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    centre_x = (min(xs) + max(xs) + 1.0) / 2 * scale
    centre_y = (die_height - (min(ys) + max(ys) + 0.27) / 2) * scale
    radius = max(max(xs) - min(xs) + 1.0, 3.0) / 2 * scale + 6
    draws.append(f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + radius:.1f},{centre_y:.1f}")
subprocess.run(["convert", picture, "-fill", "none", "-stroke", "yellow", "-strokewidth", "3",
                "-draw", " ".join(draws), out], check=True)
print(f"picture_spares: {len(groups)} groups marked in {out}")
