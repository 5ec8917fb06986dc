# ============================================================================
# v1_corners.py   V1 corner pairs of a routed database
# ============================================================================

import argparse
import math
import sys
from collections import defaultdict

import odb

# The deck's V1.S.2: two V1 cuts whose facing edges both have a 5 nm M2 end
# cap must stand 23 nm apart corner to corner. Cuts that overlap in
# projection by less than 27 nm fall under V1.S.1 and are left out.
# Lengths are in nm here and in database units once a database is read.
END_CAP = 5
CORNER_SPACING = 23
PROJECTION_SPACING = 27
BUCKET = 100


def set_units(dbu):
    global END_CAP, CORNER_SPACING, PROJECTION_SPACING, BUCKET
    scale = dbu / 1000
    END_CAP, CORNER_SPACING = 5 * scale, 23 * scale
    PROJECTION_SPACING, BUCKET = 27 * scale, int(100 * scale)


def via_boxes(via, x, y):
    cuts, metal = [], []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        if layer.getName() == "V1":
            cuts.append(rect)
        elif layer.getName() == "M2":
            metal.append(rect)
    return cuts, metal


def add_via(shapes, via, point):
    cuts, metal = via_boxes(via, *point)
    shapes["cuts"].extend(cuts)
    shapes["fixed"].extend([False] * len(cuts))
    shapes["metal"].extend(metal)


def master_shapes(master):
    """V1 and M2 of each pin and of the obstructions, in the master's frame."""
    pins = {}
    for term in master.getMTerms():
        for pin in term.getMPins():
            for box in pin.getGeometry():
                add_box(pins.setdefault(term.getName(), {"cuts": [], "metal": [], "fixed": []}), box)
    blocked = {"cuts": [], "metal": [], "fixed": []}
    for box in master.getObstructions():
        add_box(blocked, box)
    return pins, blocked


def add_box(shapes, box):
    layer = box.getTechLayer()
    if layer is None:
        return
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if layer.getName() == "V1":
        shapes["cuts"].append(rect)
        shapes["fixed"].append(True)
    elif layer.getName() == "M2":
        shapes["metal"].append(rect)


ORIENTATIONS = {
    "R0": lambda x, y: (x, y),      "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),  "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),     "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),     "MXR90": lambda x, y: (y, x),
}


def placed(shapes, instance, into):
    # dbTransform.apply takes no Rect from Python, so the instance's
    # orientation and offset are applied here.
    turn = ORIENTATIONS[instance.getOrient()]
    transform = instance.getTransform()
    offset = transform.getOffset()
    dx, dy = (offset.x(), offset.y()) if hasattr(offset, "x") else tuple(offset)
    for kind in ("cuts", "metal"):
        for x0, y0, x1, y1 in shapes[kind]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            into[kind].append((min(ax, bx) + dx, min(ay, by) + dy, max(ax, bx) + dx, max(ay, by) + dy))
    into["fixed"].extend([True] * len(shapes["cuts"]))


