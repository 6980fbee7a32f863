#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap import colour, write_png

REGIONS = ["pin edge", "over macro", "channel", "FTQ array", "elsewhere"]
GROUPS = {"u_tage": "TAGE", "u_ittage": "ITTAGE", "u_btb": "BTB", "u_ftq": "FTQ meta"}


def fail(message):
    sys.exit(f"drc_map: {message}")


# GEOMETRY DUMP

class Floorplan:
    def __init__(self, path, edge, channel_limit, entry_share):
        self.macros = {}
        pins = {}
        entries = []
        with open(path) as handle:
            for number, row in enumerate(csv.DictReader(handle), 2):
                try:
                    box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}:{number}: cannot read {row}")
                if row["kind"] == "die":
                    self.die = box
                elif row["kind"] == "core":
                    self.core = box
                elif row["kind"] == "macro":
                    self.macros[row["name"]] = box
                elif row["kind"] == "pins":
                    pins[row["name"]] = box
                elif row["kind"] == "entry":
                    entries.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                else:
                    fail(f"{path}:{number}: unknown kind {row['kind']}")
        if not hasattr(self, "die") or not hasattr(self, "core"):
            fail(f"{path}: no die or core box")
        if not self.macros or not entries:
            fail(f"{path}: {len(self.macros)} macros and {len(entries)} FTQ entry cells")
        if set(pins) != set(self.macros):
            fail(f"{path}: pin spans missing for {sorted(set(self.macros) - set(pins))}")

        self.edge = edge
        self.pin_sides = {name: pin_side(name, self.macros[name], pins[name]) for name in self.macros}
        self.pin_zones = {name: pin_zone(self.macros[name], pins[name], side, edge)
                          for name, side in self.pin_sides.items()}
        self.channels = channels(self.macros, channel_limit)
        self.ftq, self.ftq_share = entry_box(numpy.array(entries), entry_share)
        self.entry_count = len(entries)

    def classify(self, x, y):
        region = numpy.full(x.shape, len(REGIONS) - 1, dtype=int)
        owner = numpy.full(x.shape, "", dtype=object)
        free = numpy.ones(x.shape, dtype=bool)

        def take(box, index, name=""):
            hit = free & (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])
            region[hit] = index
            owner[hit] = name
            free[hit] = False

        for name, zone in self.pin_zones.items():
            take(zone, 0, name)
        for name, box in self.macros.items():
            take(box, 1, name)
        for box in self.channels:
            take(box, 2)
        take(self.ftq, 3)
        return region, owner

    def pin_distance(self, x, y):
        # signed, negative over the macro
        nearest = numpy.full(x.shape, numpy.inf)
        for name, box in self.macros.items():
            side = self.pin_sides[name]
            zone = self.pin_zones[name]
            if side in "EW":
                along = (y >= zone[1] + self.edge) & (y <= zone[3] - self.edge)
                distance = x - box[2] if side == "E" else box[0] - x
            else:
                along = (x >= zone[0] + self.edge) & (x <= zone[2] - self.edge)
                distance = y - box[3] if side == "N" else box[1] - y
            closer = along & (numpy.abs(distance) < numpy.abs(nearest))
            nearest[closer] = distance[closer]
        return nearest

    def region_areas(self, windows, step=0.1):
        x_values = numpy.arange(self.core[0] + step / 2, self.core[2], step)
        y_values = numpy.arange(self.core[1] + step / 2, self.core[3], step)
        x, y = (values.ravel() for values in numpy.meshgrid(x_values, y_values))
        if windows:
            kept = in_boxes(x, y, windows)
            x, y = x[kept], y[kept]
        region, _ = self.classify(x, y)
        counts = numpy.bincount(region, minlength=len(REGIONS))
        return {name: counts[index] * step * step for index, name in enumerate(REGIONS)}


