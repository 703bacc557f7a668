#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py
# Checks that a hand-off SDC stands alone and times alike
# ============================================================================

import argparse
import re
import sys

# Commands that a resolved SDC may hold, and the queries inside them
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_network", "set_input_delay", "set_input_transition", "set_load", "set_logic_one",
    "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}

SLACK = re.compile(r"^slack (\S+) setup (-?[0-9.]+) (\S+) hold (-?[0-9.]+) (\S+)$")
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)$")
MARKER = "hand-off constraints follow"

# Slack agreement in ps, setup and hold alike
LIMIT = 0.1


def commands(text):
    """Top-level commands of a Tcl file, as (line, words at depth 0, text) tuples."""
    text = text.replace("\\\n", " ")
    found = []
    start = 0
    line = 1
    depth = 0
    index = 0
    while index <= len(text):
        char = text[index] if index < len(text) else "\n"
        if char == "\\":
            index += 2
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        elif char in "\n;" and depth == 0:
            command = text[start:index].strip()
            if command and not command.startswith("#"):
                found.append((line, command))
            line += text[start:index + 1].count("\n")
            start = index + 1
        index += 1
    return found


def problems_of(command):
    """Substitutions and commands that would make the file depend on anything but itself."""
    problems = []
    name = command.split()[0]
    if name not in SDC_COMMANDS:
        problems.append(f"command {name} is not an SDC command")
    braces = 0
    index = 0
    while index < len(command):
        char = command[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif braces == 0 and char == "$":
            problems.append("variable substitution " + command[index:index + 20].split()[0])
        elif braces == 0 and char == "[":
            query = command[index + 1:].split(maxsplit=1)[0].rstrip("]")
            if query not in QUERIES:
                problems.append(f"command substitution [{query} ...]")
        index += 1
    return problems


def read_log(path):
    """Slack line and the messages after the marker (the whole log if it has none)."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if MARKER in lines:
        lines = lines[lines.index(MARKER) + 1:]
    slack = None
    messages = []
    for line in lines:
        found = SLACK.match(line.strip())
        if found:
            slack = (float(found.group(2)), float(found.group(4)))
        message = MESSAGE.match(line.strip())
        if message:
            messages.append(message.groups())
    return slack, messages


def check_sdc(path, failures):
    """Commands of one hand-off SDC, with its problems added to the failures."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        failures.append(f"{path}: {error}")
        return []
    found = commands(text)
    if not any(command.split()[0] == "create_clock" for _, command in found):
        failures.append(f"{path}: no create_clock")
    for line, command in found:
        for problem in problems_of(command):
            failures.append(f"{path} line {line}: {problem}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=4, action="append", default=[],
                        metavar=("CORNER", "SDC", "PROJECT_LOG", "HANDOFF_LOG"),
                        help="a corner's hand-off SDC, and the logs of the project's constraints and of that SDC")
    parser.add_argument("--allow", nargs="*", default=[], help="warning codes that do not fail")
    arguments = parser.parse_args()

    failures = []
    if not arguments.pair:
        failures.append("no session logs given")
    counts = []

    for corner, sdc, project_log, handoff_log in arguments.pair:
        counts.append((sdc, len(check_sdc(sdc, failures))))
        try:
            project, _ = read_log(project_log)
            handoff, messages = read_log(handoff_log)
        except OSError as error:
            failures.append(f"{corner}: {error}")
            continue
        for kind, code, text in messages:
            if kind == "ERROR" or code not in arguments.allow:
                failures.append(f"{corner}: {kind} {code} {text}")
        if project is None or handoff is None:
            failures.append(f"{corner}: no slack line in {project_log if project is None else handoff_log}")
            continue
        for check, ours, theirs in zip(("setup", "hold"), handoff, project):
            verdict = "PASS" if abs(ours - theirs) <= LIMIT else "FAIL"
            print(f"{verdict} {corner} {check}: {ours:.1f} ps alone, {theirs:.1f} ps from the project's "
                  f"constraints (within {LIMIT} ps)")
            if verdict == "FAIL":
                failures.append(f"{corner} {check} slack differs by {ours - theirs:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    for sdc, count in counts:
        print(f"{sdc}: {count} commands")
    print(f"Result: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
