#!/usr/bin/env python3
# ============================================================================
# check_routed.py
# Holds a routed level to its hold-buffer and Vt targets
# ============================================================================

import argparse
from pathlib import Path
import re
import sys

HOLD_SHARE_PCT = 8.0
SLVT_SHARE_PCT = 32.0

PATTERNS = {
    "setup": re.compile(r"^worst slack max (-?[\d.]+)"),
    "hold": re.compile(r"^worst slack min (-?[\d.]+)"),
    "slvt": re.compile(r"^cells SL\s+VT\s+\d+\s+([\d.]+)%"),
    "hold_buffers": re.compile(r"^hold buffers (\d+), area ([\d.]+) um2, ([\d.]+)% of cell area"),
}

failures = []
passes = []


def check(condition, text):
    print(f"{'PASS' if condition else 'FAIL'}  {text}")
    (passes if condition else failures).append(text)


def read_report(path):
    found = {}
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    for line in lines:
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match and key not in found:
                found[key] = match.groups()
    return found


# One row per SRAM: name, registers, mean register arrival, SRAM arrival,
# lead, worst hold slack at its inputs, the lead that hold needs, and the
# setup and hold slack of its clock gate's enable (ps)
NUMBER = r"(-?[\d.]+)"
SRAM_ROW = re.compile(r"^(\S+)\s+(\d+)" + r"\s+" + r"\s+".join([NUMBER] * 7) + "$")


def check_sram_leads(path):
    corner = Path(path).stem.replace("_sram_clocks", "")
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        check(False, f"SRAM clock report {path} cannot be read: {error}")
        return
    rows = []
    for line in lines[1:]:
        match = SRAM_ROW.match(line.strip())
        if not match:
            check(False, f"SRAM clock report line not understood: {line.strip()}")
            continue
        rows.append(match.groups())
    header = ["sram", "registers", "mean", "sram", "lead", "hold", "need", "enable_setup", "enable_hold"]
    check(bool(rows) and lines[0].split() == header, f"SRAM clock report has its header and {len(rows)} SRAMs")
    for name, _, _, _, lead, _, need, enable_setup, enable_hold in rows:
        check(float(lead) >= float(need), f"{corner} {name} clock lead {lead} ps, hold needs {need} ps")
        check(float(enable_setup) >= 0 and float(enable_hold) >= 0,
              f"{corner} {name} clock gate enable slack {enable_setup} ps setup, {enable_hold} ps hold")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="routed timing log at the slow corner")
    parser.add_argument("--fast", required=True, help="routed timing log at the fast corner")
    parser.add_argument("--shift-fast", required=True, help="routed timing log of shift mode at the fast corner")
    parser.add_argument("--hold-budget", type=float, help="hold-buffer area budget in um2")
    parser.add_argument("--sram-clocks", required=True, nargs="+", help="SRAM clock lead reports, slow and fast")
    arguments = parser.parse_args()

    reports = {"slow": read_report(arguments.slow), "fast": read_report(arguments.fast)}
    for corner, found in reports.items():
        missing = sorted(set(PATTERNS) - set(found))
        check(not missing, f"{corner} report has every figure ({', '.join(missing) or 'none missing'})")
        if missing:
            continue
        check(float(found["setup"][0]) >= 0, f"{corner} setup slack {found['setup'][0]} ps")
        check(float(found["hold"][0]) >= 0, f"{corner} hold slack {found['hold'][0]} ps")

    shift = read_report(arguments.shift_fast)
    check("hold" in shift, "shift report at the fast corner has its hold figure")
    if "hold" in shift:
        check(float(shift["hold"][0]) >= 0, f"shift hold slack at the fast corner {shift['hold'][0]} ps")

    slow = reports["slow"]
    if "hold_buffers" in slow and "slvt" in slow:
        count, area, share = slow["hold_buffers"]
        check(float(share) < HOLD_SHARE_PCT,
              f"{count} hold buffers, {area} um2, {share}% of cell area (under {HOLD_SHARE_PCT}%)")
        if arguments.hold_budget is not None:
            check(float(area) <= arguments.hold_budget,
                  f"hold-buffer area {area} um2 within {arguments.hold_budget} um2")
        check(float(slow["slvt"][0]) <= SLVT_SHARE_PCT,
              f"SLVT {slow['slvt'][0]}% of cells (at most {SLVT_SHARE_PCT}%)")

    for path in arguments.sram_clocks:
        check_sram_leads(path)

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
