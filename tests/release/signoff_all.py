#!/usr/bin/env python3
# ============================================================================
# signoff_all.py
# Rebuilds both levels and runs every sign-off step
# ============================================================================

# The SPEF step's bad inputs include a hand-off summary, which reads the
# target scripts' results, so the targets run first.
# The steps run one after another, so that no two sign-off runs share the
# machine, and every step runs even when an earlier one fails, so that one
# pass gives every result. Each sign-off takes 12 jobs of the machine's 15
# cores, since nothing else runs beside it. A step passes only on exit
# status 0, and a sign-off step only on SIGNOFF PASS. Time and peak memory
# of each step go to the summary.

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
OUT = ROOT / "build" / "release"

STEPS = [
    ("build",          "make all", None),
    ("pin_plan",       "make check-pin-plan check-pin-plan-bad", None),
    ("signoff_slice",  "signoff run signoff/acl_slice.toml -j 12 --out build/signoff/acl_slice", "acl_slice"),
    ("signoff_top",    "signoff run signoff/acl_top.toml -j 12 --out build/signoff/acl_top", "acl_top"),
    ("targets",        "make targets", None),
    ("spef",           "make handoff-spef handoff-spef-bad", None),
    ("gates",          "make gates", None),
    ("proofs",         "make proofs proofs-bad", None),
    ("eco",            "make eco eco-bad ECO=idcode_trial", None),
    ("signoff_eco_slice", "signoff run signoff/acl_slice.toml -D slice_build={release}/acl_slice -j 12 "
     "--out {release}/signoff/acl_slice", "acl_slice"),
    ("signoff_eco",    "signoff run signoff/acl_top_idcode_trial.toml -j 12 --out build/signoff/acl_top_idcode_trial",
     "acl_top_idcode_trial"),
]


def peak_memory(log):
    """Peak resident set of the step's process tree, in GB, from GNU time's report."""
    match = re.search(r"Maximum resident set size \(kbytes\): (\d+)", log)
    return int(match.group(1)) / 1e6 if match else None


def verdict(log):
    lines = [line for line in log.splitlines() if line.startswith("SIGNOFF ")]
    return lines[-1].split()[1] if lines else "none"


def eco_release_build():
    """The trial ECO's release build folder, from the project's root."""
    found = subprocess.run(["make", "-s", "--no-print-directory", "eco-release-build", "ECO=idcode_trial"],
                           cwd=ROOT, capture_output=True, text=True)
    return found.stdout.strip() if found.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--release", action="store_true", help="judge both levels by the release bars")
    arguments = parser.parse_args()

    OUT.mkdir(parents=True, exist_ok=True)
    chosen = [step for step in STEPS if not arguments.only or step[0] in arguments.only]
    unknown = set(arguments.only or []) - {name for name, _, _ in STEPS}
    if unknown or not chosen:
        print(f"unknown or no steps: {sorted(unknown)}")
        return 2

    # The release's own slice needs a sign-off of its own only when the
    # release is rebuilt from its commit. A release that is this checkout
    # has it from the signoff_slice step.
    release = eco_release_build()
    if release is None:
        print("eco-release-build failed: the trial's release build is unknown")
        return 2
    if release == "build":
        chosen = [step for step in chosen if step[0] != "signoff_eco_slice"]
        print("SKIP signoff_eco_slice: the trial's release is this checkout, whose slice the signoff_slice step "
              "signs off", flush=True)

    rows = []
    started = time.time()
    for name, command, level in chosen:
        command = command.format(release=release)
        if level and arguments.release:
            command += " --release"
        log_path = OUT / f"{name}.log"
        begin = time.time()
        with open(log_path, "w") as handle:
            status = subprocess.call(["/usr/bin/time", "-v", "bash", "-c", command], cwd=ROOT,
                                     stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - begin
        log = log_path.read_text(errors="replace")
        memory = peak_memory(log)
        result = "PASS" if status == 0 else "FAIL"
        if level:
            found = verdict(log)
            result = "PASS" if status == 0 and found == "PASS" else f"FAIL ({found})"
        memory_text = f"{memory:5.1f} GB" if memory is not None else "    ? GB"
        row = f"{result:<14} {name:<14} {seconds / 60:6.1f} min  {memory_text}  {command}"
        print(row, flush=True)
        rows.append(row)

    total = (time.time() - started) / 60
    failed = sum(1 for row in rows if not row.startswith("PASS"))
    summary = "\n".join(rows + [f"{len(rows) - failed} of {len(rows)} steps passed in {total:.1f} min"])
    (OUT / "summary.txt").write_text(summary + "\n")
    print(f"{len(rows) - failed} of {len(rows)} steps passed in {total:.1f} min")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
