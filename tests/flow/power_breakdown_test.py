#!/usr/bin/env python3
# ============================================================================
# power_breakdown_test.py
# Good and broken inputs for the power breakdown
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "power_breakdown.py")

LEF = """MACRO BUFx12f_ASAP7_75t_L
  SIZE 1.458 BY 0.27 ;
END BUFx12f_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO HB1xp67_ASAP7_75t_R
  SIZE 0.243 BY 0.27 ;
END HB1xp67_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_L
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
"""

ROWS = [
    ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_L", 6e-6, 1.5e-5, 1e-9),
    ("u_core/state_q$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 2e-7, 1e-8, 1e-10),
    ("hold12", "HB1xp67_ASAP7_75t_R", 1e-8, 5e-9, 1e-11),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
]


def write_level(folder, rows, header=None, power_mw=None):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    total = sum(sum(row[2:]) for row in rows if not isinstance(row, str)) * 1e3
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"figures": {"power_mw": total if power_mw is None else power_mw}}, handle)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write((header or "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w") + "\n")
        for row in rows:
            if isinstance(row, str):
                handle.write(row + "\n")
            else:
                handle.write("\t".join([row[0], row[1]] + [repr(value) for value in row[2:]] +
                                       [repr(sum(row[2:]))]) + "\n")
    with open(os.path.join(folder, "power", "clocks.log"), "w") as handle:
        handle.write("GROUP sequential u_core/state_q$_DFF_P_\nGROUP clock clkbuf_0_clk\n")


def run(folder, lef):
    return subprocess.run([sys.executable, SCRIPT, folder, "--lef", lef], capture_output=True, text=True)


def main():
    cases = []
    with tempfile.TemporaryDirectory() as work:
        lef = os.path.join(work, "cells.lef")
        with open(lef, "w") as handle:
            handle.write(LEF)

        write_level(os.path.join(work, "good"), ROWS)
        cases.append(("good input", run(os.path.join(work, "good"), lef), 0))

        write_level(os.path.join(work, "unparsed"), ROWS + ["hold13\tHB1xp67_ASAP7_75t_R\t1e-8\t5e-9 1e-11\t1.5e-8"])
        cases.append(("unparsed line", run(os.path.join(work, "unparsed"), lef), 1))

        write_level(os.path.join(work, "column"), ROWS, header="instance\tcell\tinternal_w\tswitching_w\ttotal_w")
        cases.append(("missing column", run(os.path.join(work, "column"), lef), 1))

        total = sum(sum(row[2:]) for row in ROWS) * 1e3
        write_level(os.path.join(work, "total"), ROWS, power_mw=total * 1.02)
        cases.append(("total 2% off the report", run(os.path.join(work, "total"), lef), 1))

        good = run(os.path.join(work, "good"), lef).stdout
        cases.append(("clock tree group", subprocess.CompletedProcess([], 0 if "clock tree" in good and
                                                                      "hold buffers" in good else 1), 0))

    failed = 0
    for name, result, wanted in cases:
        passed = (result.returncode == 0) == (wanted == 0)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: exit {result.returncode}")
        if not passed and result.stdout:
            print(result.stdout)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
