# ============================================================================
# floorplan_targets.py
# Slice starting utilization and the channels between slices
# ============================================================================

# The channel is the gap between the north and south slices of a column,
# measured north to south, which carries the key and result wires. The
# vertical spine between the two columns holds the top's logic and SRAMs
# and is not a channel.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan as floorplan  # noqa: E402

UTILIZATION_PCT = 56.0
CHANNEL_UM = 10.0


def last_result(label):
    """Text of the newest result of the floorplan check that starts with label."""
    found = [(text, True) for text in floorplan.passes if text.startswith(label)]
    found += [(text, False) for text in floorplan.failures if text.startswith(label)]
    if not found:
        print(f"TARGET ERROR the floorplan check gave no '{label}' result")
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--slice-floorplan", required=True, help="DEF of the slice floorplan stage")
    parser.add_argument("--top-final", required=True, help="DEF of the routed top")
    parser.add_argument("--slice-lefs", nargs="+", required=True)
    parser.add_argument("--top-lefs", nargs="+", required=True)
    parser.add_argument("--move-slice", nargs=2, metavar=("NAME", "DY"),
                        help="moves one slice north by DY um before the checks, to see them fail")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv
                                  else sys.argv[1:])
    for path in (arguments.slice_floorplan, arguments.top_final, arguments.slice_config,
                 arguments.top_config, *arguments.slice_lefs, *arguments.top_lefs):
        if not os.path.exists(path):
            print(f"TARGET ERROR missing {path}")
            return 1
    failed = False

    # ------------------------------------------------------------------------
    # Slice utilization
    # ------------------------------------------------------------------------
    block = floorplan.load(arguments.slice_lefs, arguments.slice_floorplan)
    floorplan.check_utilization(block, floorplan.settings(arguments.slice_config))
    ((text, passed),) = last_result("utilization")
    match = re.match(r"utilization ([\d.]+)% against ([\d.]+)%", text)
    if not match:
        print(f"TARGET ERROR cannot read '{text}'")
        return 1
    value = float(match.group(1))
    tolerance = 100 * floorplan.UTILIZATION_TOLERANCE
    passed = passed and abs(value - UTILIZATION_PCT) <= tolerance
    failed |= not passed
    print(f"TARGET slice_utilization {value:.1f}% (limit {UTILIZATION_PCT:.0f} +- {tolerance:.0f}) "
          f"{'PASS' if passed else 'FAIL'}")

    # ------------------------------------------------------------------------
    # Channels at the top
    # ------------------------------------------------------------------------
    block = floorplan.load(arguments.top_lefs, arguments.top_final)
    if arguments.move_slice:
        inst = block.findInst(arguments.move_slice[0])
        if inst is None:
            print(f"TARGET ERROR no instance {arguments.move_slice[0]}")
            return 1
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + int(float(arguments.move_slice[1]) * block.getDbUnitsPerMicron()))
        inst.setPlacementStatus("FIRM")
        print(f"moved {inst.getName()} north by {arguments.move_slice[1]} um")
    floorplan.check_top_floorplan(block, floorplan.settings(arguments.top_config), None)
    channels = last_result("channel between")
    if len(channels) != 2:
        print(f"TARGET ERROR {len(channels)} channels measured, 2 expected")
        return 1
    for text, _ in sorted(channels):
        match = re.match(r"channel between (\S+) and (\S+) is (-?[\d.]+) um", text)
        if not match:
            print(f"TARGET ERROR cannot read '{text}'")
            return 1
        north, south, gap = match.group(1), match.group(2), float(match.group(3))
        passed = 0 <= gap <= CHANNEL_UM
        failed |= not passed
        print(f"TARGET slice_channel_{north}_{south} {gap:.2f} um north to south (limit {CHANNEL_UM:.0f}) "
              f"{'PASS' if passed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
