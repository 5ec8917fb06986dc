# ============================================================================
# drc_repair.py   V1 corner pairs rerouted on a routed top
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import v1_corners  # noqa: E402

# Other nets' shapes within this distance of a rerouted net (um) become
# obstructions in the scratch database.
NEAR_UM = 3.0

# The scratch router stops after nine passes. With seven clock taps in one
# session its later stubborn tile passes grew to 18 to 24 GB, and one was
# stopped by the kernel for want of memory, but sessions are now split by
# area. After five passes each session left up to 33 violations in the
# entry clock gate band of sb_decode, and the rounds chased them without
# converging. A violation that is left is the checker's to find.
ROUTE_ITERATIONS = 8

# A marker between a rerouted net and a signal net of at most this many pins
# takes that net into the same scratch route.
NEIGHBOUR_PINS = 4

# The router's checker reads this far around each rerouted net (um), and a
# place that it marks is closed this far around for the next route (um).
CHECK_MARGIN_UM = 2.0
MARKER_GROWTH_UM = 0.05


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return ()
    shapes = []
    for shape in v1_corners.wire_items(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            shapes.append((via.getName(), *shape.getViaXY()))
        else:
            shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                           shape.xMax(), shape.yMax()))
    return tuple(sorted(shapes))


def signatures(block):
    return {net.getName(): hash(wire_shapes(net)) for net in block.getNets() if not net.isSpecial()}


def chosen_net(block, pair):
    """The routed net of a pair and its cut; of two, the net with fewer pins."""
    _, net_a, kind_a, cut_a, net_b, kind_b, cut_b = pair
    sides = [(net, cut) for net, kind, cut in ((net_a, kind_a, cut_a), (net_b, kind_b, cut_b))
             if kind == "wire"]
    if not sides:
        return None, None
    return min(sides, key=lambda side: len(block.findNet(side[0]).getITerms()))


def open_session(path):
    """A design read in this session, with the tech that it needs kept alive."""
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    return tech, design


def read_places(path):
    """Nets and their closed places from a TSV: net, kind, layer, box."""
    places = defaultdict(list)
    for line in open(path):
        name, kind, layer, *box = line.rstrip("\n").split("\t")
        places[name].append((kind, layer, tuple(int(value) for value in box)))
    return places


