#!/usr/bin/env python3
# ============================================================================
# check_log.py
# Fails a stage check on any finding in its log
# ============================================================================

import re
import sys

# Each pattern is a finding that must not appear in the log.
FINDINGS = [
    (r"CHECK FAIL (.*)", "check"),
    (r"There (?:is|are) (\d+) unconstrained endpoints?", "unconstrained endpoints"),
    (r"There (?:is|are) (\d+) combinational loops?", "combinational loops"),
    (r"There (?:is|are) (\d+) generated clocks? not connected to a clock source",
     "generated clocks without a source"),
    (r"\[WARNING STA-\d+\].*\bnot found\b", "constraint that matches nothing"),
    (r"\[WARNING STA-\d+\].*\bmatch(?:es)? nothing\b", "constraint that matches nothing"),
    (r"\[(?:ERROR|WARNING) PDN-\d+\].*not connected", "unconnected supply"),
    (r"^Error: (.*)", "error"),
]
DONE = re.compile(r"CHECKS DONE with (\d+) failures")

# Every summary line of the timer's setup check is a finding. One that no
# pattern above names fails as unread, so that a new kind is never passed.
SUMMARY = re.compile(r"^Warning: There (?:is|are) \d+ ")

# Spare flops have their clock pins tied, which the timer lists as
# unclocked. checks.tcl proves the ties, so only other pins count.
UNCLOCKED = re.compile(r"There (?:is|are) (\d+) unclocked register")
SPARE_CLOCK_PIN = re.compile(r"^spare_\d+_\d+_dff\d+/CLK$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        return 1

    failures = []
    finished = False
    unclocked = 0
    for line in lines:
        if DONE.search(line):
            finished = True
        if unclocked:
            unclocked -= 1
            pin = line.strip()
            if not SPARE_CLOCK_PIN.match(pin):
                failures.append(f"unclocked registers: {pin}")
            continue
        match = UNCLOCKED.search(line)
        if match:
            unclocked = int(match.group(1))
            continue
        named = False
        for pattern, kind in FINDINGS:
            if re.search(pattern, line):
                failures.append(f"{kind}: {line.strip()}")
                named = True
        if not named and SUMMARY.search(line):
            failures.append(f"unread finding: {line.strip()}")
    if unclocked:
        failures.append(f"unclocked registers: {unclocked} pins not listed")
    if not finished:
        failures.append("the check script did not reach its end")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{sys.argv[1]}: {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