def pin_side(name, macro, pins):
    # Pins of these macros sit a few nm inside the boundary, so 0.1 um is enough to tell the edge.
    if pins[2] - pins[0] < 1.0 and abs(pins[2] - macro[2]) < 0.1:
        return "E"
    if pins[2] - pins[0] < 1.0 and abs(pins[0] - macro[0]) < 0.1:
        return "W"
    if pins[3] - pins[1] < 1.0 and abs(pins[3] - macro[3]) < 0.1:
        return "N"
    if pins[3] - pins[1] < 1.0 and abs(pins[1] - macro[1]) < 0.1:
        return "S"
    fail(f"signal pins of {name} are not on one edge: {pins}")


def pin_zone(macro, pins, side, edge):
    if side == "E":
        return (macro[2] - edge, pins[1] - edge, macro[2] + edge, pins[3] + edge)
    if side == "W":
        return (macro[0] - edge, pins[1] - edge, macro[0] + edge, pins[3] + edge)
    if side == "N":
        return (pins[0] - edge, macro[3] - edge, pins[2] + edge, macro[3] + edge)
    return (pins[0] - edge, macro[1] - edge, pins[2] + edge, macro[1] + edge)


def channels(macros, limit):
    rows = collections.defaultdict(list)
    for box in macros.values():
        rows[round(box[1], 2)].append(box)
    found = []
    for boxes in rows.values():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            gap = right[0] - left[2]
            if 0.5 < gap <= limit:
                found.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    return found


def entry_box(points, share):
    low, high = 0.0, 0.5
    for _ in range(40):
        middle = (low + high) / 2
        box = box_at(points, middle)
        if inside(points, box).mean() >= share:
            low = middle
        else:
            high = middle
    box = box_at(points, low)
    return box, inside(points, box).mean()


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def box_at(points, trim):
    x_low, x_high = numpy.quantile(points[:, 0], [trim, 1 - trim])
    y_low, y_high = numpy.quantile(points[:, 1], [trim, 1 - trim])
    return (x_low, y_low, x_high, y_high)


def in_boxes(x, y, boxes, margin=0.0):
    hit = numpy.zeros(x.shape, dtype=bool)
    for box in boxes:
        hit |= (x >= box[0] - margin) & (x <= box[2] + margin) & (y >= box[1] - margin) & (y <= box[3] + margin)
    return hit


def read_windows(path):
    with open(path) as handle:
        try:
            boxes = [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in csv.DictReader(handle)]
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: cannot read the window boxes")
    if not boxes:
        fail(f"{path}: no windows")
    return boxes


def inside(points, box):
    return (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])


# ROUTER MARKER REPORT

NUMBER = r"(-?\d+(?:\.\d+)?)"
ROUTER_TYPE = re.compile(r"violation type: (\S.*?)\s*$")
ROUTER_SOURCES = re.compile(r"\tsrcs:( \S+)*\s*$")
ROUTER_BOX = re.compile(rf"\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)\s*$")