class Area:
    """Boxes on a grid of 2 um, for quick tests of nearness."""

    def __init__(self, boxes, dbu):
        self.step = 2 * dbu
        self.cells = {(column, row) for x0, y0, x1, y1 in boxes
                      for column in range(x0 // self.step, x1 // self.step + 1)
                      for row in range(y0 // self.step, y1 // self.step + 1)}

    def near(self, x0, y0, x1, y1):
        return any((column, row) in self.cells
                   for column in range(x0 // self.step, x1 // self.step + 1)
                   for row in range(y0 // self.step, y1 // self.step + 1))


def keep_cells_near(block, area):
    """Remove every instance away from the area, to keep the router small."""
    for net in block.getNets():
        net.setDoNotTouch(False)
    removed = 0
    for instance in list(block.getInsts()):
        instance.setDoNotTouch(False)
        box = instance.getBBox()
        if not area.near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            odb.dbInst_destroy(instance)
            removed += 1
    print(f"drc_repair: {removed} cells away from the work removed, {len(block.getInsts())} kept")


# ----------------------------------------------------------------------------
# Scratch routing, in a session of its own
# ----------------------------------------------------------------------------

def pin_layers(pin):
    layers = defaultdict(list)
    for box in pin.getGeometry():
        if box.getTechLayer() is not None:
            layers[box.getTechLayer().getName()].append(box)
    return layers


def strap_lef(master, name, dbu):
    """The master as LEF, with the M1 fingers of each pin that holds V1 cuts
    written as obstructions."""
    def rects(boxes):
        return [f"        RECT {box.xMin() / dbu:.4f} {box.yMin() / dbu:.4f}"
                f" {box.xMax() / dbu:.4f} {box.yMax() / dbu:.4f} ;" for box in boxes]

    lines = [f"MACRO {name}", "  CLASS CORE ;", "  ORIGIN 0 0 ;",
             f"  SIZE {master.getWidth() / dbu:.4f} BY {master.getHeight() / dbu:.4f} ;",
             "  SYMMETRY X Y ;", f"  SITE {master.getSite().getName()} ;"]
    fingers = []
    for term in master.getMTerms():
        lines += [f"  PIN {term.getName()}", f"    DIRECTION {term.getIoType()} ;", f"    USE {term.getSigType()} ;"]
        for pin in term.getMPins():
            layers = pin_layers(pin)
            lines.append("    PORT")
            for layer, boxes in layers.items():
                if layer == "M1" and "V1" in layers and "M2" in layers:
                    fingers += boxes
                    continue
                lines += [f"      LAYER {layer} ;", *rects(boxes)]
            lines.append("    END")
        lines.append(f"  END {term.getName()}")
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            obstructions[box.getTechLayer().getName()].append(box)
    obstructions["M1"] += fingers
    lines.append("  OBS")
    for layer, boxes in obstructions.items():
        lines += [f"    LAYER {layer} ;", *rects(boxes)]
    lines += ["  END", f"END {name}", ""]
    return lines


def strap_only(design, block, targets, path):
    """Cells of the rerouted nets with V1 cuts in a pin get a copy of their
    master in which those pins are their M2 straps alone."""
    dbu = block.getDbUnitsPerMicron()
    masters = {}
    for name in targets:
        for term in block.findNet(name).getITerms():
            master = term.getInst().getMaster()
            if "V1" in pin_layers(next(iter(term.getMTerm().getMPins()))):
                masters.setdefault(master.getName(), (master, {}))[1][term.getInst().getName()] = term.getInst()
    if not masters:
        return
    with open(path, "w") as output:
        output.write("VERSION 5.8 ;\n")
        for name, (master, _) in sorted(masters.items()):
            output.write("\n".join(strap_lef(master, f"{name}_strap", dbu)))
        output.write("END LIBRARY\n")
    design.evalTclString(f"read_lef -library {path}")
    database = block.getDb()
    swapped = 0
    for name, (_, instances) in masters.items():
        strap = database.findMaster(f"{name}_strap")
        for instance in instances.values():
            if not instance.swapMaster(strap):
                raise RuntimeError(f"{instance.getName()}: {name} could not be swapped")
            swapped += 1
    print(f"drc_repair: {swapped} cells of {' '.join(sorted(masters))} reached on their M2 straps only")


def route_alone(arguments):
    """Route the listed nets with every other net held as obstructions."""
    tech, design = open_session(arguments.base)
    block = design.getBlock()
    layers = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    near = int(NEAR_UM * dbu)
    targets = read_places(arguments.route)

    # Only the rerouted nets keep their cell pins, so the router works on
    # them alone. Every other net loses its cell pins, guides and wires, and
    # its shapes near the rerouted nets stay behind as obstructions. Ports
    # stay connected, since the router crashes on a port without a net.
    areas = []
    for name in targets:
        net = block.findNet(name)
        for guide in net.getGuides():
            box = guide.getBox()
            areas.append((box.xMin() - near, box.yMin() - near, box.xMax() + near, box.yMax() + near))
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

    area = Area(areas, dbu)
    for instance in block.getInsts():
        instance.setDoNotTouch(False)
    held = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in targets:
            continue
        wire = net.getWire()
        if wire is not None:
            for shape in v1_corners.wire_items(wire):
                if not area.near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    continue
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        odb.dbObstruction_create(block, box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                                                 box.xMax() + x, box.yMax() + y)
                else:
                    odb.dbObstruction_create(block, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                             shape.xMax(), shape.yMax())
                held += 1
            odb.dbWire_destroy(wire)
        net.setDoNotTouch(False)
        net.clearGuides()
        for term in list(net.getITerms()):
            term.disconnect()
    print(f"drc_repair: {held} shapes of other nets held as obstructions")
    keep_cells_near(block, area)

    # Closed places: an old routed cut and a checker's marker as they are,
    # and the cut positions on the M2 tracks above and below a facing cut,
    # 32 nm along the track either way.
    reach = int(0.032 * dbu)
    closed = 0
    for places in targets.values():
        for kind, layer, (x0, y0, x1, y1) in set(places):
            if kind == "free":
                continue
            if kind != "faced":
                odb.dbObstruction_create(block, layers.findLayer(layer), x0, y0, x1, y1)
                closed += 1
                continue
            pitch = y1 - y0 + int(0.018 * dbu)
            for shift in (-pitch, pitch):
                odb.dbObstruction_create(block, layers.findLayer(layer), x0 - reach, y0 + shift, x1 + reach, y1 + shift)
                closed += 1
    print(f"drc_repair: {closed} places closed for {len(targets)} nets")
    strap_only(design, block, targets, os.path.splitext(arguments.drc)[0] + "_strap.lef")

    design.evalTclString(f"set_thread_count {arguments.threads}")
    design.evalTclString(f"detailed_route -droute_end_iter {ROUTE_ITERATIONS} -verbose 1 -output_drc {arguments.drc}")
    design.writeDb(arguments.result)
    unrouted = [name for name in targets if block.findNet(name).getWire() is None]
    return 1 if unrouted else 0


# ----------------------------------------------------------------------------
# Router's checker around the rerouted nets, in a session of its own
# ----------------------------------------------------------------------------

def check_alone(arguments):
    tech, design = open_session(arguments.base)
    block = design.getBlock()
    near = int(NEAR_UM * block.getDbUnitsPerMicron())
    boxes = [tuple(int(value) for value in line.split()[1:]) for line in open(arguments.check)]
    keep_cells_near(block, Area([(x0 - near, y0 - near, x1 + near, y1 + near) for x0, y0, x1, y1 in boxes],
                                block.getDbUnitsPerMicron()))
    design.evalTclString(f"set_thread_count {arguments.threads}")
    for index, box in enumerate(boxes):
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {arguments.drc}_{index}.rpt")
    return 0


def read_markers(path):
    """Markers of a checker report: (type, layer, box in dbu, nets)."""
    markers = []
    kind = nets = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            nets = tuple(source[4:] for source in line.split()[1:] if source.startswith("net:"))
        elif line.startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
            layer = line.split("on Layer")[1].strip()
            markers.append((kind, layer, tuple(round(value * 1000) for value in numbers), nets))
    if len(markers) != sum(1 for line in open(path) if line.startswith("violation type:")):
        raise RuntimeError(f"{path}: a marker could not be read")
    return markers


def write_boxes(block, names, path, places=()):
    """A box around the wires of each net, and around each place, for the checker."""
    margin = int(CHECK_MARGIN_UM * block.getDbUnitsPerMicron())
    with open(path, "w") as output:
        for name in names:
            shapes = [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                      for shape in v1_corners.wire_items(block.findNet(name).getWire())]
            area = (min(shape[0] for shape in shapes) - margin, min(shape[1] for shape in shapes) - margin,
                    max(shape[2] for shape in shapes) + margin, max(shape[3] for shape in shapes) + margin)
            output.write("\t".join([name, *map(str, area)]) + "\n")
        for x0, y0, x1, y1 in places:
            output.write("\t".join(["place", *map(str, (x0 - margin, y0 - margin, x1 + margin, y1 + margin))]) + "\n")


def check_nets(arguments, database_path, names, prefix):
    """New markers of the router's checker that name one of the nets, and
    every marker of the result.

    The input is read in the same boxes, around the new wires."""
    for database, suffix in ((arguments.base, "before"), (database_path, "after")):
        status = session(arguments, database, "-", "--check", f"{prefix}.tsv", "--drc", f"{prefix}_{suffix}")
        if status:
            print(f"drc_repair: the checker session on {database} failed ({status})")
            return None
    found = []
    result = set()
    for index in range(sum(1 for _ in open(f"{prefix}.tsv"))):
        before = set(read_markers(f"{prefix}_before_{index}.rpt"))
        after = read_markers(f"{prefix}_after_{index}.rpt")
        found += [marker for marker in after if marker not in before and set(marker[3]) & set(names)]
        result |= {marker[:3] for marker in after}
    return sorted(set(found)), result


def session(arguments, database, result, *options):
    return subprocess.call(["openroad", "-python", "-no_splash", "-exit", "-threads", str(arguments.threads),
                            os.path.abspath(__file__), database, result, "--reports", arguments.reports,
                            "--threads", str(arguments.threads), *options])


# ----------------------------------------------------------------------------
# Rounds of finding and rerouting
# ----------------------------------------------------------------------------

def groups(block, names):
    """The nets in groups whose areas do not meet, first fit."""
    dbu = block.getDbUnitsPerMicron()
    near = 2 * int(NEAR_UM * dbu)
    areas = {name: Area([(box.xMin() - near, box.yMin() - near, box.xMax() + near, box.yMax() + near)
                         for box in (guide.getBox() for guide in block.findNet(name).getGuides())], dbu)
             for name in names}
    result = []
    for name in names:
        for group in result:
            if not any(areas[name].cells & areas[other].cells for other in group):
                group.append(name)
                break
        else:
            result.append([name])
    return result


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def repair(arguments):
    database, block = read_database(arguments.base)
    dbu = block.getDbUnitsPerMicron()
    v1_corners.set_units(dbu)
    before = signatures(block)
    scratch = os.path.join(arguments.reports, "drc_repair_scratch")
    growth = int(MARKER_GROWTH_UM * dbu)

    # Closed places stay closed for a net in later rounds, so that a new
    # route cannot go back to an old fault, except where a pin pair keeps
    # coming back (below).
    places = defaultdict(set)
    stuck = defaultdict(int)
    rerouted = set()
    markers = []

    # Violations that the router left in its own route of the input are
    # taken as markers on the routed signal net with the fewest pins.
    router_left = set()
    for marker in read_markers(arguments.router_drc):
        kind, layer, box, nets = marker
        routed = [name for name in nets if block.findNet(name) is not None
                  and not block.findNet(name).isSpecial() and block.findNet(name).getWire() is not None]
        print(f"drc_repair: router marker {kind} on {layer} at {box}: {' '.join(nets)}")
        router_left.add(marker[:3])
        if routed:
            rerouted.add(min(routed, key=lambda name: len(block.findNet(name).getITerms())))
            markers.append(marker)
    for round_number in range(1, arguments.rounds + 1):
        count, pairs = v1_corners.find_pairs(block)
        print(f"drc_repair: round {round_number}, {len(pairs)} V1 corner pairs among {count} cuts,"
              f" {len(markers)} checker markers")
        if not pairs and not markers:
            break

        # A pair between a routed cut and a cut inside a cell pin of the same
        # net (the CLK strap of ICGx8DC) can come back after every reroute.
        # With the places of all earlier rounds closed, the router's last
        # access point to that pin lay on a closed place, and it ignores
        # obstructions there. The net's closed places are then cut back to
        # those of this pair.
        names = set()
        for pair in pairs:
            _, net_a, kind_a, cut_a, net_b, kind_b, cut_b = pair
            if net_a != net_b or "pin" not in (kind_a, kind_b):
                continue
            pin_cut = cut_a if kind_a == "pin" else cut_b
            stuck[pin_cut] += 1
            if stuck[pin_cut] % 2 == 0:
                print(f"drc_repair: {net_a} keeps the pair at {pin_cut}, its earlier closed places opened")
                places[net_a].clear()
        for pair in pairs:
            name, cut = chosen_net(block, pair)
            if name is None:
                print(f"drc_repair: no routed cut in the pair of {pair[1]} and {pair[4]}")
                continue
            print(f"drc_repair: {name} rerouted, V1 at {cut} closed")
            places[name] |= {("routed", "V1", cut), ("faced", "V1", pair[3] if cut == pair[6] else pair[6])}
            names.add(name)
        # The scratch router holds other nets as obstructions and does not
        # apply the end-of-line keep-out to them, so it cannot settle a
        # marker with a neighbour's line end alone, and the places that such
        # markers closed round by round took every track of a leaf buffer's
        # input (core_clock_q1_leaf120). A small neighbour is therefore
        # routed again beside the net, and the place stays open.
        neighbours = defaultdict(set)
        for kind, layer, (x0, y0, x1, y1), nets in markers:
            for name in set(nets) & rerouted:
                names.add(name)
                small = {other for other in set(nets) - rerouted if block.findNet(other) is not None
                         and not block.findNet(other).isSpecial() and block.findNet(other).getWire() is not None
                         and len(block.findNet(other).getITerms()) <= NEIGHBOUR_PINS}
                if small:
                    print(f"drc_repair: {name} rerouted with {' '.join(sorted(small))}, {kind} on {layer}"
                          f" at {(x0, y0, x1, y1)}")
                    neighbours[name] |= small
                    continue
                print(f"drc_repair: {name} rerouted, {kind} on {layer} at {(x0, y0, x1, y1)} closed")
                places[name].add(("marker", layer, (x0 - growth, y0 - growth, x1 + growth, y1 + growth)))
        if not names:
            break
        # Nets whose areas meet are routed in separate sessions. Seven clock
        # taps routed together left 21 violations after five passes, and 8
        # in three sessions.
        joined = set()
        for group_number, group in enumerate(groups(block, sorted(names)), 1):
            stem = f"{scratch}_{round_number}_{group_number}"
            group += sorted({other for name in group for other in neighbours[name]} - names - joined)
            joined |= set(group)
            with open(f"{stem}.tsv", "w") as output:
                for name in group:
                    for kind, layer, box in sorted(places[name]) or [("free", "-", (0, 0, 0, 0))]:
                        output.write("\t".join([name, kind, layer, *map(str, box)]) + "\n")

            # The database is let go while a session runs, to save memory.
            odb.write_db(database, f"{stem}_in.odb")
            odb.dbDatabase.destroy(database)
            status = session(arguments, f"{stem}_in.odb", f"{stem}_out.odb", "--route", f"{stem}.tsv",
                             "--drc", f"{stem}.rpt")
            database, block = read_database(f"{stem}_in.odb")
            if status:
                print(f"drc_repair: the scratch route {stem} failed ({status})")
                return 1
            left = len(read_markers(f"{stem}.rpt"))
            print(f"drc_repair: {' '.join(group)} routed, {left} violations left in the scratch route")

            # New wires go into the result, and nothing else is taken over.
            routed = odb.dbDatabase.create()
            odb.read_db(routed, f"{stem}_out.odb")
            for name in group:
                net = block.findNet(name)
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                wire = odb.dbWire_create(net)
                wire.append(routed.getChip().getBlock().findNet(name).getWire())
                rerouted.add(name)
            odb.dbDatabase.destroy(routed)
            for suffix in ("_in.odb", "_out.odb"):
                os.remove(f"{stem}{suffix}")

        # The scratch router holds the other nets as obstructions and does
        # not apply the end-of-line keep-out to them, so each new route is
        # read again by the router's checker in the whole database. A
        # marker that the input already had at the same place is not new.
        names |= joined
        check = f"{scratch}_{round_number}_check"
        write_boxes(block, sorted(names), f"{check}.tsv", [box for _, _, box in router_left])
        odb.write_db(database, f"{check}.odb")
        odb.dbDatabase.destroy(database)
        checked = check_nets(arguments, f"{check}.odb", sorted(names), check)
        database, block = read_database(f"{check}.odb")
        os.remove(f"{check}.odb")
        if checked is None:
            return 1
        markers, found = checked
        router_left &= found
        markers += [marker for marker in read_markers(arguments.router_drc) if marker[:3] in router_left]
        for kind, layer, box, nets in markers:
            print(f"drc_repair: checker marker {kind} on {layer} at {box}: {' '.join(nets)}")

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    count, pairs = v1_corners.find_pairs(block)
    after = signatures(block)
    touched = sorted(name for name in before if name not in rerouted and before[name] != after.get(name))
    print(f"drc_repair: {len(rerouted)} nets rerouted: {' '.join(sorted(rerouted))}")
    print(f"drc_repair: {len(touched)} other nets changed")
    print(f"drc_repair: {len(pairs)} V1 corner pairs left among {count} cuts")
    print(f"drc_repair: {len(markers)} new checker markers left at the rerouted nets")
    print(f"drc_repair: {len(router_left)} of the router's own markers left")
    odb.write_db(database, arguments.result)

    # Signal nets at the markers left, for drc_reroute.tcl
    left = sorted({name for _, _, _, nets in markers for name in nets
                   if block.findNet(name) is not None and not block.findNet(name).isSpecial()})
    with open(os.path.join(arguments.reports, "drc_repair_left.txt"), "w") as output:
        output.writelines(f"{name}\n" for name in left)
    return 1 if pairs or touched or markers or router_left else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--router-drc", help="the router's report of its route of the input")
    parser.add_argument("--route", help="scratch session: nets and places to close, as TSV")
    parser.add_argument("--check", help="checker session: nets to check around, one a line")
    parser.add_argument("--drc", help="scratch and checker sessions: the router's report")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    if arguments.route:
        return route_alone(arguments)
    if arguments.check:
        return check_alone(arguments)
    if not arguments.router_drc:
        parser.error("the repair needs --router-drc")
    return repair(arguments)


if __name__ == "__main__":
    sys.exit(main())
