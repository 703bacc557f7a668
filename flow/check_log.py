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
    (r"There (?:is|are) (\d+) unclocked register", "unclocked registers"),
    (r"There (?:is|are) (\d+) combinational loops?", "combinational loops"),
    (r"\[WARNING STA-\d+\].*\bnot found\b", "constraint that matches nothing"),
    (r"\[WARNING STA-\d+\].*\bmatch(?:es)? nothing\b", "constraint that matches nothing"),
    (r"\[(?:ERROR|WARNING) PDN-\d+\].*not connected", "unconnected supply"),
    (r"^Error: (.*)", "error"),
]
DONE = re.compile(r"CHECKS DONE with (\d+) failures")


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
    for line in lines:
        if DONE.search(line):
            finished = True
        for pattern, kind in FINDINGS:
            if re.search(pattern, line):
                failures.append(f"{kind}: {line.strip()}")
    if not finished:
        failures.append("the check script did not reach its end")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{sys.argv[1]}: {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
