"""Routing load of the top's bands, layer by layer, from the global route's guides."""
import os
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

database = os.environ["BAND_DB"]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()

# GRID
grid = block.getGCellGrid()
edges_x = numpy.array(list(grid.getGridX()) + [die.xMax()])
edges_y = numpy.array(list(grid.getGridY()) + [die.yMax()])
centres_x = (edges_x[:-1] + edges_x[1:]) / 2
centres_y = (edges_y[:-1] + edges_y[1:]) / 2
columns = len(centres_x)
rows = len(centres_y)


def transformed(inst, box):
    """A master box in die coordinates, for the orientations that keep the axes."""
    bbox = inst.getBBox()
    master = inst.getMaster()
    x, y = bbox.xMin(), bbox.yMin()
    width, height = master.getWidth(), master.getHeight()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"{inst.getName()}: orientation {orient} is not handled")
    return x + x1, y + y1, x + x2, y + y2


# CAPACITY
# Tracks of each layer in each routing cell, none where a slice or memory
# obstructs the layer at the cell's centre.
capacity = {}
for name in LAYERS:
    layer = tech.getDB().getTech().findLayer(name)
    pitch = layer.getPitch()
    horizontal = layer.getDirection() == "HORIZONTAL"
    sizes = numpy.diff(edges_y) if horizontal else numpy.diff(edges_x)
    tracks = numpy.outer(sizes, numpy.ones(columns)) if horizontal else numpy.outer(numpy.ones(rows), sizes)
    capacity[name] = tracks / pitch
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    for box in master.getObstructions():
        name = box.getTechLayer().getName()
        if name not in capacity:
            continue
        x1, y1, x2, y2 = transformed(inst, box)
        inside_x = (centres_x > x1) & (centres_x < x2)
        inside_y = (centres_y > y1) & (centres_y < y2)
        capacity[name][numpy.ix_(inside_y, inside_x)] = 0

# DEMAND
demand = {name: numpy.zeros((rows, columns)) for name in LAYERS}
guides = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in demand:
            continue
        box = guide.getBox()
        column_low = numpy.searchsorted(edges_x, box.xMin() + 1, side="right") - 1
        column_high = numpy.searchsorted(edges_x, box.xMax() - 1, side="right") - 1
        row_low = numpy.searchsorted(edges_y, box.yMin() + 1, side="right") - 1
        row_high = numpy.searchsorted(edges_y, box.yMax() - 1, side="right") - 1
        demand[name][row_low:row_high + 1, column_low:column_high + 1] += 1
        guides += 1
if guides == 0:
    sys.exit(f"{database}: no routing guides")

# BANDS
# The central square is cut into bands by the two memory rows; the arms
# are the horizontal channel outside it.
mirror = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
middle = die.yMax() / 2
north = [box for box in mirror if box.yMin() > middle]
south = [box for box in mirror if box.yMin() < middle]
if len(north) != 8 or len(south) != 8:
    sys.exit(f"expected 8 memories in each row, found {len(north)} and {len(south)}")
north_low, north_high = min(b.yMin() for b in north), max(b.yMax() for b in north)
south_low, south_high = min(b.yMin() for b in south), max(b.yMax() for b in south)
slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "denc_slice"]
notches = []
for inst in block.getInsts():
    if inst.getMaster().getName() != "denc_slice":
        continue
    for box in inst.getMaster().getObstructions():
        if box.getTechLayer().getName() == "M1" and box.xMin() == 0:
            side = box.yMin()
            notches.append(transformed(inst, odb.Rect(0, 0, side, side)))
square_low = min(min(n[0], n[1]) for n in notches)
square_high = max(max(n[2], n[3]) for n in notches)
channel_low = max(b.yMax() for b in slices if b.yMin() < middle)
channel_high = min(b.yMin() for b in slices if b.yMin() > middle)

bands = [
    ("north band", square_low, north_high, square_high, square_high),
    ("northern memory row", square_low, north_low, square_high, north_high),
    ("middle band", square_low, south_high, square_high, north_low),
    ("southern memory row", square_low, south_low, square_high, south_high),
    ("south band", square_low, square_low, square_high, south_low),
    ("west arm", 0, channel_low, square_low, channel_high),
    ("east arm", square_high, channel_low, die.xMax(), channel_high),
]

print(f"{database}: {guides} guides, routing cells {columns} x {rows}")
print("Load is guides over tracks, summed over the open routing cells of each band.")
header = f"{'band':22s} {'y (um)':>15s}" + "".join(f" {name:>6s}" for name in LAYERS)
print(header)
for label, x1, y1, x2, y2 in bands:
    inside_x = (centres_x > x1) & (centres_x < x2)
    inside_y = (centres_y > y1) & (centres_y < y2)
    cells = numpy.ix_(inside_y, inside_x)
    line = f"{label:22s} {y1 / 1000:7.1f}-{y2 / 1000:6.1f} "
    for name in LAYERS:
        tracks = capacity[name][cells]
        used = demand[name][cells]
        total = tracks.sum()
        load = 100 * used[tracks > 0].sum() / total if total > 0 else 0.0
        line += f" {load:5.1f}%"
    print(line)
