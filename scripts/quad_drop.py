#!/usr/bin/env python3
# ============================================================================
# quad_drop.py   static drop at the quads' supply pins
# ============================================================================
"""Drop of the top's VDD grid at the quads' M6 supply pins.

    quad_drop.py path NETWORK IR_FOLDER X,Y
    quad_drop.py solve NETWORK IR_FOLDER CONFIG QUAD_MW point|spread

NETWORK is the stem that scripts/supply_network.tcl wrote (NETWORK.sp and
NETWORK.quads), IR_FOLDER the sign-off run's ir folder. 'path' follows the
largest current from the node at X,Y (um) up to a bump and sums the drop of
each kind of resistor on the way. 'solve' keeps M6 to M9, loads each M6 node
of the top with the current that the analysis sent down its V5 vias, and
draws each quad's power either at the analysis' own node (point) or along
its M6 straps in proportion to their length (spread).
"""
import collections
import csv
import math
import os
import sys
import tomllib

UPPER = ("M6", "M7", "M8", "M9")
VOLTS = 0.7
SHORT = 2e-3


def node_key(name):
    parts = name.split("_")
    if parts[0] not in ("Node", "ITermNode", "BPinNode") or len(parts) != 4:
        sys.exit(f"quad_drop: unreadable node {name}")
    return ("pin" if parts[0] == "ITermNode" else parts[1], int(parts[2]), int(parts[3]))


def read_quads(stem):
    quads = {}
    with open(stem + ".quads") as table:
        for line in table:
            name, *box = line.split()
            quads[name] = tuple(int(value) for value in box)
    if not quads:
        sys.exit(f"quad_drop: no quad in {stem}.quads")
    return quads


def quad_of(node, quads):
    if node[0] != "M6":
        return None
    for name, (x0, y0, x1, y1) in quads.items():
        if x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
            return name
    return None


def read_network(stem, quads):
    """Resistors on M6 to M9, and each quad's pin node with its fan."""
    resistors = []
    with open(stem + ".sp") as netlist:
        for line in netlist:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                sys.exit(f"quad_drop: unreadable resistor {line.strip()}")
            first, second = node_key(fields[1]), node_key(fields[2])
            ohms = float(fields[3][2:])
            if first[0] == "pin" or second[0] == "pin":
                other = second if first[0] == "pin" else first
                if quad_of(other, quads):
                    resistors.append((first, second, ohms))
            elif first[0] in UPPER and second[0] in UPPER:
                resistors.append((first, second, ohms))
    if not resistors:
        sys.exit(f"quad_drop: no resistor in {stem}.sp")
    return resistors


def read_currents(folder):
    """Current of each resistor above M5, and of each V5 via at its M6 node."""
    path = os.path.join(folder, "VDD.current.csv")
    through = {}
    down = collections.Counter()
    with open(path, newline="") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            if len(row) != 7:
                sys.exit(f"quad_drop: unreadable line in {path}")
            first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
            second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
            amperes = float(row[6])
            if {first[0], second[0]} == {"M5", "M6"}:
                down[first if first[0] == "M6" else second] += amperes
            elif first[0] in UPPER and second[0] in UPPER:
                key = tuple(sorted((first, second)))
                through[key] = through.get(key, 0.0) + amperes
    return through, down


def kind(first, second):
    if first[0] == second[0]:
        return first[0] + " strap"
    return "via " + "-".join(sorted((first[0], second[0])))


