#!/usr/bin/env python3
# ============================================================================
# eco_report.py
# Report of one ECO against its release
# ============================================================================

import argparse
import csv
import os
import re
import sys


def def_sections(path):
    """Statements of the DEF's sections, by section and first name."""
    sections = {"HEAD": []}
    current = "HEAD"
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current == "HEAD" and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = {}
                continue
            if current != "HEAD" and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "HEAD"
                continue
            if current == "HEAD":
                if words[0] in ("DIEAREA", "ROW", "TRACKS"):
                    sections["HEAD"].append(line.strip())
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1] if text.startswith("-") else text
                sections[current][name] = text
    return sections


def placement(text):
    """Master, status, place and orientation of a COMPONENTS statement."""
    words = text.split()
    found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return (words[2],) + (found.groups() if found else ("UNPLACED",))


def routing(text):
    """Wiring of a NETS statement, without its connections."""
    found = text.find("+ ROUTED")
    return text[found:] if found >= 0 else ""


def routed_vias(nets):
    """Vias in the routing of every net."""
    count = 0
    for text in nets.values():
        for word in re.findall(r"\)\s+([A-Za-z]\w*)", routing(text)):
            count += word not in ("NEW", "RECT", "MASK", "VIRTUAL")
    return count


def gds_instances(path):
    """Instances in the GDS's top cell, by cell, arrays counted out."""
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    counts = {}
    for instance in layout.top_cell().each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def slacks(path):
    values = {}
    if not os.path.exists(path):
        return values
    with open(path, errors="replace") as handle:
        for line in handle:
            found = re.match(r"(worst slack max|worst slack min|tns max) (-?[0-9.]+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--spares")
    parser.add_argument("--session", required=True)
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("--gates", help="result lines of the gate-level read")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--release-gds", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--times", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    problems = []
    notes = []

    def say(text=""):
        lines.append(text)

    session = open(arguments.session, errors="replace").read()
    say(f"ECO {arguments.eco} on release {arguments.release} ({arguments.commit})")
    say()

    # ------------------------------------------------------------------------
    # Patch and spares
    # ------------------------------------------------------------------------
    spares = {}
    if arguments.spares:
        with open(arguments.spares) as handle:
            for row in csv.DictReader(handle):
                spares[row["name"]] = row
    commands = [line.split("#")[0].split() for line in open(arguments.patch)]
    commands = [words for words in commands if words]
    found = re.search(r"^eco check: passed, \d+ spares used: ?(.*)$", session, re.M)
    used = found.group(1).split() if found else []
    if not found:
        problems.append("the session's patch check did not pass")
    say(f"Patch: {len(commands)} commands, check {'passed' if found else 'FAILED'}")
    say(f"Spares used: {len(used)}")
    for name in used:
        row = spares.get(name)
        if row is None:
            problems.append(f"spare {name} is not in the map")
            continue
        say(f"  {name:32s}  {row['cell']:24s}  ({float(row['x_um']):.3f}, {float(row['y_um']):.3f}) um")

    # ------------------------------------------------------------------------
    # Layout before and after
    # ------------------------------------------------------------------------
    before = def_sections(arguments.before)
    after = def_sections(arguments.after)
    cells_before = {name: placement(text) for name, text in before["COMPONENTS"].items()}
    cells_after = {name: placement(text) for name, text in after["COMPONENTS"].items()}
    moved = [name for name in cells_before if name in cells_after and cells_before[name] != cells_after[name]]
    added = [name for name in cells_after if name not in cells_before]
    removed = [name for name in cells_before if name not in cells_after]
    say(f"Cells: {len(cells_before)} compared by master, place and orientation, "
        f"{len(moved)} changed, {len(added)} added, {len(removed)} removed")
    for name in (moved + added + removed)[:20]:
        say(f"  {name}: {cells_before.get(name)} -> {cells_after.get(name)}")
    if moved or added or removed:
        problems.append("cells changed")

    touched = re.search(r"^nets to route: \d+: (.*)$", session, re.M)
    touched = touched.group(1).split() if touched else []
    nets_before = before["NETS"]
    nets_after = after["NETS"]
    rerouted = sorted(name for name in set(nets_before) | set(nets_after)
                      if routing(nets_before.get(name, "")) != routing(nets_after.get(name, "")))
    others = [name for name in rerouted if name not in touched]
    say(f"Nets rerouted: {len(rerouted)} of {len(nets_after)} ({len(touched)} changed by the patch, "
        f"{len(others)} others moved by the router)")
    for name in rerouted[:40]:
        say(f"  {name}{'' if name in touched else '  (not in the patch)'}")
    for section in ("SPECIALNETS", "PINS"):
        same = before.get(section) == after.get(section)
        say(f"{section.capitalize()}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            problems.append(f"{section} changed")
    same = before["HEAD"] == after["HEAD"]
    say(f"Die area, rows and tracks: {'unchanged' if same else 'CHANGED'}")
    if not same:
        problems.append("outline changed")
    # A DEF streamed without its LEFs loses the signal vias with warnings
    # only, so the GDS's vias must change exactly as the DEF's did.
    if not os.path.exists(arguments.gds) or not os.path.exists(arguments.release_gds):
        problems.append("no GDS")
    else:
        gds_before = gds_instances(arguments.release_gds)
        gds_after = gds_instances(arguments.gds)
        cells_same = ({name: count for name, count in gds_before.items() if not name.startswith("VIA_")} ==
                      {name: count for name, count in gds_after.items() if not name.startswith("VIA_")})
        via_change = (sum(count for name, count in gds_after.items() if name.startswith("VIA_")) -
                      sum(count for name, count in gds_before.items() if name.startswith("VIA_")))
        def_change = routed_vias(nets_after) - routed_vias(nets_before)
        say(f"GDS: cell instances {'unchanged' if cells_same else 'CHANGED'}, vias {via_change:+d} "
            f"against {def_change:+d} in the DEF")
        if not cells_same or via_change != def_change:
            problems.append("the GDS does not follow the DEF")

    # ------------------------------------------------------------------------
    # Equivalence
    # ------------------------------------------------------------------------
    verdict = ""
    status = "not run"
    if os.path.exists(arguments.equivalence):
        status = "no result line in its log"
        for line in open(arguments.equivalence, errors="replace"):
            if "Verdict:" in line:
                verdict = line.split("Verdict:")[-1].strip()[:160]
            if line.startswith("equivalence of"):
                status = line.strip()
    say(f"Equivalence: {status}")
    if verdict:
        say(f"  {verdict}")
    if not status.endswith("exit 0"):
        problems.append("equivalence did not pass")

    if arguments.gates:
        result = [line.strip() for line in open(arguments.gates)] if os.path.exists(arguments.gates) else []
        target = [line for line in result if line.startswith("TARGET")]
        say(f"Gate-level read: {target[0] if target else 'no result line'}")
        log = arguments.gates.replace(".txt", ".log")
        idcode = re.search(r"^FOUR_STATE_IDCODE (\S+)", open(log, errors="replace").read(), re.M) \
            if os.path.exists(log) else None
        say(f"  IDCODE read through the TAP: {idcode.group(1) if idcode else 'none'}")
        for line in result:
            if line.startswith("FAULT"):
                say(f"  {line}")
        if not target or " PASS " not in target[0]:
            problems.append("the gate-level read did not pass")

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------
    say()
    say("Wall time of each step, as it last ran (s):")
    total = 0.0
    steps = ["synthesis", "route", "stream", "timing_release", "timing_eco", "equivalence"]
    if arguments.gates:
        steps.append("gates")
    for step in steps:
        path = os.path.join(arguments.times, f"{step}.txt")
        if os.path.exists(path):
            seconds = float(open(path).read().split()[-1])
            total += seconds
            say(f"  {step:16s} {seconds:8.1f}")
        else:
            say(f"  {step:16s}  not run")
            problems.append(f"no time for {step}")
    say(f"  {'total':16s} {total:8.1f}")
    for label in ("global route", "detailed route", "eco session"):
        found = re.search(rf"^{label}: ([0-9.]+ s)$", session, re.M)
        if found:
            say(f"  in the router session, {label}: {found.group(1)}")

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    say()
    say("Slack from extracted wires, one corner and mode a session (ps):")
    say(f"  {'mode':8s} {'corner':6s} {'setup before':>13s} {'setup after':>12s} "
        f"{'hold before':>12s} {'hold after':>11s}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            release = slacks(os.path.join(arguments.timing, f"release_{mode}_{corner}.log"))
            eco = slacks(os.path.join(arguments.timing, f"eco_{mode}_{corner}.log"))
            if not release or not eco:
                problems.append(f"no slack for {mode} at {corner}")
                continue
            say(f"  {mode:8s} {corner:6s} {release['worst slack max']:13.1f} {eco['worst slack max']:12.1f} "
                f"{release['worst slack min']:12.1f} {eco['worst slack min']:11.1f}")
            # A miss that the release already had is noted, and one that the
            # ECO makes or deepens fails.
            for kind, label in (("worst slack max", "setup"), ("worst slack min", "hold")):
                if eco[kind] < 0 and eco[kind] < release[kind]:
                    problems.append(f"{label} slack of {mode} at {corner} is {eco[kind]:.1f} ps after the ECO, "
                                    f"{release[kind]:.1f} before")
                elif eco[kind] < 0:
                    notes.append(f"{label} slack of {mode} at {corner} is {eco[kind]:.1f} ps, as in the release")

    say()
    for note in notes:
        say(f"note: {note}")
    say("ECO " + ("PASS" if not problems else "FAIL: " + "; ".join(problems)))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
