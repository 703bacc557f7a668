#!/usr/bin/env python3
# ============================================================================
# equivalence.py
# Proves a placed netlist equal to the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROUTER = "/usr/local/bin/laypnr"
SYNTHESIS = "gatesyn"
CHECKER = "eqcheck"
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if status != 0:
        with open(log, errors="replace") as handle:
            sys.stdout.writelines(handle.readlines()[-20:])
    return status


def strip_scan_outputs(source, target):
    """Copy of the netlist with scan_out demoted from port to wire."""
    text = open(source).read()
    header, body = text.split(";", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
    with open(target, "w") as handle:
        handle.write(header + ";" + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--include", default="")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--constants", nargs="*", default=["scan_en=0"])
    # A reset held for some clock ticks before the comparison starts. On
    # release 2.1's top, with its registered ingress, the checker found no
    # relation between the registers without one (exit 2), and proved the
    # top from rst_n and trst_n held low for 4 ticks.
    parser.add_argument("--reset", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    arguments = parser.parse_args()

    root = os.path.realpath(arguments.root)
    inputs = os.path.join(root, "inputs")
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(inputs)

    # Netlist of the stage, without physical-only cells
    placed = os.path.join(inputs, f"{arguments.stage}.v")
    script = os.path.join(root, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {arguments.results}/{arguments.stage}.odb\n")
        handle.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {placed}\n")
    if run([ROUTER, "-exit", "-no_init", script], os.path.join(root, "write_netlist.log")):
        return 5
    netlist = os.path.join(inputs, "netlist.v")
    strip_scan_outputs(placed, netlist)

    # Reference from the RTL
    reference = os.path.join(inputs, "reference.v")
    command = [SYNTHESIS, "ref", "--top", arguments.level, "-o", reference,
               "--remove-port", "scan_out", "--threads", str(arguments.threads)]
    for lib in arguments.libs:
        command += ["--lib", lib]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    if arguments.include:
        command += ["-I", arguments.include]
    command += arguments.sources
    if run(command, os.path.join(root, "reference.log")):
        return 5

    # Hints are copied below the working folder with the other inputs.
    hints = os.path.join(inputs, "hints")
    shutil.copytree(arguments.hints, hints)

    boxes = reference + ".boxes"
    pair = ["'inputs/reference.v'", "'inputs/netlist.v'"]
    if os.path.exists(boxes):
        pair = ["['inputs/reference.v', 'inputs/reference.v.boxes']",
                "['inputs/netlist.v', 'inputs/reference.v.boxes']"]
    libraries = ", ".join(f"'{lib}'" for lib in arguments.libs)
    job = os.path.join(root, "job.yaml")
    with open(job, "w") as handle:
        handle.write(f"input_paths:\n  - {pair[0]}\n  - {pair[1]}\n")
        handle.write(f"verilog_design1_top: '{arguments.level}'\n")
        handle.write(f"verilog_design2_top: '{arguments.level}'\n")
        handle.write(f"liberty_files: [{libraries}]\n")
        handle.write("mode: replace\n")
        handle.write("golden_x: free\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: [{', '.join(repr(clock) for clock in arguments.clocks)}]\n")
        constants = ", ".join(item.replace("=", ": ") for item in arguments.constants)
        handle.write(f"constants: {{{constants}}}\n")
        if arguments.reset:
            resets = ", ".join(item.replace("=", ": ") for item in arguments.reset)
            handle.write(f"reset: {{{resets}}}\n")
            handle.write(f"reset_cycles: {arguments.reset_cycles}\n")
        # Glitches and crossings between several clocks are left to sign-off.
        if len(arguments.clocks) > 1:
            handle.write("control_rule: off\n")
        handle.write("hints: ['inputs/hints']\n")
        handle.write(f"budget_wall_s: {arguments.wall}\n")
        handle.write(f"threads: {arguments.threads}\n")
        handle.write("report_json: 'report.json'\n")

    status = run([CHECKER, "--config", "job.yaml"], os.path.join(root, "check.log"), cwd=root)
    with open(os.path.join(root, "check.log"), errors="replace") as handle:
        sys.stdout.writelines(handle.readlines()[-8:])
    print(f"equivalence of {arguments.level} at {arguments.stage}: exit {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
