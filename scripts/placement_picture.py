#!/usr/bin/env python3
"""placement_picture.py DUMP.csv OUT.png [WIDTH]: instance boxes from scripts/placement_dump.tcl, coloured by class."""
import csv
import sys

from heatmap import write_png

COLOURS = {
    "macro": (150, 150, 160),
    "flop": (60, 90, 200),
    "clock gate": (240, 140, 20),
    "clock tree": (220, 30, 30),
    "hold delay": (30, 170, 60),
    "logic": (200, 200, 205),
    "repair": (200, 200, 205),
    "port buffer": (120, 40, 160),
    "changed": (230, 0, 170),
}
# later classes are drawn over earlier ones
ORDER = ["logic", "repair", "macro", "flop", "port buffer", "hold delay", "clock gate", "clock tree", "changed"]


def main():
    source, target = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 880
    with open(source) as handle:
        rows = list(csv.DictReader(handle))
    die = next(row for row in rows if row["class"] == "die")
    x_low, y_low, x_high, y_high = (float(die[key]) for key in ("x0", "y0", "x1", "y1"))
    scale = width / (x_high - x_low)
    height = int((y_high - y_low) * scale)
    pixels = [(255, 255, 255)] * (width * height)

    for name in ORDER:
        colour = COLOURS[name]
        for row in rows:
            if row["class"] != name:
                continue
            left = int((float(row["x0"]) - x_low) * scale)
            right = max(left + 1, int((float(row["x1"]) - x_low) * scale))
            top = int((y_high - float(row["y1"])) * scale)
            bottom = max(top + 1, int((y_high - float(row["y0"])) * scale))
            for y in range(max(top, 0), min(bottom, height)):
                base = y * width
                for x in range(max(left, 0), min(right, width)):
                    pixels[base + x] = colour
    write_png(target, width, height, pixels)
    print(f"{target}: {width} x {height}")


if __name__ == "__main__":
    main()
