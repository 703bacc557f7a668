#!/usr/bin/env python3
# ============================================================================
# reset_bypass.py
# Proves the reset bypass ignores its synchronizer in test mode
# ============================================================================

# With test_mode high, each reset synchronizer must pass its reset pin
# straight through, whatever its two stages hold. The timing constraints of
# shift and capture drop the removal check at the stages' clear pins on the
# strength of this. The proof runs from any state of the stages, and the
# same proof with test_mode low must fail, which shows that the check can
# fail.

import argparse
import gzip
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
MUX = ROOT / "rtl/common/acl_reset_mux.sv"
SYNC = ROOT / "rtl/common/acl_reset_sync.sv"
CELL_GROUPS = ["INVBUF", "AO"]


def cell_library(platform, group, folder):
    """Plain copy of the slow Liberty of one RVT group, for the kit cells of the bypass."""
    matches = sorted((Path(platform) / "lib/NLDM").glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_2*.lib*"))
    if not matches:
        print(f"reset_bypass: no {group} RVT SS library under {platform}")
        sys.exit(2)
    target = folder / f"{group}.lib"
    opener = gzip.open if matches[0].suffix == ".gz" else open
    with opener(matches[0], "rb") as source, open(target, "wb") as copy:
        copy.write(source.read())
    return target


def prove(libraries, sources, test_mode, log):
    """Runs the proof at one value of test_mode; True when it holds."""
    script = "; ".join(
        [f"read_liberty -ignore_miss_func {library}" for library in libraries]
        + ["read_slang " + " ".join(str(source) for source in sources) + " --top acl_reset_sync",
           "hierarchy -top acl_reset_sync",
           "proc",
           "flatten",
           "async2sync",
           "opt_clean",
           f"sat -seq 1 -set test_mode {test_mode} -prove reset_out_n reset_in_n -verify"])
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    if status == 0:
        return True
    if "proof did fail" in text:
        return False
    print(f"reset_bypass: the proof did not run (status {status}), see {log}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7"))
    parser.add_argument("--mux", default=str(MUX), help="bypass source, for a run on a broken copy")
    parser.add_argument("--out", default=str(ROOT / "build/formal/reset_bypass"))
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    libraries = [cell_library(arguments.platform, group, folder) for group in CELL_GROUPS]
    sources = [Path(arguments.mux), SYNC]

    # Test mode: the output equals the pin
    held = prove(libraries, sources, 1, folder / "test_mode_1.log")
    print(f"test_mode 1: reset_out_n equals reset_in_n from any state: {'proved' if held else 'FAILED'}")

    # Functional mode: the stages drive the output, so the proof must fail
    broken = not prove(libraries, sources, 0, folder / "test_mode_0.log")
    print(f"test_mode 0: the same proof fails, as it must: {'yes' if broken else 'NO'}")

    if held and broken:
        print("RESET_BYPASS PASS")
        return 0
    print("RESET_BYPASS FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
