#!/usr/bin/env python3
"""Track usage per tile and layer of a detailed route (DEF) or a global route (guide file).

routing_map.py DEF|GUIDE OUT.csv [TILE_UM]
"""
import collections
import re
import sys

# track pitch in um and preferred direction
LAYERS = {
    "M2": (0.039, "h"),
    "M3": (0.036, "v"),
    "M4": (0.048, "h"),
    "M5": (0.048, "v"),
    "M6": (0.064, "h"),
    "M7": (0.064, "v"),
}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(path):
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield from net_segments(" ".join(statement), units)
                statement = []


def net_segments(text, units):
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = part.split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        x = y = None
        for match in POINT.finditer(part):
            new_x = x if match.group(1) == "*" else float(match.group(1)) / units
            new_y = y if match.group(2) == "*" else float(match.group(2)) / units
            if x is not None:
                yield layer, x, y, new_x, new_y
            x, y = new_x, new_y


# A guide box stands for one wire along its longer side, through its centre. Guides are in database
# units, 1000 per um in this database.
GUIDE_UNITS = 1000.0


def guide_segments(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                continue
            try:
                x0, y0, x1, y1 = (float(word) / GUIDE_UNITS for word in words[:4])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable guide line: {line.strip()}")
            layer = words[4]
            if layer not in LAYERS:
                continue
            if x1 - x0 >= y1 - y0:
                yield layer, x0, (y0 + y1) / 2, x1, (y0 + y1) / 2
            else:
                yield layer, (x0 + x1) / 2, y0, (x0 + x1) / 2, y1


def main():
    source, target = sys.argv[1:3]
    tile = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
    length = collections.defaultdict(float)
    pieces = guide_segments(source) if source.endswith(".guide") else segments(source)
    for layer, x0, y0, x1, y1 in pieces:
        # split the segment at tile edges
        if y0 == y1:
            low, high, fixed, axis = min(x0, x1), max(x0, x1), y0, "x"
        elif x0 == x1:
            low, high, fixed, axis = min(y0, y1), max(y0, y1), x0, "y"
        else:
            continue
        position = low
        while position < high:
            edge = min(high, (int(position / tile) + 1) * tile)
            column, row = (int(position / tile), int(fixed / tile)) if axis == "x" else (int(fixed / tile), int(position / tile))
            length[(column, row, layer)] += edge - position
            position = edge
    if not length:
        sys.exit(f"no routed segments in {source}")

    tiles = sorted({(column, row) for column, row, _ in length})
    with open(target, "w") as out:
        out.write("x,y," + ",".join(LAYERS) + ",worst\n")
        for column, row in tiles:
            # wire length over the track length of the tile
            usage = [length.get((column, row, layer), 0.0) / (tile * tile / LAYERS[layer][0]) for layer in LAYERS]
            out.write(f"{(column + 0.5) * tile:.2f},{(row + 0.5) * tile:.2f}," + ",".join(f"{value:.4f}" for value in usage)
                      + f",{max(usage):.4f}\n")
    average = {layer: sum(value for (c, r, name), value in length.items() if name == layer) for layer in LAYERS}
    print(f"{target}: {len(tiles)} tiles of {tile} um; wire by layer (um): "
          + ", ".join(f"{layer} {value:.0f}" for layer, value in average.items()))


if __name__ == "__main__":
    main()
