#!/usr/bin/env python3
# ============================================================================
# bumps.py
# Supply feed points of the top's bumps, as TOML
# ============================================================================

import argparse
import re
import sys

# Each bump sits where an M9 strap crosses an M8 strap of its own rail, and
# its pad of PAD_UM feeds the M9 strap over the pad's length, so each bump
# is given as points along the strap under the pad. A pad that would reach
# past the end of its strap is left out.
PAD_UM = 16.0
POINTS_PER_PAD = 3
NETS = ("VDD", "VSS")

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def stripes(def_file):
    """{net: {layer: [(x0, y0, x1, y1), ...]}} of the special nets, in um."""
    text = open(def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"{def_file}: no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"{def_file}: no SPECIALNETS section")
    found = {}
    net = None
    for line in section.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        match = STRIPE.search(line)
        if not match or net not in NETS:
            continue
        layer, _, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        box = tuple(float(value) / scale for value in (x0, y0, x1, y1))
        found.setdefault(net, {}).setdefault(layer, []).append(box)
    return found


def feed_points(nets):
    """Points along each M9 strap under every pad that lies wholly on it."""
    points = {}
    step = PAD_UM / (POINTS_PER_PAD - 1)
    for net in NETS:
        layers = nets.get(net, {})
        columns = [(x0, min(y0, y1), max(y0, y1)) for x0, y0, x1, y1 in layers.get("M9", []) if x0 == x1]
        rows = sorted({y0 for _, y0, _, y1 in layers.get("M8", []) if y0 == y1})
        if not columns or not rows:
            sys.exit(f"no M8 and M9 straps of {net} in the DEF")
        points[net] = [(x, y - PAD_UM / 2 + index * step)
                       for x, bottom, top in sorted(columns) for y in rows
                       if bottom <= y - PAD_UM / 2 and y + PAD_UM / 2 <= top
                       for index in range(POINTS_PER_PAD)]
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the top")
    arguments = parser.parse_args()
    points = feed_points(stripes(arguments.def_file))
    for net in NETS:
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
