#!/usr/bin/env python3
# ============================================================================
# own_ir_cells.py   static drop at the top's own cells
# ============================================================================
"""Worst static drop of each supply at the top's own cell pins.

The sign-off drop analysis draws each hardened quad's power at one node on
its supply pin, while inside the quad that current spreads over its straps.
This check reads the analysis' voltage files and leaves out the pins of the
hardened instances, so it judges the top's grid alone against the top's
share of the drop.
"""
import csv
import os
import re
import sys

NETS = {"VDD": "power", "VSS": "ground"}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def supply_volts(log_path):
    """Supply voltage from the analysis' own report."""
    with open(log_path) as log:
        for line in log:
            match = re.match(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", line)
            if match:
                return float(match.group(1))
    sys.exit(f"own_ir_cells: no supply voltage in {log_path}")


def worst_drop(path, kind, supply, hardened):
    """Worst drop over the pins of cells that are not hardened blocks."""
    worst = None
    pins = 0
    left_out = 0
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != HEADER:
            sys.exit(f"own_ir_cells: {path} does not start with the expected header")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                sys.exit(f"own_ir_cells: {path}:{number}: unreadable line")
            try:
                volts = float(row[5])
                x = float(row[3])
                y = float(row[4])
            except ValueError:
                sys.exit(f"own_ir_cells: {path}:{number}: unreadable number")
            if row[0] in hardened:
                left_out += 1
                continue
            drop = supply - volts if kind == "power" else volts
            pins += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if worst is None:
        sys.exit(f"own_ir_cells: {path} has no cell pin")
    return worst, pins, left_out


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: own_ir_cells.py IR_FOLDER LIMIT_PERCENT HARDENED_INSTANCES")
    folder, limit, hardened = sys.argv[1], float(sys.argv[2]), set(sys.argv[3].split(","))
    status = 0
    # The ground net's report gives 0 V, so both use the power net's supply.
    power_log = os.path.join(folder, "VDD.log")
    if not os.path.exists(power_log):
        sys.exit(f"own_ir_cells: {power_log} is missing")
    supply = supply_volts(power_log)
    if supply <= 0:
        sys.exit(f"own_ir_cells: supply of {supply} V in {power_log}")
    for net, kind in NETS.items():
        voltage = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(voltage):
            sys.exit(f"own_ir_cells: {voltage} is missing")
        (drop, instance, x, y), pins, left_out = worst_drop(voltage, kind, supply, hardened)
        if not left_out:
            sys.exit(f"own_ir_cells: no pin of {sorted(hardened)} in {voltage}")
        percent = 100.0 * drop / supply
        verdict = "pass" if percent <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"own_ir_cells: {net} {verdict} {percent:.2f}% ({1000 * drop:.1f} mV) at {instance} "
              f"({x:.1f}, {y:.1f}) over {pins} cell pins, {left_out} hardened block pins left out, "
              f"limit {limit:.2f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
