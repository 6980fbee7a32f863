import os
import sys

import odb

# The detailed router's first three iterations cut the block into tiles of 7 gcells, shifted by 0, -2
# and -5 gcells. In these iterations a net that keeps its wire enters a tile wherever the wire is cut
# at the tile's edge, and a cut that falls on one of the net's pins needs an access point of that pin
# inside the same tile, or the router stops (DRT-1231).
TILE_GCELLS = 7
TILE_OFFSETS = (0, -2, -5)


def edges(grid):
    lines = set()
    for offset in TILE_OFFSETS:
        for index in range(offset, len(grid), TILE_GCELLS):
            if index > 0:
                lines.add(grid[index])
    return sorted(lines)


def place(inst, box):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = inst.getLocation()
    orient = inst.getOrient()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"tile_edge_pins: {inst.getName()} has orientation {orient}")
    return odb.Rect(x0 + xs[0], y0 + ys[0], x0 + xs[1], y0 + ys[1])


def pin_boxes(iterm):
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            boxes.append((layer.getName(), place(iterm.getInst(), box)))
    return boxes


def segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            point = wire.getCoord(decoder.getJunctionValue())
            last = (point.x(), point.y())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None and (x, y) != last:
                yield layer, last, (x, y)
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName() if via.getBottomLayer().getName() == layer else via.getBottomLayer().getName()


def crosses(start, end, x_edges, y_edges, rect):
    (x1, y1), (x2, y2) = start, end
    if y1 == y2 and rect.yMin() <= y1 <= rect.yMax():
        low, high = sorted((x1, x2))
        return any(low <= x <= high and rect.xMin() <= x <= rect.xMax() for x in x_edges)
    if x1 == x2 and rect.xMin() <= x1 <= rect.xMax():
        low, high = sorted((y1, y2))
        return any(low <= y <= high and rect.yMin() <= y <= rect.yMax() for y in y_edges)
    return False


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["EDGE_ODB"])
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("tile_edge_pins: the database has no gcell grid")
    x_edges = edges(grid.getGridX())
    y_edges = edges(grid.getGridY())
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        pins = [(iterm, layer, rect) for iterm in net.getITerms() for layer, rect in pin_boxes(iterm)]
        if not pins:
            continue
        for layer, start, end in segments(wire):
            hit = [iterm for iterm, pin_layer, rect in pins
                   if pin_layer == layer and crosses(start, end, x_edges, y_edges, rect)]
            if hit:
                terms = " ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in hit)
                found.append(net.getName())
                print(f"tile edge on a pin: net {net.getName()} {layer} {start} {end} at {terms}")
                break
    with open(os.environ["EDGE_NETS"], "w") as handle:
        for name in found:
            handle.write(name + "\n")
    print(f"tile edge on a pin: {len(found)} nets, tiles of {TILE_GCELLS} gcells, edges at {len(x_edges)} x and {len(y_edges)} y")


main()
