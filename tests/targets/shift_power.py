#!/usr/bin/env python3
# ============================================================================
# shift_power.py
# Shift power against the functional workload's
# ============================================================================

import argparse
import json
import re
import sys

# The top's figure holds its four slices, as sign-off's does.
FIGURE = re.compile(r"^FIGURE shift_power_(acl_slice|block) ([\d.]+) mW")
NAMES = {"acl_slice": "acl_slice", "acl_top": "block"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", nargs=2, action="append", required=True, metavar=("LEVEL", "LOG"),
                        help="log of the level's shift power session")
    parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"),
                        help="sign-off report with the functional workload's power")
    arguments = parser.parse_args()
    reports = dict(arguments.signoff)

    failed = False
    for level, log in arguments.log:
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            print(f"TARGET ERROR cannot read {log}: {error}")
            return 1
        figures = [float(match.group(2)) for match in map(FIGURE.match, lines)
                   if match and match.group(1) == NAMES[level]]
        if not figures:
            print(f"TARGET ERROR no shift power of {level} in {log}")
            return 1
        shift = max(figures)

        # The functional workload's power is the one that sign-off measured.
        try:
            functional = float(json.load(open(reports[level]))["figures"]["power_mw"])
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"TARGET shift_vs_func_power_{level} shift {shift:.2f} mW, functional unknown "
                  f"({type(error).__name__}: {error} in {reports.get(level)}) FAIL")
            failed = True
            continue
        worse = "shift" if shift > functional else "functional"
        print(f"TARGET shift_vs_func_power_{level} shift {shift:.2f} mW, functional {functional:.2f} mW, "
              f"{worse} is worse, IR limit at 1.25 x {max(shift, functional):.2f} mW PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
