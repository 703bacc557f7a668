#!/usr/bin/env python3
# ============================================================================
# cell_mix.py
# Hold-buffer area and SLVT share of each level
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, read_netlists  # noqa: E402

HOLD_AREA_PCT = 8.0
SLVT_CELL_PCT = 32.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DELAY_CELL = re.compile(r"^HB\d")


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise NetlistError("no cell sizes found in the LEF files")
    return sizes


def measure(level, module, sizes, budget):
    cells = slvt = 0
    area = named_area = delay_area = hold_area = 0.0
    named = delay = hold = 0
    for master, name, _ in module.instances:
        if PHYSICAL_ONLY.match(master) or not master.endswith(("_R", "_L", "_SL")):
            continue
        if master not in sizes:
            raise NetlistError(f"{level}: no LEF size for {master}")
        size = sizes[master]
        cells += 1
        area += size
        slvt += master.endswith("_SL")
        # Repair names the buffers that it adds hold*, but it also turns
        # port buffers and rebuffers into delay cells, which count as well.
        by_name = name.startswith("hold")
        by_cell = bool(DELAY_CELL.match(master))
        if by_name:
            named += 1
            named_area += size
        if by_cell:
            delay += 1
            delay_area += size
        if by_name or by_cell:
            hold += 1
            hold_area += size
    if cells == 0:
        raise NetlistError(f"{level}: no standard cells")

    failed = False
    share = 100 * hold_area / area
    print(f"FIGURE {level}_cells {cells}, {area:.1f} um2 without taps and fill")
    print(f"FIGURE {level}_hold_named {named} cells named hold*, {named_area:.1f} um2, "
          f"{100 * named_area / area:.2f}%")
    print(f"FIGURE {level}_delay_cells {delay} HB cells, {delay_area:.1f} um2, "
          f"{100 * delay_area / area:.2f}%")
    passed = share < HOLD_AREA_PCT
    failed |= not passed
    print(f"TARGET {level}_hold_buffer_area {share:.2f}% of cell area, {hold} cells, {hold_area:.1f} um2 "
          f"(limit {HOLD_AREA_PCT:.0f}) {'PASS' if passed else 'FAIL'}")
    if budget is not None:
        passed = hold_area <= budget
        failed |= not passed
        print(f"TARGET {level}_hold_buffer_budget {hold_area:.1f} um2 (limit {budget:.0f}) "
              f"{'PASS' if passed else 'FAIL'}")
    share = 100 * slvt / cells
    passed = share <= SLVT_CELL_PCT
    failed |= not passed
    print(f"TARGET {level}_slvt_cells {share:.1f}% of cells, {slvt} of {cells} (limit {SLVT_CELL_PCT:.0f}) "
          f"{'PASS' if passed else 'FAIL'}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "NETLIST"))
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--hold-budget", nargs=2, action="append", default=[], metavar=("NAME", "UM2"))
    arguments = parser.parse_args()
    budgets = {name: float(value) for name, value in arguments.hold_budget}

    failed = False
    try:
        sizes = read_sizes(arguments.lefs)
        for level, netlist in arguments.level:
            modules = read_netlists([netlist])
            if level not in modules:
                raise NetlistError(f"{netlist} has no module {level}")
            failed |= measure(level, modules[level], sizes, budgets.get(level))
    except NetlistError as error:
        print(f"TARGET ERROR {error}")
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"TARGET ERROR cannot read the netlists: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
