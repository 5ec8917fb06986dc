#!/usr/bin/env python3
# ============================================================================
# supply_bumps.py   supply bump sources of the top from its die
# ============================================================================
import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "kudu_llr.toml")
PLAN = os.path.join(ROOT, "doc", "plan.rst")

BEGIN = "# Written by scripts/supply_bumps.py"
END = "# End of the written sources"

# M9 grid of flow/kudu_llr/pdn.tcl
STRAP_PITCH = 21.6
STRAP_WIDTH = 1.6
STRAP_OFFSET = 4.0
SITE_WIDTH = 0.054
CORE_MARGIN = 1.0
# VDD lies one strap width and one spacing east of VSS in each pair.
RAIL_SHIFT = {"VSS": 0.0, "VDD": 2.0}


# ----------------------------------------------------------------------------
# Die and straps
# ----------------------------------------------------------------------------

def from_def(path):
    """Die size and the M9 strap centres of each supply net in a DEF."""
    straps = {"VDD": [], "VSS": []}
    units = 1000.0
    net = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                width = (numbers[2] - numbers[0]) / units
                height = (numbers[3] - numbers[1]) / units
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
                if stripe and net in straps and int(stripe.group(1)) > 0 and stripe.group(2) == stripe.group(3):
                    straps[net].append(int(stripe.group(2)) / units)
    for net in straps:
        straps[net] = sorted(set(straps[net]))
        if not straps[net]:
            sys.exit(f"supply_bumps: no M9 strap of {net} in {path}")
    return width, height, straps


def from_plan(path):
    """The latest strip in the outline table of the plan."""
    with open(path) as lines:
        text = lines.read()
    section = re.search(r"^11\.2 Outline\n-+\n(.*?)^11\.3 ", text, re.S | re.M)
    row = section and re.search(r"^Strip die \(um\)\s+(.*)$", section.group(1), re.M)
    sizes = row and re.findall(r"([\d.]+) x ([\d.]+)", row.group(1))
    if not sizes:
        sys.exit(f"supply_bumps: no 'Strip die (um)' row in section 11.2 of {path}")
    return float(sizes[-1][0]), float(sizes[-1][1])


def from_rule(width, height):
    """M9 strap centres that pdn.tcl gives a die of this size."""
    core_left = math.ceil(CORE_MARGIN / SITE_WIDTH - 1e-9) * SITE_WIDTH
    core_right = width - CORE_MARGIN
    straps = {}
    for net, shift in RAIL_SHIFT.items():
        first = core_left + STRAP_OFFSET + shift
        count = int((core_right - STRAP_WIDTH / 2 - first) // STRAP_PITCH) + 1
        straps[net] = [round(first + index * STRAP_PITCH, 3) for index in range(count)]
    return width, height, straps


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

def bumps(width, height, straps, pitch, pad, margin):
    """Staggered array. Rows alternate rails and span the die's height, as
    many as keep each rail's rows at most the pitch apart, in an even count
    so that both rails reach an edge row. Along a row each rail's bumps are
    the pitch apart, and the other rail's rows sit half a pitch to the side."""
    columns = round(pitch / STRAP_PITCH)
    if abs(columns * STRAP_PITCH - pitch) > 1e-6 or columns % 2:
        sys.exit(f"supply_bumps: the pitch must be an even number of M9 strap pitches ({STRAP_PITCH} um)")
    span = height - pad - 2 * margin
    rows = 2
    while span / (rows - 1) > pitch / 2:
        rows += 2
    row_pitch = span / (rows - 1)
    first_row = pad / 2 + margin

    placed = {"VDD": [], "VSS": []}
    for row in range(rows):
        net = "VSS" if row % 2 == 0 else "VDD"
        y = first_row + row * row_pitch
        usable = [x for x in straps[net] if pad / 2 + margin <= x <= width - pad / 2 - margin]
        for x in usable[(row % 2) * (columns // 2)::columns]:
            placed[net].append((x, y))
    return placed, rows, first_row, row_pitch


def points(x, y, pad, count):
    """Feed points along the strap under one pad."""
    if count == 1:
        return [(x, y)]
    step = (pad - STRAP_WIDTH) / (count - 1)
    return [(x, y - (pad - STRAP_WIDTH) / 2 + index * step) for index in range(count)]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def section(width, height, placed, rows, first_row, row_pitch, pitch, pad, count, source):
    lines = [BEGIN + " from " + source + ", do not edit",
             f"# Die {width:.3f} x {height:.3f} um, {rows} rows from y = {first_row:.3f} um every {row_pitch:.3f} um,",
             f"# each rail's bumps {pitch:.1f} um apart, {count} feed points along the strap under each {pad:.0f} um pad."]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in placed[net]:
            row = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points(x, y, pad, count))
            lines.append(f"  {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def rewrite(path, text):
    with open(path) as file:
        old = file.read()
    start = old.find(BEGIN)
    stop = old.find(END)
    if start < 0 or stop < start:
        sys.exit(f"supply_bumps: {path} has no written section to replace")
    stop = old.index("\n", stop) + 1
    with open(path, "w") as file:
        file.write(old[:start] + text + old[stop:])


def main():
    parser = argparse.ArgumentParser(description="supply bump sources of kudu_llr")
    parser.add_argument("--def", dest="def_file", help="die and M9 straps from a routed DEF of the top")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die in um instead of the plan's derived strip")
    parser.add_argument("--pitch", type=float, default=43.2, help="distance between bumps of one rail (um)")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size (um)")
    parser.add_argument("--points", type=int, default=9, help="feed points under each pad")
    parser.add_argument("--margin", type=float, default=2.0, help="least space from pad to die edge (um)")
    parser.add_argument("--write", nargs="?", const=CONFIG, help="replace the written section of this configuration")
    arguments = parser.parse_args()

    if arguments.def_file:
        width, height, straps = from_def(arguments.def_file)
        source = os.path.relpath(arguments.def_file, ROOT)
    elif arguments.die:
        width, height, straps = from_rule(*arguments.die)
        source = f"a {width:g} x {height:g} um die"
    else:
        width, height, straps = from_rule(*from_plan(PLAN))
        source = "the strip of the specification, 11.2"
    placed, rows, first_row, row_pitch = bumps(width, height, straps, arguments.pitch, arguments.pad, arguments.margin)
    text = section(width, height, placed, rows, first_row, row_pitch,
                   arguments.pitch, arguments.pad, arguments.points, source)
    if arguments.write:
        rewrite(arguments.write, text)
    else:
        sys.stdout.write(text)
    print(f"supply_bumps: {len(placed['VDD'])} VDD and {len(placed['VSS'])} VSS bumps on {width:.1f} x {height:.1f} um",
          file=sys.stderr)


if __name__ == "__main__":
    main()
