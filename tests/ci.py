#!/usr/bin/env python3
# ============================================================================
# ci.py
# Runs the landing checks and counts them
# ============================================================================

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# Each step is a name and a command run from the project root. A step
# passes only on exit status 0; a step that cannot start fails.
STEPS = [
    ("model_unit",    "make model-test"),
    ("proofs",        "make proofs proofs-bad"),
    ("bench_rps32",   "make bench-rps32"),
    ("bench_slice",   "make bench-slice"),
    ("bench_window",  "make bench-window"),
    ("bist_window",   "make bench-bist-window bench-bad-bist-window"),
    ("signoff_top",   "signoff run signoff/acl_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top"),
    ("signoff_slice", "signoff run signoff/acl_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice"),
    ("bench_log",     "make bench-log-check"),
    ("flow_slice",    "make ci-flow"),
    ("flow_top",      "make check-acl_top"),
    ("early_slice",   "make early-slice"),
    ("early_top",     "make early-top"),
]


def listed_misses():
    """Project keys of signoff/pending: rows whose key has no colon name one of the project's checks."""
    pending = ROOT / "signoff" / "pending"
    rows = {}
    if pending.exists():
        for line in pending.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                if ":" not in key:
                    rows[key] = reason.strip()
    return rows


def run_step(name, command, minutes):
    log = LOGS / f"{name}.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=minutes * 60)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = f"cannot run: {error}"
    seconds = time.time() - started
    passed = status == 0
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {seconds:7.1f} s  {command}", flush=True)
    if not passed:
        print(f"      status {status}; last lines of {log.relative_to(ROOT)}:")
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        for line in lines[-25:]:
            print(f"      | {line}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--minutes", type=float, default=60, help="time-out of one step")
    arguments = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    chosen = [step for step in STEPS if not arguments.only or step[0] in arguments.only]
    unknown = set(arguments.only or []) - {name for name, _ in STEPS}
    if unknown or not chosen:
        print(f"unknown or no steps: {sorted(unknown)}")
        return 2

    # A listed miss may fail without failing the run, but a listed step that
    # passes fails it, so that its row is removed.
    misses = listed_misses()
    passed = failed = 0
    for name, command in chosen:
        result = run_step(name, command, arguments.minutes)
        if name in misses and not result:
            print(f"      listed miss: {misses[name]}")
            passed += 1
        elif name in misses:
            print(f"      FAIL: {name} passes but stands in signoff/pending; remove the row")
            failed += 1
        else:
            passed += result
            failed += not result
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    sys.exit(main())
