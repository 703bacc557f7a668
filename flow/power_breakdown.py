#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power and cell area by group and unit
# ============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

GROUP_ORDER = [
    "macros", "clock tree", "clock gates", "clock, other", "sequential", "hold buffers",
    "port buffers", "repair buffers", "spares", "tie cells", "fill and tap", "combinational",
]


class BadInput(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BadInput(f"{path}: missing columns {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BadInput(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            name, cell, *values = [fields[position] for position in index]
            try:
                internal, switching, leakage, total = [float(value) for value in values]
            except ValueError:
                raise BadInput(f"{path}:{number}: unparsed power value in '{line.strip()}'")
            if not name or not cell:
                raise BadInput(f"{path}:{number}: empty instance or cell name")
            if abs(internal + switching + leakage - total) > max(1e-12, 0.01 * abs(total)):
                raise BadInput(f"{path}:{number}: {name} total {total} is not the sum of its parts")
            if name in instances:
                raise BadInput(f"{path}:{number}: {name} listed twice")
            instances[name] = {"cell": cell, "internal": internal * 1e3, "switching": switching * 1e3,
                               "leakage": leakage * 1e3, "total": total * 1e3}
    if not instances:
        raise BadInput(f"{path}: no instances")
    return instances


def read_membership(path):
    # The sign-off's own lists of register and clock-network instances.
    members = defaultdict(set)
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, kind, name = line.rstrip("\n").split(" ", 2)
                members[kind].add(name)
    if not members["clock"] or not members["sequential"]:
        raise BadInput(f"{path}: no GROUP clock or GROUP sequential lines")
    return members


def read_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return areas


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BadInput(f"{path}: no pin activity")
    return activity


def read_clock_energy(paths):
    # Energy per clock edge of each macro, in the Liberty's units (pF times V squared, so pJ).
    energy = {}
    for path in paths:
        cell = pin = kind = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and match.group(1) == "cell":
                    cell, pin = match.group(2), None
                elif match:
                    pin = match.group(2)
                match = re.match(r"\s*(rise_power|fall_power)\b", line)
                if match:
                    kind = match.group(1)
                match = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
                if match and kind and pin == "clk" and cell:
                    values = [float(value) for value in match.group(1).split(",")]
                    energy.setdefault(cell, {})[kind] = max(values)
                    kind = None
    return energy


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise BadInput(f"{path}: no power_mw figure")
    return figures


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def vt_of(cell):
    match = STANDARD_CELL.match(cell)
    return VT_NAMES[match.group(2)] if match else None


def group_of(name, cell, members):
    leaf = name.rsplit("/", 1)[-1]
    base = STANDARD_CELL.match(cell)
    if not base:
        return "macros"
    base = base.group(1)
    if base.startswith("ICG"):
        return "clock gates"
    if name in members["clock"]:
        return "clock tree" if leaf.startswith("clkbuf_") else "clock, other"
    if leaf.startswith("spare_"):
        return "spares"
    if name in members["sequential"]:
        return "sequential"
    if base.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "fill and tap"
    if re.match(r"hold\d+$", leaf):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", leaf):
        return "port buffers"
    if re.match(r"rebuffer\d+$", leaf):
        return "repair buffers"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "combinational"


def unit_of(name, group):
    if "/" in name:
        return name.split("/", 1)[0]
    return name if group == "macros" else "(level)"


class Level:
    def __init__(self, folder, areas, blocks):
        self.folder = folder
        self.figures = read_figures(os.path.join(folder, "report.json"))
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        members = read_membership(os.path.join(folder, "power", "clocks.log"))
        self.block_mw = {}
        for name, entry in self.instances.items():
            entry["group"] = group_of(name, entry["cell"], members)
            entry["vt"] = vt_of(entry["cell"])
            entry["unit"] = unit_of(name, entry["group"])
            if entry["group"] == "macros":
                entry["area"] = areas.get(entry["cell"], 0.0)
                # A hardened block carries no power of its own here, and the sign-off adds its own run's.
                if entry["cell"] in blocks:
                    entry["total"] += blocks[entry["cell"]]
                    entry["internal"] += blocks[entry["cell"]]
                    self.block_mw[name] = blocks[entry["cell"]]
            elif entry["cell"] in areas:
                entry["area"] = areas[entry["cell"]]
            else:
                raise BadInput(f"{folder}: no LEF size for {entry['cell']} ({name})")
        self.check()

    def check(self):
        total = sum(entry["total"] for entry in self.instances.values())
        reported = self.figures["power_mw"]
        if abs(total - reported) > TOLERANCE * reported:
            raise BadInput(f"{self.folder}: groups add to {total:.3f} mW, report gives {reported:.3f} mW")
        self.total = total


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def summed(entries):
    result = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "area": 0.0}
    for entry in entries:
        result["cells"] += 1
        for key in ("internal", "switching", "leakage", "total", "area"):
            result[key] += entry[key]
    return result


def ordered_groups(names):
    return [group for group in GROUP_ORDER if group in names]


def group_table(level):
    by_group = defaultdict(list)
    for entry in level.instances.values():
        by_group[entry["group"]].append(entry)
    rows = []
    for group in ordered_groups(by_group):
        sums = summed(by_group[group])
        rows.append([group, sums["cells"], sums["internal"], sums["switching"], sums["leakage"], sums["total"],
                     100.0 * sums["total"] / level.total, sums["area"]])
    everything = summed(level.instances.values())
    rows.append(["total", everything["cells"], everything["internal"], everything["switching"],
                 everything["leakage"], everything["total"], 100.0, everything["area"]])
    return ("Power by group (mW, area um2)",
            ["group", "cells", "internal", "switching", "leakage", "total", "share %", "area"], rows)


def vt_table(level):
    by_vt = defaultdict(list)
    for entry in level.instances.values():
        if entry["vt"] and entry["group"] != "fill and tap":
            by_vt[entry["vt"]].append(entry)
    logic_area = sum(entry["area"] for entries in by_vt.values() for entry in entries)
    rows = []
    for vt in ("RVT", "LVT", "SLVT"):
        sums = summed(by_vt.get(vt, []))
        rows.append([vt, sums["cells"], sums["leakage"], sums["total"], sums["area"],
                     100.0 * sums["area"] / logic_area if logic_area else 0.0])
    return ("Standard cells by threshold voltage, fill and tap left out (mW, um2)",
            ["Vt", "cells", "leakage", "total", "area", "area %"], rows)


def unit_table(level, fold):
    by_unit = defaultdict(list)
    for entry in level.instances.values():
        unit = re.sub(r"\[\d+\]", "[*]", entry["unit"]) if fold else entry["unit"]
        by_unit[unit].append(entry)
    rows = []
    for unit, entries in by_unit.items():
        sums = summed(entries)
        macro = sum((entry["total"] for entry in entries if entry["group"] == "macros"), 0.0)
        clock = sum((entry["total"] for entry in entries if entry["group"].startswith("clock")), 0.0)
        rows.append([unit, sums["cells"], macro, clock, sums["total"] - macro - clock, sums["leakage"],
                     sums["total"], 100.0 * sums["total"] / level.total, sums["area"]])
    rows.sort(key=lambda row: -row[6])
    title = "Power by unit, generate indices folded" if fold else "Power by unit"
    return (f"{title} (mW, um2); (level) holds the cells named at the level itself",
            ["unit", "cells", "macros", "clock", "other", "leakage", "total", "share %", "area"], rows)


def macro_clock_tables(level):
    activity = read_activity(os.path.join(level.folder, "activity", "activity.tcl"))
    energy = read_clock_energy(sorted(glob.glob(os.path.join(level.folder, "power", "macro*.lib"))))
    rows = []
    for name, entry in sorted(level.instances.items()):
        if entry["group"] != "macros" or name in level.block_mw:
            continue
        pins = name.replace("/", ".")
        edges = energy.get(entry["cell"], {})
        if "rise_power" not in edges or "fall_power" not in edges:
            raise BadInput(f"{level.folder}: no clk energy for {entry['cell']} in power/macro*.lib")
        if pins + ".clk" not in activity or pins + ".ce_in" not in activity:
            raise BadInput(f"{level.folder}: no clk or ce_in activity for {name}")
        toggles = activity[pins + ".clk"][0]
        enabled = activity[pins + ".ce_in"][1]
        # Each toggle is one edge, and pJ per ns is mW.
        today = (edges["rise_power"] + edges["fall_power"]) / 2 * toggles * 1e-9
        rows.append([name, entry["cell"], edges["rise_power"], edges["fall_power"], toggles / 2e6,
                     100.0 * enabled, today, today * enabled, today * (1 - enabled), entry["total"]])
    instances = ("Macro clock pins: Liberty energy per edge (pJ), clock (MHz), ce_in high (%), "
                 "clock-pin power free-running and gated by ce_in, saving and macro total (mW)",
                 ["instance", "cell", "rise pJ", "fall pJ", "clock", "ce_in %", "today", "gated", "saving",
                  "macro"], rows)
    by_cell = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        values = by_cell[row[1]]
        values[0] += 1
        values[1] += row[6]
        values[2] += row[7]
        values[3] += row[8]
        values[4] += row[9]
    totals = [sum(values[index] for values in by_cell.values()) for index in range(5)]
    summary = [[cell, *values, 100.0 * values[2] / values[1] if values[1] else 0.0]
               for cell, values in sorted(by_cell.items())]
    summary.append(["total", *totals, 100.0 * totals[2] / totals[1] if totals[1] else 0.0])
    types = ("Macro clock pins by macro type (mW); the access rate is the gated power over today's",
             ["cell", "count", "today", "gated", "saving", "macro total", "access %"], summary)
    return [instances, types]


def change_of(old, new):
    if old is None:
        return "added"
    if new is None:
        return "removed"
    return "resized" if old["cell"] != new["cell"] else "kept"


def diff_tables(old, new, count):
    empty = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "area": 0.0, "cell": "-"}
    changes = []
    for name in set(old.instances) | set(new.instances):
        before, after = old.instances.get(name), new.instances.get(name)
        group = (after or before)["group"]
        if before and after and before["group"] != after["group"]:
            group = after["group"]
        first, second = before or empty, after or empty
        changes.append({"name": name, "group": group, "change": change_of(before, after),
                        "old_cell": first["cell"], "new_cell": second["cell"],
                        **{key: second[key] - first[key]
                           for key in ("internal", "switching", "leakage", "total", "area")}})

    by_group = defaultdict(lambda: defaultdict(float))
    for side, level in (("old", old), ("new", new)):
        for entry in level.instances.values():
            by_group[entry["group"]][side + "_mw"] += entry["total"]
            by_group[entry["group"]][side + "_area"] += entry["area"]
            by_group[entry["group"]][side + "_cells"] += 1
    for change in changes:
        for key in ("internal", "switching", "leakage"):
            by_group[change["group"]][key] += change[key]
    rows = []
    for group in ordered_groups(by_group):
        values = by_group[group]
        rows.append([group, int(values["old_cells"]), int(values["new_cells"]), values["old_mw"], values["new_mw"],
                     values["new_mw"] - values["old_mw"], values["internal"], values["switching"],
                     values["leakage"], values["old_area"], values["new_area"],
                     values["new_area"] - values["old_area"]])
    rows.append(["total", len(old.instances), len(new.instances), old.total, new.total, new.total - old.total,
                 sum(row[6] for row in rows), sum(row[7] for row in rows), sum(row[8] for row in rows),
                 sum(row[9] for row in rows), sum(row[10] for row in rows), sum(row[11] for row in rows)])
    groups = ("Difference by group, new less old (mW, um2); a group's instances are matched by name",
              ["group", "old cells", "new cells", "old", "new", "delta", "d internal", "d switching",
               "d leakage", "old area", "new area", "d area"], rows)

    by_change = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for change in changes:
        values = by_change[(change["group"], change["change"])]
        values[0] += 1
        values[1] += change["internal"]
        values[2] += change["switching"]
        values[3] += change["total"]
        values[4] += change["area"]
    rows = [[group, kind, *by_change[(group, kind)]]
            for group in ordered_groups({key[0] for key in by_change})
            for kind in ("added", "removed", "resized", "kept") if (group, kind) in by_change]
    kinds = ("Difference by group and kind of change (mW, um2)",
             ["group", "change", "cells", "d internal", "d switching", "d total", "d area"], rows)

    mix = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for side, level in ((0, old), (1, new)):
        for entry in level.instances.values():
            values = mix[(entry["group"], entry["cell"])]
            values[side] += 1
            values[2 + side] += entry["total"]
    area_of = {entry["cell"]: entry["area"] for level in (old, new) for entry in level.instances.values()}
    rows = [[group, cell, values[0], values[1], values[1] - values[0], values[3] - values[2],
             (values[1] - values[0]) * area_of[cell]]
            for (group, cell), values in mix.items() if values[0] != values[1] or abs(values[3] - values[2]) > 1e-3]
    rows.sort(key=lambda row: -abs(row[5]) - abs(row[6]) * 1e-3)
    cells = ("Cell mix changes with a count change or over 1 uW, by power change (mW, um2)",
             ["group", "cell", "old", "new", "d count", "d total", "d area"], rows[:count])

    changes.sort(key=lambda change: -abs(change["total"]))
    rows = [[change["name"], change["group"], change["change"], change["old_cell"], change["new_cell"],
             change["internal"], change["switching"], change["total"], change["area"]]
            for change in changes[:count]]
    largest = (f"The {count} largest single contributors (mW, um2)",
               ["instance", "group", "change", "old cell", "new cell", "d internal", "d switching", "d total",
                "d area"], rows)
    return [groups, kinds, cells, largest]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def formatted(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def print_table(title, header, rows):
    text = [header] + [[formatted(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    print(title)
    print()
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  " + "  ".join(cells).rstrip())
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))
    print()


def write_csv(path, tables, command):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by flow/power_breakdown.py: {command}\n")
        writer = csv.writer(handle)
        for title, header, rows in tables:
            writer.writerow(["table"] + header)
            for row in rows:
                writer.writerow([title] + [formatted(value) for value in row])


def block_power(texts):
    blocks = {}
    for text in texts:
        cell, _, report = text.partition("=")
        if not report:
            raise BadInput(f"--block {text}: expected CELL=REPORT")
        blocks[cell] = read_figures(report)["power_mw"]
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="sign-off folder of one level, such as build/signoff/acl_slice")
    parser.add_argument("--against", help="an older sign-off folder of the same level, for a difference")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json of its own run")
    parser.add_argument("--against-block", action="append", default=[], metavar="CELL=REPORT",
                        help="the same for the older level")
    parser.add_argument("--lef", nargs="*", help="LEFs for cell sizes (default: the ASAP7 platform's)")
    parser.add_argument("--units", action="store_true", help="add the unit tables")
    parser.add_argument("--macro-clocks", action="store_true",
                        help="add the macros' clock-pin power from activity/activity.tcl and power/macro*.lib")
    parser.add_argument("--count", type=int, default=25, help="rows of the largest contributors")
    parser.add_argument("--csv", help="also write the tables to this CSV file")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if lefs is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    try:
        areas = read_areas(lefs)
        if not areas:
            raise BadInput("no cell sizes in the LEFs given")
        new = Level(arguments.level, areas, block_power(arguments.block))
        old = Level(arguments.against, areas, block_power(arguments.against_block)) if arguments.against else None
    except (BadInput, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    tables = []
    for level in ([old] if old else []) + [new]:
        print(f"{level.folder}: {len(level.instances)} instances, {level.total:.3f} mW, "
              f"report power_mw {level.figures['power_mw']:.3f}")
        for name, power in sorted(level.block_mw.items()):
            print(f"  {name}: {power:.3f} mW from its own run")
        level_tables = [group_table(level), vt_table(level)]
        if arguments.units:
            level_tables += [unit_table(level, False), unit_table(level, True)]
        if arguments.macro_clocks:
            try:
                level_tables += macro_clock_tables(level)
            except (BadInput, OSError) as error:
                print(f"FAIL {error}")
                return 1
        tables += [(f"{level.folder}: {title}", header, rows) for title, header, rows in level_tables]
    print()
    if old:
        tables += diff_tables(old, new, arguments.count)
    for table in tables:
        print_table(*table)
    if arguments.csv:
        write_csv(arguments.csv, tables, " ".join(sys.argv[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