def read_router(path):
    markers = []
    rule = None
    expect = "type"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if expect == "type" and (match := ROUTER_TYPE.match(line)):
                rule = match.group(1)
                expect = "sources"
            elif expect == "sources" and ROUTER_SOURCES.match(line):
                expect = "box"
            elif expect == "box" and (match := ROUTER_BOX.match(line)):
                x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
                markers.append((rule, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                expect = "type"
            else:
                fail(f"{path}:{number}: expected the marker's {expect} line, read: {line.rstrip()}")
    if expect != "type":
        fail(f"{path}: ends inside a marker")
    return markers


# SIGN-OFF DRC MARKERS

KLAYOUT_LINE = re.compile(rf"(\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}\s*$")
KLAYOUT_VALUE = re.compile(r"(polygon|box|edge|edge-pair): (.*)$")
KLAYOUT_POINT = re.compile(rf"{NUMBER},{NUMBER}")
RULE_NAME = re.compile(r"[A-Z][A-Z0-9]*(\.[A-Za-z0-9-]+)+")


def read_klayout(paths):
    markers = []
    for path in paths:
        if path.endswith(".lyrdb"):
            markers += read_lyrdb(path)
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = KLAYOUT_LINE.match(line)
                if not match:
                    fail(f"{path}:{number}: expected 'RULE x0 y0 x1 y1', read: {line.rstrip()}")
                x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
                markers.append((match.group(1), rule_layer(match.group(1)), (x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def read_lyrdb(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path}: {error}")

    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            rules[name] = category_rule(name, category.findtext("description") or "")

    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not rules.get(category):
            fail(f"{path}: no rule name for the item category '{category}'")
        points = []
        for value in item.iter("value"):
            match = KLAYOUT_VALUE.match(value.text or "")
            if not match:
                fail(f"{path}: cannot read marker value '{value.text}' of {category}")
            points += [(float(x), float(y)) for x, y in KLAYOUT_POINT.findall(match.group(2))]
        if not points:
            fail(f"{path}: marker of {category} without coordinates")
        xs, ys = zip(*points)
        rule = rules[category]
        markers.append((rule, rule_layer(rule), (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return markers


# The deck writes a few categories with a blank name, or with the rule twice and its description in the
# name, so the rule is looked for in the name, then the description, then the head of the name.
def category_rule(name, description):
    for text in (name.strip(), description.split(" :")[0].strip(), name.split(" :")[0].strip()):
        half = len(text) // 2
        if len(text) % 2 == 0 and text[:half] == text[half:]:
            text = text[:half]
        if RULE_NAME.fullmatch(text):
            return text
    return None


def rule_layer(rule):
    return rule.split(".")[0]


# TABLES

DISTANCES = [-2.0, -0.5, 0.0, 0.5, 1.0, 2.0, 3.0, 4.0, 6.0]


def tables(markers, region, owner, distance, areas, title, area_label):
    total = len(markers)
    by_region = collections.Counter()
    by_layer = collections.defaultdict(collections.Counter)
    by_rule = collections.defaultdict(collections.Counter)
    by_group = collections.Counter()
    rows = collections.Counter()
    for (rule, layer, _, _), index, name in zip(markers, region, owner):
        label = REGIONS[index]
        by_region[label] += 1
        by_layer[label][layer] += 1
        by_rule[label][rule] += 1
        rows[(label, layer, rule)] += 1
        if label == "pin edge":
            by_group[group_of(name)] += 1

    core_area = sum(areas.values())
    lines = [title, "", f"{'region':<12} {'area':>9} {'area':>6} {'markers':>8} {'share':>6} {'markers per':>11}",
             f"{'':<12} {'um2':>9} {'share':>6} {'':>8} {'':>6} {'100 um2':>11}  top layers; top rules"]
    for label in REGIONS:
        count = by_region[label]
        density = 100 * count / areas[label] if areas[label] else 0.0
        layers = ", ".join(f"{layer} {percent(value, count)}" for layer, value in by_layer[label].most_common(3))
        rules = ", ".join(f"{rule} {percent(value, count)}" for rule, value in by_rule[label].most_common(3))
        mix = f"{layers}; {rules}" if count else "-"
        lines.append(f"{label:<12} {areas[label]:>9.0f} {percent(areas[label], core_area):>6} {count:>8} "
                     f"{percent(count, total):>6} {density:>11.1f}  {mix}")
    lines.append(f"{'all':<12} {core_area:>9.0f} {'':>6} {total:>8} {'':>6} {100 * total / core_area:>11.1f}  "
                 f"areas {area_label}")

    layers = sorted({layer for _, layer, _, _ in markers}, key=layer_order)
    lines += ["", "markers by region and layer (share of the layer's markers)", ""]
    lines.append(f"{'region':<12}" + "".join(f"{layer:>14}" for layer in layers))
    for label in REGIONS:
        cells = []
        for layer in layers:
            layer_total = sum(by_layer[name][layer] for name in REGIONS)
            cells.append(f"{by_layer[label][layer]} {percent(by_layer[label][layer], layer_total)}")
        lines.append(f"{label:<12}" + "".join(f"{cell:>14}" for cell in cells))

    lines += ["", "pin edge markers by macro group", ""]
    for group, count in by_group.most_common():
        lines.append(f"{group:<12} {count:>8} {percent(count, by_region['pin edge']):>6}")

    lines += ["", "markers by distance from the nearest pin edge, along the pins' span (negative over the macro)", ""]
    lines.append(f"{'distance um':<14} {'markers':>8} {'per um':>8}  top layers")
    for low, high in zip(DISTANCES, DISTANCES[1:]):
        chosen = [marker[1] for marker, value in zip(markers, distance) if low <= value < high]
        layers = ", ".join(f"{layer} {count}" for layer, count in collections.Counter(chosen).most_common(3))
        lines.append(f"{f'{low:g} to {high:g}':<14} {len(chosen):>8} {len(chosen) / (high - low):>8.0f}  {layers}")
    return rows, "\n".join(lines) + "\n"


def group_of(name):
    for prefix, group in GROUPS.items():
        if name.startswith(prefix):
            return group
    return "other"


def layer_order(layer):
    match = re.match(r"([A-Z]+)(\d*)", layer)
    kind, level = match.groups() if match else (layer, "")
    return (int(level) if level else -1, kind.startswith("V"), layer)


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


# HEAT MAP

def draw(path, floorplan, markers, tile, width, windows):
    die = floorplan.die
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    columns = int(numpy.ceil((die[2] - die[0]) / tile))
    rows = int(numpy.ceil((die[3] - die[1]) / tile))
    # markers per tile
    counts = numpy.zeros((rows, columns), dtype=int)
    for _, _, x, y in markers:
        counts[min(rows - 1, int((y - die[1]) / tile)), min(columns - 1, int((x - die[0]) / tile))] += 1

    # Colour on a log scale, because a few tiles hold hundreds of markers and most hold a handful.
    peak = max(1, counts.max())
    palette = numpy.array([colour(step / 255) for step in range(256)], dtype=numpy.uint8)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    pixel_y = ((height - 1 - numpy.arange(height)) / scale + die[1]) / tile
    pixel_x = (numpy.arange(width) / scale + die[0]) / tile
    tile_counts = counts[numpy.minimum(rows - 1, pixel_y.astype(int))[:, None],
                         numpy.minimum(columns - 1, pixel_x.astype(int))[None, :]]
    shade = numpy.round(255 * numpy.log1p(tile_counts) / numpy.log1p(peak)).astype(int)
    image[tile_counts > 0] = palette[shade[tile_counts > 0]]

    def to_pixels(box):
        return (int((box[0] - die[0]) * scale), int(height - 1 - (box[3] - die[1]) * scale),
                int((box[2] - die[0]) * scale), int(height - 1 - (box[1] - die[1]) * scale))

    def outline(box, rgb, thickness=1, dash=0):
        left, top, right, bottom = (max(0, value) for value in to_pixels(box))
        right, bottom = min(width - 1, right), min(height - 1, bottom)
        for offset in range(thickness):
            for x in range(left, right + 1):
                if not dash or (x // dash) % 2 == 0:
                    image[min(height - 1, top + offset), x] = rgb
                    image[max(0, bottom - offset), x] = rgb
            for y in range(top, bottom + 1):
                if not dash or (y // dash) % 2 == 0:
                    image[y, min(width - 1, left + offset)] = rgb
                    image[y, max(0, right - offset)] = rgb

    # core, windows, macros, pin edges, FTQ box
    outline(floorplan.core, (150, 150, 150))
    for box in windows:
        outline(box, (150, 150, 150), 1, 2)
    for box in floorplan.macros.values():
        outline(box, (0, 0, 0))
    for name, box in floorplan.macros.items():
        side = floorplan.pin_sides[name]
        pins = {"E": (box[2], box[1], box[2], box[3]), "W": (box[0], box[1], box[0], box[3]),
                "N": (box[0], box[3], box[2], box[3]), "S": (box[0], box[1], box[2], box[1])}[side]
        outline(pins, (200, 0, 200), 3)
    outline(floorplan.ftq, (0, 0, 0), 2, 6)
    write_png(path, width, height, [tuple(pixel) for pixel in image.reshape(-1, 3)])
    return peak


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Count DRC markers by floorplan region and draw them per tile.")
    parser.add_argument("geometry", help="CSV written by drc_geometry.tcl")
    parser.add_argument("prefix", help="output prefix for .csv, .txt and .png")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--router", help="detailed router marker report (5_route_drc.rpt)")
    source.add_argument("--klayout", nargs="+", help="KLayout .lyrdb files or a 'RULE x0 y0 x1 y1' marker list")
    parser.add_argument("--windows", help="CSV of the checked windows (drc_windows.py); areas count only those")
    parser.add_argument("--rules", help="regular expression on the rule name, to keep only those markers")
    parser.add_argument("--edge", type=float, default=2.0, help="pin edge band, um on each side (2)")
    parser.add_argument("--channel", type=float, default=15.0, help="widest gap in a macro row taken as a channel, um (15)")
    parser.add_argument("--entries", type=float, default=0.95, help="share of FTQ entry cells inside the FTQ box (0.95)")
    parser.add_argument("--tile", type=float, default=5.0, help="heat map tile, um (5)")
    parser.add_argument("--width", type=int, default=888, help="heat map width in pixels (888)")
    parser.add_argument("--title", default="", help="first line of the text table")
    arguments = parser.parse_args()

    floorplan = Floorplan(arguments.geometry, arguments.edge, arguments.channel, arguments.entries)
    markers = read_router(arguments.router) if arguments.router else read_klayout(arguments.klayout)
    if arguments.rules:
        markers = [marker for marker in markers if re.fullmatch(arguments.rules, marker[0])]
    if not markers:
        fail("no markers to classify")
    die = floorplan.die
    for rule, layer, x, y in markers:
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            fail(f"{rule} marker on {layer} at ({x}, {y}) lies outside the die")

    # regions
    x = numpy.array([marker[2] for marker in markers])
    y = numpy.array([marker[3] for marker in markers])
    region, owner = floorplan.classify(x, y)
    distance = floorplan.pin_distance(x, y)
    windows = read_windows(arguments.windows) if arguments.windows else []
    areas = floorplan.region_areas(windows)
    ftq = floorplan.ftq
    title = arguments.title or (arguments.router or " ".join(arguments.klayout))
    title += (f"\nFTQ box ({ftq[0]:.1f}, {ftq[1]:.1f}) - ({ftq[2]:.1f}, {ftq[3]:.1f}) um holds "
              f"{100 * floorplan.ftq_share:.1f}% of {floorplan.entry_count} entry cells; pin edge band "
              f"{arguments.edge:g} um; channels up to {arguments.channel:g} um wide ({len(floorplan.channels)})")
    if windows:
        # Window files carry the shapes that touch the window, so a marker may sit up to a micron outside it.
        outside = int((~in_boxes(x, y, windows, 1.0)).sum())
        title += f"\n{len(windows)} checked windows of {sum(box_area(box) for box in windows):.0f} um2; " \
                 f"{outside} markers more than 1 um outside them"
    rows, text = tables(markers, region, owner, distance, areas, title, "in windows" if windows else "in the core")

    # outputs
    with open(arguments.prefix + ".csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["region", "layer", "rule", "markers"])
        for (label, layer, rule), count in sorted(rows.items(), key=lambda item: (REGIONS.index(item[0][0]),
                                                                                 layer_order(item[0][1]), -item[1])):
            writer.writerow([label, layer, rule, count])
    with open(arguments.prefix + ".txt", "w") as out:
        out.write(text)
    peak = draw(arguments.prefix + ".png", floorplan, markers, arguments.tile, arguments.width, windows)
    print(text)
    print(f"{arguments.prefix}.png: {arguments.tile:g} um tiles, red at {peak} markers per tile on a log scale")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
