# ============================================================================
# clock_groups.py   clock wire classes and group arrival errors
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict

CLASSES = ["feed", "trunk", "branch", "tap", "leaf", "gate", "delay"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# Capacitance per um that the balance step's placement estimate gives a
# clock wire (the platform's M6), to turn its wire capacitance into length
M6_FF_PER_UM = 0.176146


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


def read_nets(folder, corner):
    return {row["net"]: row for row in read_table(f"{folder}/nets_{corner}.tsv")}


def read_groups(folder, corner):
    return {row["driver"]: row for row in read_table(f"{folder}/groups_{corner}.tsv")}


# ----------------------------------------------------------------------------
# Routed wire of each class
# ----------------------------------------------------------------------------

def spef_nets(path, names):
    """Total capacitance (fF) and summed resistance (ohm) of the named nets."""
    wanted = {name.replace("\\", "") for name in names}
    scale = {"C": 1.0, "R": 1.0}
    units = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}
    name_map = {}
    found = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * units[unit]
            elif re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                name_map[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = name_map.get(key, key).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = [float(total) * scale["C"], 0.0]
                section = None
            elif current is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                found[current][1] += float(line.split()[3]) * scale["R"]
    return found


def routed_layers(db_path, names):
    """Routed length (um) of each named net on each layer, and its vias."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    result = {}
    for name in names:
        net = block.findNet(name)
        layers = defaultdict(float)
        vias = 0
        if net is None or net.getWire() is None:
            result[name] = (layers, vias)
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            current = (path.point.x(), path.point.y())
            while paths.getNextShape(item):
                point = (item.point.x(), item.point.y())
                if item.shape.isVia():
                    vias += 1
                else:
                    layers[item.layer.getName()] += (abs(point[0] - current[0]) + abs(point[1] - current[1])) / dbu
                current = point
        result[name] = (layers, vias)
    return result


def wire_classes(options):
    estimate = read_nets(options.estimate, options.corner)
    names = [name for name, row in estimate.items() if row["class"] != "feed"]
    layers = routed_layers(options.db, names)
    extracted = spef_nets(options.spef, names)

    totals = defaultdict(lambda: defaultdict(float))
    for name in names:
        length_by_layer, vias = layers[name]
        key = name.replace("\\", "")
        if key not in extracted or not length_by_layer:
            continue
        total = totals[estimate[name]["class"]]
        total["nets"] += 1
        total["placement"] += float(estimate[name]["wire_ff"]) / M6_FF_PER_UM
        total["routed"] += sum(length_by_layer.values())
        total["vias"] += vias
        total["capacitance"] += extracted[key][0]
        total["resistance"] += extracted[key][1]
        for layer, length in length_by_layer.items():
            total[layer] += length

    print(f"{'class':7s} {'nets':>5s} {'place um':>9s} {'route um':>9s} "
          + " ".join(f"{layer:>5s}" for layer in LAYERS)
          + f" {'vias':>5s} {'ohm/um':>7s} {'fF/um':>6s} {'ohm/pl':>7s} {'fF/pl':>6s}")
    for name in CLASSES[1:]:
        total = totals[name]
        if not total["nets"]:
            continue
        mix = " ".join(f"{100 * total[layer] / total['routed']:5.1f}" for layer in LAYERS)
        print(f"{name:7s} {int(total['nets']):5d} {total['placement']:9.0f} {total['routed']:9.0f} {mix} "
              f"{total['vias'] / total['nets']:5.1f} {total['resistance'] / total['routed']:7.2f} "
              f"{total['capacitance'] / total['routed']:6.3f} {total['resistance'] / total['placement']:7.2f} "
              f"{total['capacitance'] / total['placement']:6.3f}")


# ----------------------------------------------------------------------------
# Group arrival errors
# ----------------------------------------------------------------------------

def contributions(folder, corner):
    """Each group's mean arrival split into the stages of each net class on its path."""
    nets = read_nets(folder, corner)
    result = {}
    for driver, group in read_groups(folder, corner).items():
        path = [group["net"]]
        while nets[path[-1]]["parent"] != "-":
            path.append(nets[path[-1]]["parent"])
        path.reverse()
        share = defaultdict(float)
        share["feed"] += float(nets[path[0]]["driver_input_ps"])
        for net, following in zip(path, path[1:]):
            share[nets[net]["class"]] += float(nets[following]["driver_input_ps"]) - float(nets[net]["driver_input_ps"])
        share[nets[group["net"]]["class"]] += float(group["mean_ps"]) - float(nets[group["net"]]["driver_input_ps"])
        result[driver] = share
    return result


def spread(values):
    mean = statistics.mean(values)
    return mean, statistics.pstdev(values), min(values) - mean, max(values) - mean


def compare(options):
    base = contributions(options.base, options.corner)
    other = contributions(options.other, options.corner)
    drivers = sorted(set(base) & set(other))
    if not drivers or len(drivers) != len(base):
        sys.exit(f"clock_groups: {len(base)} groups in {options.base}, {len(drivers)} of them in {options.other}")
    errors = [sum(other[driver].values()) - sum(base[driver].values()) for driver in drivers]
    mean, deviation, low, high = spread(errors)
    print(f"{options.other} against {options.base} at {options.corner}, {len(drivers)} groups")
    # A quad's group is its pin, to which its own tree adds the same delay in both folders.
    for folder in (options.base, options.other):
        means = [float(row["mean_ps"]) + (options.quad_tree if row["driver"].startswith("u_quad_") else 0.0)
                 for row in read_groups(folder, options.corner).values()]
        print(f"  {folder}: group means from {min(means):.1f} to {max(means):.1f} ps")
    print(f"  {'all':7s} mean {mean:6.1f}  sd {deviation:4.1f}  about the mean {low:6.1f} to {high:5.1f} ps")
    for name in CLASSES:
        mean, deviation, low, high = spread([other[driver][name] - base[driver][name] for driver in drivers])
        print(f"  {name:7s} mean {mean:6.1f}  sd {deviation:4.1f}  about the mean {low:6.1f} to {high:5.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    classes = commands.add_parser("classes", help="routed layers, R and C of each class of clock net")
    classes.add_argument("--estimate", required=True, help="clock_groups.tcl folder of the placement estimate")
    classes.add_argument("--corner", default="slow")
    classes.add_argument("--db", required=True, help="routed database")
    classes.add_argument("--spef", required=True, help="its extracted parasitics")
    errors = commands.add_parser("compare", help="group arrival errors of one folder against another")
    errors.add_argument("--base", required=True)
    errors.add_argument("--other", required=True)
    errors.add_argument("--corner", default="slow")
    errors.add_argument("--quad-tree", type=float, default=0.0, help="the quad's latest tree path (ps)")
    options = parser.parse_args()
    if options.command == "classes":
        wire_classes(options)
    else:
        compare(options)


if __name__ == "__main__":
    main()
