#!/usr/bin/env python3
"""Map of cell places by unit, as a PPM image"""

import argparse
import sys

COLOURS = {
    "acs": (220, 0, 0), "best": (255, 140, 0), "bm": (0, 0, 220), "table": (0, 170, 220),
    "input": (0, 0, 0), "engine": (0, 150, 0), "banks": (120, 60, 0), "back": (170, 0, 170),
    "regs": (130, 130, 130),
}
SCALE = 6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points")
    parser.add_argument("image")
    args = parser.parse_args()
    with open(args.points) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "die":
        print(f"unit_map: FAIL {args.points} does not begin with the die size")
        return 1
    die_width, die_height = float(lines[0][1]), float(lines[0][2])
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    # Set one pixel, clipped to the image
    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = (y * width + x) * 3
            pixels[index:index + 3] = bytes(colour)

    cells = 0
    for fields in lines[1:]:
        if fields[0] == "macro":
            left, bottom, right, top = (float(value) * SCALE for value in fields[1:5])
            for x in range(int(left), int(right) + 1):
                dot(x, int(height - bottom), (60, 60, 60))
                dot(x, int(height - top), (60, 60, 60))
            for y in range(int(height - top), int(height - bottom) + 1):
                dot(int(left), y, (60, 60, 60))
                dot(int(right), y, (60, 60, 60))
            continue
        if fields[0] not in COLOURS or len(fields) != 3:
            print(f"unit_map: FAIL cannot read the line {' '.join(fields)}")
            return 1
        x, y = int(float(fields[1]) * SCALE), int(height - float(fields[2]) * SCALE)
        for step_x in (0, 1):
            for step_y in (0, 1):
                dot(x + step_x, y + step_y, COLOURS[fields[0]])
        cells += 1
    with open(args.image, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(bytes(pixels))
    print(f"unit_map: drew {cells} cells in {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