def follow(stem, folder, point):
    """Drop along the largest current from a pin node up to a bump."""
    quads = read_quads(stem)
    resistors = read_network(stem, quads)
    through, _ = read_currents(folder)
    ohms = {}
    neighbours = collections.defaultdict(set)
    for first, second, value in resistors:
        key = tuple(sorted((first, second)))
        ohms[key] = 1 / (1 / ohms[key] + 1 / value) if key in ohms else value
        neighbours[first].add(second)
        neighbours[second].add(first)
    x, y = (round(float(value) * 1000) for value in point.split(","))
    start = ("pin", x, y)
    if start not in neighbours:
        sys.exit(f"quad_drop: no quad pin node at {point}")

    def inflow(node, previous):
        return sum(through.get(tuple(sorted((node, other))), 0.0) for other in neighbours[node] if other != previous)

    node = max(neighbours[start], key=lambda other: inflow(other, start))
    seen = {start, node}
    drops = collections.Counter()
    total = 0.0
    while True:
        ahead = [other for other in neighbours[node] if other not in seen]
        if not ahead:
            break
        step = max(ahead, key=lambda other: through.get(tuple(sorted((node, other))), 0.0))
        key = tuple(sorted((node, step)))
        amperes = through.get(key, 0.0)
        if amperes < 1e-6:
            break
        drop = amperes * ohms[key]
        drops[kind(node, step)] += drop
        total += drop
        print(f"{node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) to {step[0]} "
              f"({step[1] / 1000:.3f}, {step[2] / 1000:.3f})  {amperes * 1e3:6.3f} mA  "
              f"{ohms[key]:7.4f} ohm  {drop * 1e3:6.3f} mV")
        seen.add(step)
        node = step
    print(f"path total {total * 1e3:.2f} mV")
    for name, drop in drops.most_common():
        print(f"  {name:12s} {drop * 1e3:6.2f} mV")


