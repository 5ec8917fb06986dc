# ============================================================================
# own_clock_current.py   average current density on routed clock nets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import odb

CHECK = "own_clock_current"

# Nets read at each level, the nets that every build has, and the fewest
# nets that a build can have
LEVELS = {
    "top": {
        "nets": r"^(core_clock_(root|spine_\d+|west_\d+|east_\d+|end\d+|q\d+_branch\d+)|reg_clock_root)_net$",
        "required": ["core_clock_root_net", "core_clock_spine_1_net", "core_clock_spine_2_net",
                     "core_clock_spine_3_net", "core_clock_west_1_net", "core_clock_west_2_net",
                     "core_clock_east_1_net", "core_clock_east_2_net", "core_clock_end0_net",
                     "core_clock_end1_net", "core_clock_end2_net", "core_clock_end3_net"],
        "least": 12,
        "kind": "trunk",
    },
    "quad": {
        "nets": r"^core_clk_tree_(root|branch\d+)_net$",
        "required": ["core_clk_tree_root_net"],
        "least": 2,
        "kind": "tree",
    },
}

# Layer thickness taken as twice the minimum width, since the kit gives none
THICKNESS_UM = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048,
                "M6": 0.064, "M7": 0.064}
SUPPLY_V = 0.77
LIMIT_MA_CM2 = 1.0

# Pieces up to this length are the landings of via stacks, for which the
# kit gives no rule.
STACK_UM = 0.25

LEVEL = "top"


def verdict(passed, summary):
    label = CHECK if LEVEL == "top" else f"{CHECK} {LEVEL}"
    print(f"{label}: {'PASS' if passed else 'FAIL'} {summary}")
    sys.exit(0 if passed else 1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="parasitics at FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--quad-lib", help="the quad's fast Liberty view (top)")
    parser.add_argument("--macro-libs", help="folder of the SRAMs' run-time views (top)")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()
    if options.level == "top" and not (options.quad_lib and options.macro_libs):
        parser.error("the top needs --quad-lib and --macro-libs")
    return options


# ----------------------------------------------------------------------------
# Timing session at FF
# ----------------------------------------------------------------------------

