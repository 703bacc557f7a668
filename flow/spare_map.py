#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Spare cell map of a routed level
# ============================================================================

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_\d+_\d+_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, help="expected number of groups")
    arguments = parser.parse_args()

    units = None
    in_components = False
    rows = []
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                name = line.split()[1]
                if not SPARE.match(name.replace("\\", "")):
                    continue
                if not match:
                    sys.exit(f"FAIL spare {name} has no placement in {arguments.def_file}")
                rows.append((match.group(2), name, int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None:
        sys.exit(f"FAIL no UNITS line in {arguments.def_file}")
    if not rows:
        sys.exit(f"FAIL no spare cells in {arguments.def_file}")

    groups = {name.rsplit("_", 1)[0] for _, name, _, _, _ in rows}
    if arguments.groups is not None and len(groups) != arguments.groups:
        sys.exit(f"FAIL {len(groups)} spare groups, expected {arguments.groups}")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "name", "x_um", "y_um", "orientation"])
        for cell, name, x, y, orientation in sorted(rows, key=lambda row: row[1]):
            writer.writerow([cell, name, f"{x / units:.3f}", f"{y / units:.3f}", orientation])
    print(f"{arguments.out}: {len(rows)} spare cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