def solve(stem, folder, config, quad_mw, mode):
    quads = read_quads(stem)
    resistors = read_network(stem, quads)
    _, down = read_currents(folder)
    quad_amperes = quad_mw / 1000 / VOLTS
    nodes = {node for first, second, _ in resistors for node in (first, second)}

    # pin nodes of the quads
    pins = {}
    for first, second, _ in resistors:
        if first[0] == "pin":
            pins[first] = quad_of(second, quads)
        if second[0] == "pin":
            pins[second] = quad_of(first, quads)
    if sorted(set(pins.values())) != sorted(quads):
        sys.exit("quad_drop: a quad has no pin node in the network")
    if mode == "spread":
        resistors = [item for item in resistors if item[0][0] != "pin" and item[1][0] != "pin"]
        nodes -= set(pins)

    # near-zero resistors merged
    parent = {}

    def root(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    for first, second, ohms in resistors:
        if ohms < SHORT and root(first) != root(second):
            parent[root(first)] = root(second)

    # loads
    load = collections.Counter(down)
    if mode == "point":
        for pin in pins:
            load[pin] += quad_amperes
    else:
        for name in quads:
            straps = collections.defaultdict(list)
            for node in nodes:
                if quad_of(node, quads) == name:
                    straps[node[2]].append(node[1])
            shares = {}
            for y, xs in straps.items():
                xs.sort()
                for index, x in enumerate(xs):
                    left = xs[max(index - 1, 0)]
                    right = xs[min(index + 1, len(xs) - 1)]
                    shares[("M6", x, y)] = (right - left) / 2
            length = sum(shares.values())
            for node, share in shares.items():
                load[node] += quad_amperes * share / length

    # bumps
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]["VDD"]
    upper = [node for node in nodes if node[0] == "M9"]
    fixed = set()
    for layer, x, y in sources:
        x, y = round(x * 1000), round(y * 1000)
        nearest = min(upper, key=lambda node: abs(node[1] - x) + abs(node[2] - y))
        if abs(nearest[1] - x) > 900 or abs(nearest[2] - y) > 500:
            sys.exit(f"quad_drop: no M9 node near the source at ({x}, {y})")
        fixed.add(root(nearest))

    # parts that reach a bump
    linked = collections.defaultdict(set)
    for first, second, _ in resistors:
        if root(first) != root(second):
            linked[root(first)].add(root(second))
            linked[root(second)].add(root(first))
    reached = set(fixed)
    stack = list(fixed)
    while stack:
        for other in linked[stack.pop()]:
            if other not in reached:
                reached.add(other)
                stack.append(other)
    stranded = sum(amperes for node, amperes in load.items() if root(node) not in reached)

    # conductance matrix of the free nodes
    index = {}
    for node in nodes:
        group = root(node)
        if group in reached and group not in fixed and group not in index:
            index[group] = len(index)
    size = len(index)
    diagonal = [0.0] * size
    coupling = collections.Counter()
    for first, second, ohms in resistors:
        a, b = root(first), root(second)
        if a == b or a not in reached:
            continue
        i, j = index.get(a), index.get(b)
        if i is not None:
            diagonal[i] += 1 / ohms
        if j is not None:
            diagonal[j] += 1 / ohms
        if i is not None and j is not None:
            coupling[(min(i, j), max(i, j))] += 1 / ohms
    pairs = list(coupling.items())
    demand = [0.0] * size
    for node, amperes in load.items():
        group = root(node)
        if group in index:
            demand[index[group]] += amperes

    def product(vector):
        result = [diagonal[i] * vector[i] for i in range(size)]
        for (i, j), conductance in pairs:
            result[i] -= conductance * vector[j]
            result[j] -= conductance * vector[i]
        return result

    # preconditioned conjugate gradients on the drop
    drop = [0.0] * size
    residual = demand[:]
    scaled = [residual[i] / diagonal[i] for i in range(size)]
    direction = scaled[:]
    rho = sum(residual[i] * scaled[i] for i in range(size))
    norm = math.sqrt(sum(value * value for value in demand))
    for iteration in range(1, 10001):
        image = product(direction)
        alpha = rho / sum(direction[i] * image[i] for i in range(size))
        for i in range(size):
            drop[i] += alpha * direction[i]
            residual[i] -= alpha * image[i]
        if math.sqrt(sum(value * value for value in residual)) < 1e-9 * norm:
            break
        scaled = [residual[i] / diagonal[i] for i in range(size)]
        rho, previous = sum(residual[i] * scaled[i] for i in range(size)), rho
        direction = [scaled[i] + rho / previous * direction[i] for i in range(size)]
    else:
        sys.exit("quad_drop: no convergence in 10000 iterations")

    def millivolts(node):
        group = root(node)
        return drop[index[group]] * 1e3 if group in index else 0.0

    print(f"{mode}: {size} nodes, {iteration} iterations, top load {sum(down.values()) * 1e3:.2f} mA, "
          f"quads {quad_amperes * 1e3:.2f} mA each, {stranded * 1e3:.3f} mA on parts without a bump")
    for name in sorted(quads):
        members = [node for node in nodes if quad_of(node, quads) == name]
        worst = max(members, key=millivolts)
        mean = sum(millivolts(node) for node in members) / len(members)
        line = (f"{name}  pin straps worst {millivolts(worst):5.2f} mV ({millivolts(worst) / VOLTS / 10:.2f}%) "
                f"at ({worst[1] / 1000:.3f}, {worst[2] / 1000:.3f}), mean {mean:5.2f} mV")
        if mode == "point":
            pin = next(node for node, owner in pins.items() if owner == name)
            line += f", analysis node {millivolts(pin):5.2f} mV ({millivolts(pin) / VOLTS / 10:.2f}%)"
        print(line)
    loaded = [node for node in down if quad_of(node, quads) is None and node in nodes]
    worst = max(loaded, key=millivolts)
    print(f"top M6 worst {millivolts(worst):5.2f} mV ({millivolts(worst) / VOLTS / 10:.2f}%) "
          f"at ({worst[1] / 1000:.3f}, {worst[2] / 1000:.3f})")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "path":
        follow(*sys.argv[2:5])
    elif len(sys.argv) == 7 and sys.argv[1] == "solve" and sys.argv[6] in ("point", "spread"):
        solve(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
