#!/usr/bin/env python3
# ============================================================================
# handoff_reports.py
# Sign-off and target results of a level for the hand-off
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def slack_table(check):
    """Rows of mode, corner and each kind of slack in ps, from the items KIND/MODE/CORNER."""
    values = {}
    kinds = []
    for item in check.get("items", []):
        parts = item["name"].split("/")
        if len(parts) != 3:
            continue
        kind, mode, corner = parts
        match = NUMBER.search(item["text"])
        if not match or "ns" not in item["text"]:
            continue
        if kind not in kinds:
            kinds.append(kind)
        values.setdefault((mode, corner), {})[kind] = (float(match.group()) * 1000, item["status"])
    lines = ["  " + f"{'mode':<8} {'corner':<7}" + "".join(f" {kind:>13}" for kind in kinds)]
    for (mode, corner), row in values.items():
        cells = []
        for kind in kinds:
            slack, status = row.get(kind, (None, ""))
            text = "" if slack is None else f"{slack:.1f}" + ("" if status == "pass" else f" {status.upper()}")
            cells.append(f" {text:>13}")
        lines.append("  " + f"{mode:<8} {corner:<7}" + "".join(cells))
    return lines


def item_lines(check):
    lines = [f"  {item['status']:<5} {item['name']}: {item['text']}" for item in check.get("items", [])]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return lines


def spef_results(path):
    """Result lines of one SPEF comparison, and its failures. The comparison
    must be newer than both SPEF files that it names."""
    with open(path, errors="replace") as handle:
        text = handle.read().splitlines()
    found = [line for line in text if line.startswith("SPEF ")]
    verdict = [line for line in text if line.startswith("Result: ")]
    failures = [f"{path}: {line}" for line in found if re.search(r"\bFAIL\b", line)]
    if not found or not verdict:
        failures.append(f"{path} holds no result")
    elif verdict[-1] != "Result: PASS" and not failures:
        failures.append(f"{path}: {verdict[-1]}")
    for line in text:
        match = re.match(r"^(Hand-off|Sign-off) SPEF: (\S+)$", line)
        if not match:
            continue
        source = match.group(2)
        if not os.path.isfile(source):
            failures.append(f"{path} compared {source}, which is gone")
        elif os.path.getmtime(source) > os.path.getmtime(path):
            failures.append(f"{path} is older than {source}")
    return found + verdict[-1:], failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("FILE", "JUDGED"),
                        help="a file and the input of the sign-off run, as named there, that it must equal")
    parser.add_argument("--targets", nargs="*", default=[], help="result files of the target scripts")
    parser.add_argument("--select", help="keep only the target lines whose name matches")
    parser.add_argument("--spef", nargs="*", default=[], help="SPEF comparisons with sign-off's extraction")
    parser.add_argument("--newer-than", help="layout that every target result must postdate")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A summary is written only from a complete and current set of sources.
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    missing = [path for path in [arguments.report, *arguments.targets, *arguments.spef] if not os.path.isfile(path)]
    missing += [path for path, _ in arguments.same if not os.path.isfile(path)]
    if arguments.newer_than and not os.path.isfile(arguments.newer_than):
        missing.append(arguments.newer_than)
    if missing:
        for path in missing:
            print(f"FAIL missing source {path}")
        return 1
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.report} cannot be read: {error}")
        return 1

    failures = []
    for path, judged in arguments.same:
        recorded = inputs.get(judged)
        if recorded is None:
            failures.append(f"{judged} is not among the inputs of {arguments.report}")
        elif recorded != sha256(path):
            failures.append(f"{path} differs from the {judged} that sign-off judged")
    if arguments.newer_than:
        layout_time = os.path.getmtime(arguments.newer_than)
        failures += [f"{path} is older than {arguments.newer_than}" for path in arguments.targets + arguments.spef
                     if os.path.getmtime(path) < layout_time]

    lines = [f"{arguments.level} sign-off summary", "=" * (len(arguments.level) + 17), ""]
    lines.append(f"Source: {arguments.report}, sign-off {report.get('version')}, "
                 f"verdict {report.get('verdict')}")
    if report.get("not_run"):
        lines.append(f"Not run: {', '.join(report['not_run'])}")
    for path, judged in arguments.same:
        lines.append(f"Judged: {judged}, equal to {path}")
    lines.append("")

    lines.append("1. Checks")
    by_status = {}
    for name, check in checks.items():
        by_status.setdefault(check.get("status", "none"), []).append(name)
    for status, names in sorted(by_status.items()):
        lines.append(f"  {status:<5} {' '.join(names)}")
    lines.append("")

    lines.append("2. Slack by mode and corner (ps)")
    lines += slack_table(checks.get("slack", {}))
    lines += [f"  note: {note}" for note in checks.get("slack", {}).get("notes", [])]
    lines.append("")

    for number, (name, title) in enumerate((("ir", "IR drop"), ("drc", "DRC"), ("lvs", "LVS")), start=3):
        lines.append(f"{number}. {title}, {checks.get(name, {}).get('status', 'not in the report')}")
        lines += item_lines(checks.get(name, {}))
        lines.append("")

    selected = re.compile(arguments.select) if arguments.select else None
    lines.append("6. Flat timing and target scripts")
    target_lines = []
    for path in arguments.targets:
        with open(path, errors="replace") as handle:
            found = [" ".join(line.split()[1:]) for line in handle
                     if line.startswith("TARGET ") and len(line.split()) > 1]
        # A failed result is kept whatever its name.
        found = [line for line in found if not selected or selected.search(line.split()[0])
                 or re.search(r"\b(FAIL|ERROR)\b", line)]
        if found:
            lines.append(f"  {path}")
            lines += [f"    {line}" for line in found]
            target_lines += found
    if not target_lines:
        lines.append("  none selected")
    lines.append("")

    lines.append("7. SPEF against sign-off's extraction")
    for path in arguments.spef:
        lines.append(f"  {path}")
        spef_lines, spef_failures = spef_results(path)
        lines += [f"    {line}" for line in spef_lines]
        failures += spef_failures
    if not arguments.spef:
        lines.append("  none given")
    lines.append("")

    verdicts = [check.get("status") for check in checks.values()]
    if report.get("verdict") != "PASS":
        failures.append(f"sign-off verdict {report.get('verdict')}")
    if any(status not in ("pass", "n/a") for status in verdicts):
        failures.append("a sign-off check did not pass")
    failures += [f"target {line}" for line in target_lines if re.search(r"\b(FAIL|ERROR)\b", line)]
    lines.append(f"Summary: {'FAIL' if failures else 'PASS'}")
    lines += [f"  {failure}" for failure in failures]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{arguments.out}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
