#!/usr/bin/env python3
import argparse
import math
import re
import sys

import klayout.db as db
import numpy


def fail(message):
    sys.exit(f"drc_windows: {message}")


# A window file holds the shapes that touch its window, plus less than a micron around it. The window is the
# grid cell that nearly every shape touches once the cell is grown by MARGIN, and no other cell comes close.
MARGIN = 1.0


def window_cell(layout, die, path, columns, rows):
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        fail(f"{path}: no shapes")
    boxes = numpy.array(boxes)

    width = die.width() / columns
    height = die.height() / rows
    shares = numpy.zeros((columns, rows))
    for column in range(columns):
        for row in range(rows):
            x0 = die.left + column * width - MARGIN
            y0 = die.bottom + row * height - MARGIN
            x1 = x0 + width + 2 * MARGIN
            y1 = y0 + height + 2 * MARGIN
            touching = (boxes[:, 0] <= x1) & (boxes[:, 2] >= x0) & (boxes[:, 1] <= y1) & (boxes[:, 3] >= y0)
            shares[column, row] = touching.mean()
    order = numpy.argsort(shares, axis=None)[::-1]
    first, second = shares.flat[order[0]], shares.flat[order[1]]
    if first < 0.95 or second > 0.8:
        fail(f"{path}: no clear grid cell (the two best touch {100 * first:.1f}% and {100 * second:.1f}% of the shapes)")
    column, row = numpy.unravel_index(order[0], shares.shape)
    return int(column), int(row), first


def main():
    parser = argparse.ArgumentParser(description="Place each sign-off DRC window GDS on the die's window grid.")
    parser.add_argument("output", help="CSV of window boxes")
    parser.add_argument("windows", nargs="+", help="windowN.gds files")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window size, um (10)")
    arguments = parser.parse_args()

    lines = ["window,column,row,x0,y0,x1,y1"]
    taken = {}
    lowest = 1.0
    for path in arguments.windows:
        layout = db.Layout()
        layout.read(path)
        die = layout.top_cell().dbbox()
        columns = math.ceil(die.width() / arguments.size)
        rows = math.ceil(die.height() / arguments.size)
        name = re.sub(r"\.gds$", "", path.split("/")[-1])
        column, row, share = window_cell(layout, die, path, columns, rows)
        lowest = min(lowest, share)
        if (column, row) in taken:
            fail(f"{path}: same grid cell as {taken[(column, row)]}")
        taken[(column, row)] = name
        width = die.width() / columns
        height = die.height() / rows
        x0 = die.left + column * width
        y0 = die.bottom + row * height
        lines.append(f"{name},{column},{row},{x0:.3f},{y0:.3f},{x0 + width:.3f},{y0 + height:.3f}")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(taken)} windows of {width:.3f} x {height:.3f} um on a {columns} x {rows} grid, "
          f"at least {100 * lowest:.1f}% of a window's shapes touch its cell grown by {MARGIN:g} um")


if __name__ == "__main__":
    main()