def wire_items(wire):
    """Each segment and via of a wire, as a dbShape that is reused."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def net_shapes(net, masters):
    shapes = {"cuts": [], "metal": [], "fixed": []}
    for term in net.getITerms():
        pins = masters.get(term.getInst().getMaster().getName())
        if pins and term.getMTerm().getName() in pins[0]:
            placed(pins[0][term.getMTerm().getName()], term.getInst(), shapes)
    wire = net.getWire()
    if wire is not None:
        for shape in wire_items(wire):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                add_via(shapes, via, shape.getViaXY())
            elif shape.getTechLayer().getName() == "M2":
                shapes["metal"].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                add_via(shapes, via, box.getViaXY())
            elif box.getTechLayer().getName() == "M2":
                shapes["metal"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def metal_index(metal):
    index = defaultdict(list)
    for rect in metal:
        for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                index[(column, row)].append(rect)
    return index


def capped_edges(cut, index):
    """Edges of a cut with an M2 end cap: (side, coordinate, low, high)."""
    x0, y0, x1, y1 = cut
    metal = set()
    for column in range(int((x0 - END_CAP) // BUCKET), int((x1 + END_CAP) // BUCKET) + 1):
        for row in range(int((y0 - END_CAP) // BUCKET), int((y1 + END_CAP) // BUCKET) + 1):
            metal.update(index.get((column, row), ()))
    strips = {
        "right":  ((x1, y0, x1 + END_CAP, y1), x1),
        "left":   ((x0 - END_CAP, y0, x0, y1), x0),
        "top":    ((x0, y1, x1, y1 + END_CAP), y1),
        "bottom": ((x0, y0 - END_CAP, x1, y0), y0),
    }
    edges = []
    for side, ((sx0, sy0, sx1, sy1), position) in strips.items():
        vertical = side in ("left", "right")
        spans = []
        for mx0, my0, mx1, my1 in metal:
            if vertical and mx0 <= sx0 and mx1 >= sx1:
                spans.append((max(my0, sy0), min(my1, sy1)))
            elif not vertical and my0 <= sy0 and my1 >= sy1:
                spans.append((max(mx0, sx0), min(mx1, sx1)))
        spans = sorted(span for span in spans if span[1] > span[0])
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if high - low >= END_CAP:
                edges.append((side, position, low, high))
    return edges


def gap(low_a, high_a, low_b, high_b):
    return max(low_a, low_b) - min(high_a, high_b)


def projected(a, b):
    """Cuts that overlap in projection closer than 27 nm (V1.S.1)."""
    x_gap = gap(a[0], a[2], b[0], b[2])
    y_gap = gap(a[1], a[3], b[1], b[3])
    return (y_gap < 0 and x_gap < PROJECTION_SPACING) or (x_gap < 0 and y_gap < PROJECTION_SPACING)


FACING = {"right": "left", "top": "bottom"}


def corner_distance(edges_a, edges_b):
    """Smallest distance between facing capped edges, a's right or top to b's left or bottom."""
    best = None
    for side_a, position_a, low_a, high_a in edges_a:
        for side_b, position_b, low_b, high_b in edges_b:
            if FACING.get(side_a) != side_b or position_b < position_a:
                continue
            across = position_b - position_a
            along = max(0, gap(low_a, high_a, low_b, high_b))
            distance = math.hypot(across, along)
            if best is None or distance < best:
                best = distance
    return best


def find_pairs(block):
    # Cells whose pins or obstructions hold V1 (clock gates, scan flops)
    masters = {}
    for library in block.getDb().getLibs():
        for master in library.getMasters():
            pins, blocked = master_shapes(master)
            if blocked["cuts"] or any(shapes["cuts"] for shapes in pins.values()):
                masters[master.getName()] = (pins, blocked)

    cuts = []
    for net in block.getNets():
        shapes = net_shapes(net, masters)
        if not shapes["cuts"]:
            continue
        index = metal_index(shapes["metal"])
        for cut, fixed in zip(shapes["cuts"], shapes["fixed"]):
            cuts.append((net.getName(), "pin" if fixed else ("special" if net.isSpecial() else "wire"),
                         cut, capped_edges(cut, index)))
    for instance in block.getInsts():
        if instance.getMaster().getName() not in masters:
            continue
        blocked = masters[instance.getMaster().getName()][1]
        if blocked["cuts"]:
            shapes = {"cuts": [], "metal": [], "fixed": []}
            placed(blocked, instance, shapes)
            index = metal_index(shapes["metal"])
            for cut in shapes["cuts"]:
                cuts.append((instance.getName(), "obstruction", cut, capped_edges(cut, index)))

    buckets = defaultdict(list)
    for index, (_, _, cut, _) in enumerate(cuts):
        buckets[(cut[0] // BUCKET, cut[1] // BUCKET)].append(index)

    pairs = []
    for index_a, (net_a, kind_a, cut_a, edges_a) in enumerate(cuts):
        if not edges_a:
            continue
        column, row = cut_a[0] // BUCKET, cut_a[1] // BUCKET
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index_b in buckets.get((column + dx, row + dy), ()):
                    if index_b == index_a:
                        continue
                    net_b, kind_b, cut_b, edges_b = cuts[index_b]
                    if not edges_b or projected(cut_a, cut_b):
                        continue
                    distance = corner_distance(edges_a, edges_b)
                    if distance is not None and distance < CORNER_SPACING:
                        pairs.append((distance, net_a, kind_a, cut_a, net_b, kind_b, cut_b))
    return len(cuts), pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--list", help="pairs as TSV, for the repair")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    set_units(dbu)
    count, pairs = find_pairs(block)

    rows = []
    for distance, net_a, kind_a, cut_a, net_b, kind_b, cut_b in pairs:
        x = (min(cut_a[2], cut_b[2]) + max(cut_a[0], cut_b[0])) / 2 / dbu
        y = (min(cut_a[3], cut_b[3]) + max(cut_a[1], cut_b[1])) / 2 / dbu
        rows.append("\t".join([f"{x:.3f}", f"{y:.3f}", f"{distance * 1000 / dbu:.1f}",
                               net_a, kind_a, " ".join(map(str, cut_a)),
                               net_b, kind_b, " ".join(map(str, cut_b))]))
    for row in rows:
        print("v1_corners:", row)
    if arguments.list:
        with open(arguments.list, "w") as output:
            output.write("".join(row + "\n" for row in rows))
    print(f"v1_corners: {len(pairs)} V1 pairs closer than {CORNER_SPACING} nm corner to corner"
          f" among {count} V1 cuts in {arguments.database}")
    return 1 if pairs else 0


if __name__ == "__main__":
    sys.exit(main())