def open_session(options):
    import openroad

    if "FLOW_HOME" not in os.environ:
        verdict(False, "FLOW_HOME is not set")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, release in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                               ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")):
            libraries.append(f"{kit}/asap7sc7p5t_{group}_{vt}_FF_nldm_{release}")
    if options.level == "top":
        macros = sorted(glob.glob(os.path.join(options.macro_libs, "*_fast.lib")))
        if len(macros) != 2:
            verdict(False, f"expected 2 SRAM views in {options.macro_libs}, found {len(macros)}")
        libraries += macros + [options.quad_lib]
    for path in libraries + [options.db, options.spef, options.sdc]:
        if not os.path.isfile(path):
            verdict(False, f"missing input {path}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    for library in libraries:
        design.evalTclString(f"read_liberty {library}")
    design.readDb(options.db)
    design.evalTclString(f"read_spef {options.spef}")
    design.evalTclString(f"set ::clock_tree_built 1; read_sdc {options.sdc}; set_propagated_clock [all_clocks]")
    return tech, design


def net_timing(design, name, driver):
    """Total capacitance (fF), load pin capacitances, driver edges (ps) and clock period (ps)."""
    report = design.evalTclString(f"sta::redirect_string_begin; report_net -digits 4 {name}; sta::redirect_string_end")
    total = re.search(r"Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?", report)
    wire = re.search(r"Wire capacitance:\s*([0-9.]+)(?:-([0-9.]+))?", report)
    loads = {pin: float(high or low) for pin, low, high in
             re.findall(r"^\s*(\S+) input \(\S+\) ([0-9.]+)(?:-([0-9.]+))? \(", report, re.MULTILINE)}
    if not total or not wire or "Load pins" not in report or not loads:
        verdict(False, f"report_net of {name} not understood")
    if float(wire.group(2) or wire.group(1)) <= 0.0:
        verdict(False, f"{name} has no wire capacitance in the parasitics")
    pin = f"[get_pins {driver}]"
    edges = [float(design.evalTclString(f"get_property {pin} slew_max_{edge}")) for edge in ("rise", "fall")]
    periods = design.evalTclString(f"join [lmap clock [get_property {pin} clocks] {{get_property $clock period}}]").split()
    if not periods:
        verdict(False, f"no clock reaches {driver}")
    return float(total.group(2) or total.group(1)), loads, edges, min(float(period) for period in periods)


# ----------------------------------------------------------------------------
# Routed pieces and the charge that each one carries
# ----------------------------------------------------------------------------

def wire_graph(net, dbu):
    """Edges between nodes (x, y, layer): vias, and segments with their layer, width and length in um."""
    edges = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        current = (path.point.x(), path.point.y(), path.layer.getName())
        while paths.getNextShape(item):
            shape = item.shape
            point = (item.point.x(), item.point.y())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                other = top if current[2] == bottom else bottom
                following = (point[0], point[1], other)
                edges.append((current, following, None, 0.0))
                current = following
                continue
            following = (point[0], point[1], item.layer.getName())
            if following[:2] == current[:2]:
                continue
            width = min(shape.getDX(), shape.getDY()) / dbu
            edges.append((current, following, item.layer.getName(), width))
            current = following

    # A branch can start inside a segment, so each segment is cut at every
    # node of its layer that lies on it.
    nodes = {node for edge in edges for node in edge[:2]}
    pieces = []
    for start, end, layer, width in edges:
        if layer is None:
            pieces.append((start, end, None, 0.0, 0.0))
            continue
        axis = 0 if start[1] == end[1] else 1
        low, high = sorted((start[axis], end[axis]))
        cuts = sorted({node for node in nodes if node[2] == layer and node[1 - axis] == start[1 - axis]
                       and low <= node[axis] <= high}, key=lambda node: node[axis])
        for first, second in zip(cuts, cuts[1:]):
            pieces.append((first, second, layer, width, (second[axis] - first[axis]) / dbu))
    return pieces


def pin_nodes(net, nodes):
    """Nodes that lie on each pin's shapes, by instance terminal."""
    found = {}
    for iterm in net.getITerms():
        inside = []
        for layer, box in iterm.getGeometries():
            for node in nodes:
                if node[2] == layer.getName() and box.xMin() <= node[0] <= box.xMax() \
                        and box.yMin() <= node[1] <= box.yMax():
                    inside.append(node)
        found[iterm] = inside
    return found


def piece_currents(net, dbu, total_ff, pin_ff, current_ua):
    """Each routed piece with the share of the net's current that passes it."""
    edges = wire_graph(net, dbu)
    nodes = {node for edge in edges for node in edge[:2]}

    # Nodes on one pin are joined through it.
    group = {node: node for node in nodes}
    driver = None
    loads = {}
    for iterm, inside in pin_nodes(net, nodes).items():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        if not inside:
            return None, f"pin {name} has no route"
        for node in inside:
            group[node] = inside[0]
        if iterm.isOutputSignal():
            driver = inside[0]
        elif name in pin_ff:
            loads[inside[0]] = loads.get(inside[0], 0.0) + pin_ff[name]
        else:
            return None, f"no capacitance for pin {name}"
    if driver is None:
        return None, "no driver pin"

    neighbours = defaultdict(list)
    for index, (a, b, *_rest) in enumerate(edges):
        if group[a] != group[b]:
            neighbours[group[a]].append((group[b], index))
            neighbours[group[b]].append((group[a], index))

    # A tree from the driver. A piece that closes a loop, or joins two points
    # of one pin, is given the whole current of the net.
    parent_edge = {driver: None}
    order = [driver]
    for node in order:
        for other, index in neighbours[node]:
            if other not in parent_edge:
                parent_edge[other] = index
                order.append(other)
    unreached = [node for node in loads if node not in parent_edge]
    if unreached:
        return None, f"{len(unreached)} load pins not reached from the driver"

    # Wire capacitance shared along the route by length
    wire_length = sum(edge[4] for edge in edges)
    wire_per_um = max(total_ff - sum(loads.values()), 0.0) / wire_length if wire_length else 0.0
    below = defaultdict(float)
    for node in reversed(order):
        below[node] += loads.get(node, 0.0)
        index = parent_edge[node]
        if index is None:
            continue
        a, b = group[edges[index][0]], group[edges[index][1]]
        below[node] += wire_per_um * edges[index][4]
        below[a if b == node else b] += below[node]

    tree = {index: node for node, index in parent_edge.items() if index is not None}
    pieces = []
    for index, (_, _, layer, width, length) in enumerate(edges):
        if layer is None:
            continue
        share = below[tree[index]] / below[driver] if index in tree else 1.0
        pieces.append((layer, width, length, current_ua * min(share, 1.0)))
    return pieces, None


def density(layer, width, current_ua):
    """MA/cm2 of a current in uA on a piece of this layer and width (um)."""
    return current_ua / (width * THICKNESS_UM[layer]) * 1e-4


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def main():
    global LEVEL
    options = arguments()
    LEVEL = options.level
    level = LEVELS[LEVEL]
    tech, design = open_session(options)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(level["nets"])
    nets = sorted((net for net in block.getNets() if pattern.match(net.getName())), key=lambda net: net.getName())
    missing = [name for name in level["required"] if block.findNet(name) is None]
    if missing:
        verdict(False, f"{level['kind']} nets missing: {' '.join(missing)}")

    rows = []
    failures = []
    for net in nets:
        name = net.getName()
        if net.getWire() is None:
            verdict(False, f"{name} is not routed")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            verdict(False, f"{name} has {len(drivers)} drivers")
        driver = f"{drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()}"
        total_ff, pin_ff, edges, period_ps = net_timing(design, name, driver)
        current_ua = total_ff * 1e-15 * SUPPLY_V / (period_ps * 1e-12) * 1e6
        pieces, problem = piece_currents(net, dbu, total_ff, pin_ff, current_ua)
        if problem:
            verdict(False, f"{name}: {problem}")

        layers = defaultdict(float)
        worst = None
        for layer, width, length, current in pieces:
            layers[layer] += length
            if length <= STACK_UM:
                continue
            value = density(layer, width, current)
            if worst is None or value > worst[0]:
                worst = (value, layer, width, length, current)
        rows.append((name, drivers[0].getInst().getMaster().getName(), total_ff, edges, current_ua,
                     dict(layers), worst))
        if worst and worst[0] > LIMIT_MA_CM2:
            failures.append(f"{name} {worst[0]:.2f} MA/cm2 on {worst[3]:.2f} um of {worst[1]} at {worst[2]:.3f} um")

    with open(options.table, "w") as table:
        table.write(f"{'net':28s} {'driver':22s} {'C_fF':>6s} {'edges_ps':>11s} {'I_uA':>6s} "
                    f"{'worst_MA/cm2':>12s} {'piece':28s} layers_um\n")
        for name, cell, total_ff, edges, current_ua, layers, worst in rows:
            piece = "-" if worst is None else \
                f"{worst[1]} {worst[2]:.3f} x {worst[3]:.2f} um {worst[4]:.1f} uA"
            layer_text = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(layers.items()))
            table.write(f"{name:28s} {cell:22s} {total_ff:6.1f} {edges[0]:5.1f},{edges[1]:5.1f} "
                        f"{current_ua:6.1f} {worst[0] if worst else 0.0:12.2f} {piece:28s} {layer_text}\n")
    print(open(options.table).read(), end="")
    if len(rows) < level["least"]:
        verdict(False, f"only {len(rows)} nets read")
    if failures:
        verdict(False, f"{len(failures)} of {len(rows)} nets over {LIMIT_MA_CM2} MA/cm2: " + "; ".join(failures[:5]))
    worst = max((row[6][0] for row in rows if row[6]), default=0.0)
    verdict(True, f"{len(rows)} nets within {LIMIT_MA_CM2} MA/cm2, worst {worst:.2f} MA/cm2")


if __name__ == "__main__":
    main()
