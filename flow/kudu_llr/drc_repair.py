# ============================================================================
# drc_repair.py   V1 corner pairs rerouted on a routed top
# ============================================================================

import argparse
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import v1_corners  # noqa: E402

# Other nets' shapes within this distance of a rerouted net (um) become
# obstructions in the scratch database.
NEAR_UM = 3.0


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


# ----------------------------------------------------------------------------
# Scratch routing, in a session of its own
# ----------------------------------------------------------------------------

def route_alone(arguments):
    """Route the listed nets with every other net held as obstructions."""
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.base)
    block = design.getBlock()
    layers = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    near = int(NEAR_UM * dbu)

    targets = {}
    for line in open(arguments.route):
        name, mode, *cut = line.split("\t")
        targets.setdefault(name, []).append((mode, tuple(int(value) for value in cut)))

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

    step = 2 * dbu
    covered = {(column, row) for x0, y0, x1, y1 in areas
               for column in range(x0 // step, x1 // step + 1) for row in range(y0 // step, y1 // step + 1)}

    def is_near(x0, y0, x1, y1):
        return any((column, row) in covered
                   for column in range(x0 // step, x1 // step + 1) for row in range(y0 // step, y1 // step + 1))

    for instance in block.getInsts():
        instance.setDoNotTouch(False)
    held = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in targets:
            continue
        wire = net.getWire()
        if wire is not None:
            for shape in v1_corners.wire_items(wire):
                if not is_near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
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

    # The router knows no V1 corner rule. The old routed cut is closed on
    # V1, and so are the cut positions on the M2 tracks above and below the
    # cut it faced, 32 nm either way.
    v1 = layers.findLayer("V1")
    reach = int(0.032 * dbu)
    for cuts in targets.values():
        for mode, (x0, y0, x1, y1) in cuts:
            if mode == "routed":
                odb.dbObstruction_create(block, v1, x0, y0, x1, y1)
                continue
            pitch = y1 - y0 + int(0.018 * dbu)
            for shift in (-pitch, pitch):
                odb.dbObstruction_create(block, v1, x0 - reach, y0 + shift, x1 + reach, y1 + shift)

    design.evalTclString(f"set_thread_count {arguments.threads}")
    design.evalTclString(f"detailed_route -droute_end_iter 64 -verbose 1 -output_drc {arguments.drc}")
    design.writeDb(arguments.result)
    unrouted = [name for name in targets if block.findNet(name).getWire() is None]
    return 1 if unrouted else 0


# ----------------------------------------------------------------------------
# Rounds of finding and rerouting
# ----------------------------------------------------------------------------

def repair(arguments):
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.base)
    block = database.getChip().getBlock()
    v1_corners.set_units(block.getDbUnitsPerMicron())
    before = signatures(block)
    scratch = os.path.join(arguments.reports, "drc_repair_scratch")

    rerouted = set()
    for round_number in range(1, arguments.rounds + 1):
        count, pairs = v1_corners.find_pairs(block)
        print(f"drc_repair: round {round_number}, {len(pairs)} V1 corner pairs among {count} cuts")
        if not pairs:
            break

        # The chosen net's cut that breaks the rule, and the pin cut beside
        # it, are both blocked for the new route.
        blocked = []
        for pair in pairs:
            name, cut = chosen_net(block, pair)
            if name is None:
                print(f"drc_repair: no routed cut in the pair of {pair[1]} and {pair[4]}")
                continue
            print(f"drc_repair: {name} rerouted, V1 at {cut} blocked")
            blocked += [(name, "routed", cut), (name, "faced", pair[3] if cut == pair[6] else pair[6])]
        if not blocked:
            break
        with open(f"{scratch}_{round_number}.tsv", "w") as output:
            for name, mode, cut in blocked:
                output.write("\t".join([name, mode, *map(str, cut)]) + "\n")

        odb.write_db(database, f"{scratch}_{round_number}_in.odb")
        status = subprocess.call(["openroad", "-python", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                  os.path.abspath(__file__), f"{scratch}_{round_number}_in.odb",
                                  f"{scratch}_{round_number}_out.odb", "--reports", arguments.reports,
                                  "--threads", str(arguments.threads),
                                  "--route", f"{scratch}_{round_number}.tsv",
                                  "--drc", f"{scratch}_{round_number}.rpt"])
        if status:
            print(f"drc_repair: the scratch route of round {round_number} failed ({status})")
            return 1

        # New wires go into the result, and nothing else is taken over.
        routed = odb.dbDatabase.create()
        odb.read_db(routed, f"{scratch}_{round_number}_out.odb")
        for name in sorted({name for name, _, _ in blocked}):
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            wire = odb.dbWire_create(net)
            wire.append(routed.getChip().getBlock().findNet(name).getWire())
            rerouted.add(name)
        odb.dbDatabase.destroy(routed)
        for suffix in ("_in.odb", "_out.odb"):
            os.remove(f"{scratch}_{round_number}{suffix}")

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    count, pairs = v1_corners.find_pairs(block)
    after = signatures(block)
    touched = sorted(name for name in before if name not in rerouted and before[name] != after.get(name))
    print(f"drc_repair: {len(rerouted)} nets rerouted: {' '.join(sorted(rerouted))}")
    print(f"drc_repair: {len(touched)} other nets changed")
    print(f"drc_repair: {len(pairs)} V1 corner pairs left among {count} cuts")
    odb.write_db(database, arguments.result)
    return 1 if pairs or touched else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--route", help="scratch session: nets and cuts to block, as TSV")
    parser.add_argument("--drc", help="scratch session: the router's violation report")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    return route_alone(arguments) if arguments.route else repair(arguments)


if __name__ == "__main__":
    sys.exit(main())
