#!/usr/bin/env python3
# ============================================================================
# eco_compare.py   slack of the top before and after its hold ECO
# ============================================================================
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")


def read(path):
    """Worst slack, misses and the slack of each endpoint, by kind."""
    slacks = {"hold": {}, "setup": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0] == "hold_from":
                continue
            if len(fields) != 5 or fields[0] not in slacks:
                sys.exit(f"eco_compare: {path}:{number}: unreadable line")
            slacks[fields[0]][fields[1]] = float(fields[2])
    for kind, values in slacks.items():
        if not values:
            sys.exit(f"eco_compare: {path} has no {kind} endpoint")
    return slacks


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit("usage: eco_compare.py SLACK_DIR [BEFORE AFTER]")
    folder = sys.argv[1]
    first, second = sys.argv[2:4] if len(sys.argv) == 4 else ("base", "eco")
    tables = {}
    for stage in (first, second):
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(folder, f"{stage}_{mode}_{corner}.tsv")
                if not os.path.exists(path):
                    sys.exit(f"eco_compare: {path} is missing")
                tables[stage, mode, corner] = read(path)

    print(f"{'mode':6} {'corner':8} {'kind':6} {'before (ps)':>12} {'misses':>7} {'after (ps)':>12} {'misses':>7}")
    failed = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("hold", "setup"):
                row = f"{mode:6} {corner:8} {kind:6}"
                for stage in (first, second):
                    values = tables[stage, mode, corner][kind]
                    misses = sum(1 for value in values.values() if value < 0)
                    row += f" {min(values.values()):12.1f} {misses:7d}"
                print(row)

                # A miss after the ECO fails, except a setup miss that the
                # routed top had already and that the ECO left no worse.
                before = tables[first, mode, corner][kind]
                for name, value in tables[second, mode, corner][kind].items():
                    if value >= 0:
                        continue
                    if kind == "setup" and name in before and before[name] < 0 and value >= before[name] - 0.5:
                        continue
                    failed.append((mode, corner, kind, name, before.get(name), value))

    if failed:
        print(f"\n{len(failed)} endpoint misses after {second}:")
        for mode, corner, kind, name, before, after in sorted(failed, key=lambda item: item[5]):
            shown = "none" if before is None else f"{before:.1f}"
            print(f"  {kind}/{mode}/{corner} {name}: {shown} -> {after:.1f} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()
