"""Workload power of a sign-off run, by group and by unit.

Reads the sign-off's power folder: instances.tsv (power of every instance) and
clocks.log (the sign-off's GROUP line for every clock and sequential instance).
Macros and pad cells are told by their cell names ahead of those lines, and
every other instance is combinational. Units are named as in scripts/power_estimate.py. The groups'
sum must equal the instances' total, and every clock and sequential instance
that clocks.log names must be in instances.tsv, or the script fails.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_estimate import unit_of  # noqa: E402

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")


def group_of(cell, named):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    return named or "combinational"


def read(folder):
    named = {}
    with open(os.path.join(folder, "clocks.log")) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                parts = line.split()
                if len(parts) != 3 or parts[1] not in ("clock", "sequential"):
                    raise ValueError(f"clocks.log: unparsed line {line.strip()!r}")
                named[parts[2]] = parts[1]
    if not named:
        raise ValueError("clocks.log names no clock or sequential instance")
    rows = []
    with open(os.path.join(folder, "instances.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"instances.tsv: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                raise ValueError(f"instances.tsv line {number}: unparsed")
            name, cell = parts[0], parts[1]
            internal, switching, leakage, total = (float(value) for value in parts[2:])
            rows.append((name, cell, group_of(cell, named.get(name.replace("\\", ""), named.get(name))),
                         internal, switching, leakage, total))
    seen = {row[0].replace("\\", "") for row in rows}
    missing = [name for name in named if name.replace("\\", "") not in seen]
    if missing:
        raise ValueError(f"{len(missing)} instances of clocks.log are not in instances.tsv, such as {missing[0]}")
    return rows


def summarise(rows):
    total = sum(row[6] for row in rows) * 1e3
    groups = {group: sum(row[6] for row in rows if row[2] == group) * 1e3 for group in GROUPS}
    if abs(sum(groups.values()) - total) > 1e-6:
        raise ValueError("groups do not add up to the total")
    kinds = {kind: sum(row[index] for row in rows) * 1e3
             for index, kind in ((3, "internal"), (4, "switching"), (5, "leakage"))}
    units = {}
    for row in rows:
        entry = units.setdefault(unit_of(row[0]), {group: [0, 0.0] for group in GROUPS})
        entry[row[2]][0] += 1
        entry[row[2]][1] += row[6] * 1e3
    return total, groups, kinds, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the sign-off's power folder (build/signoff/full/power)")
    arguments = parser.parse_args()
    try:
        total, groups, kinds, units = summarise(read(arguments.folder))
    except (OSError, ValueError) as error:
        print(f"power_units: FAIL, {error}")
        return 1
    print(f"total {total:.2f} mW")
    print("  ".join(f"{kind} {value:.2f}" for kind, value in kinds.items()) + "  (mW)")
    print()
    print(f"{'group':<14} {'mW':>7}")
    for group in GROUPS:
        print(f"{group:<14} {groups[group]:7.2f}")
    print()
    print(f"{'unit':<34} {'flops':>6} {'flops mW':>9} {'clock cells':>11} {'clock mW':>9} {'macros mW':>9}")
    for unit in sorted(units, key=lambda name: -units[name]["sequential"][1]):
        entry = units[unit]
        print(f"{unit:<34} {entry['sequential'][0]:6d} {entry['sequential'][1]:9.3f} "
              f"{entry['clock'][0]:11d} {entry['clock'][1]:9.3f} {entry['macro'][1]:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
