#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Compares a level's LEF with its Liberty view at each corner
# ============================================================================

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_lef(path):
    """Macro name, {signal pin: direction} and the supply pins of the first macro."""
    macro = None
    pins = {}
    supplies = set()
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "PIN" and macro is not None:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    for supply in supplies:
        pins.pop(supply, None)
    return macro, pins, supplies


def read_liberty(path):
    """Library attributes, cell name, {pin: direction}, supply pins and {output pin: clock-to-output values}."""
    library = {}
    cell = None
    pins = {}
    supplies = set()
    clock_to_output = {}
    stack = []
    timing = {}
    table = None
    for line in read_text(path).splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "library":
                library["name"] = name
            elif kind == "cell" and cell is None:
                cell = name
            elif kind == "pg_pin":
                supplies.add(name)
            elif kind == "timing":
                timing = {}
            elif kind in ("cell_rise", "cell_fall"):
                table = []
                in_values = False
            continue
        if table is not None and ("values" in line or in_values):
            in_values = ");" not in line
            table.extend(float(value) for value in NUMBER.findall(line.split("values", 1)[-1]))
        if line.strip().startswith("}"):
            kind, name = stack.pop() if stack else (None, None)
            if kind in ("cell_rise", "cell_fall"):
                pin = next(name for kind, name in reversed(stack) if kind == "pin")
                if timing.get("timing_type") in ("rising_edge", "falling_edge") and table:
                    clock_to_output.setdefault(pin, []).extend(table)
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.groups()
            kinds = [kind for kind, _ in stack]
            if kinds == ["library"]:
                library[key] = value.strip()
            elif kinds and kinds[-1] == "pin" and key == "direction":
                pins[stack[-1][1]] = value.strip()
            elif kinds and kinds[-1] == "timing":
                timing[key] = value.strip()
    return library, cell, pins, supplies, clock_to_output


def corner_conditions(path):
    text = read_text(path)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.]+)", text)
        found[key] = float(match.group(1)) if match else None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("CORNER", "VIEW", "REFERENCE"),
                        help="the level's Liberty at a corner, and a cell library of that corner")
    parser.add_argument("--order", nargs="+", default=["fast", "typical", "slow"],
                        help="corners from the shortest clock-to-output to the longest")
    arguments = parser.parse_args()

    failures = []
    macro, lef_pins, lef_supplies = read_lef(arguments.lef)
    if macro is None or not lef_pins:
        failures.append(f"{arguments.lef}: no macro with pins")
    print(f"{arguments.lef}: macro {macro}, {len(lef_pins)} signal pins, supplies {' '.join(sorted(lef_supplies))}")

    delays = {}
    for corner, view, reference in arguments.view:
        library, cell, pins, supplies, clock_to_output = read_liberty(view)
        if cell != macro:
            failures.append(f"{corner}: cell {cell}, LEF macro {macro}")
        if supplies != lef_supplies:
            failures.append(f"{corner}: supplies {sorted(supplies)}, LEF {sorted(lef_supplies)}")
        missing = sorted(set(lef_pins) - set(pins))
        extra = sorted(set(pins) - set(lef_pins))
        turned = sorted(pin for pin in set(lef_pins) & set(pins) if lef_pins[pin] != pins[pin])
        for label, names in (("missing from the view", missing), ("not in the LEF", extra),
                             ("with another direction", turned)):
            if names:
                failures.append(f"{corner}: {len(names)} pins {label}, such as {', '.join(names[:3])}")
        expected = corner_conditions(reference)
        for key, value in expected.items():
            found = float(library.get(key, "nan"))
            if value is None or abs(found - value) > 1e-6:
                failures.append(f"{corner}: {key} {library.get(key)}, the corner's cells {value}")
        outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
        timed = [pin for pin in outputs if pin in clock_to_output]
        if not timed:
            failures.append(f"{corner}: no output has a clock-to-output arc")
        delays[corner] = {pin: min(clock_to_output[pin]) for pin in timed}
        print(f"{corner}: {view}, library {library.get('name')}, {library.get('nom_voltage')} V, "
              f"{library.get('nom_temperature')} C, {len(pins)} pins, {len(timed)} of {len(outputs)} outputs "
              f"clocked, clock to output {min(delays[corner].values(), default=0):.1f} to "
              f"{max(delays[corner].values(), default=0):.1f} ps")

    # A view written with several corners loaded takes the slow corner's
    # clock-to-output, so each corner must be faster than the next.
    order = [corner for corner in arguments.order if corner in delays]
    for faster, slower in zip(order, order[1:]):
        common = set(delays[faster]) & set(delays[slower])
        not_faster = sorted(pin for pin in common if delays[faster][pin] >= delays[slower][pin])
        if not common or not_faster:
            failures.append(f"{faster} is not faster than {slower} at {len(not_faster)} of {len(common)} "
                            f"outputs, such as {', '.join(not_faster[:3])}")
        else:
            print(f"{faster} faster than {slower} at all {len(common)} clocked outputs")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views of {macro}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
