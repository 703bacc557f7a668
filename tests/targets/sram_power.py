#!/usr/bin/env python3
# ============================================================================
# sram_power.py
# SRAM power by the specification and by Liberty
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict

# The specification's power at one access per cycle of a 1 GHz clock, in
# mW, which scales with the clock: at 908 ps, 2.75, 4.4 and 1.65 mW
# (Maringa-ACL specification, section 9.3). The level whose sign-off
# configuration counts each macro.
SPECIFIED_MW_AT_1GHZ = {"fakeram_256x128": 2.5, "fakeram7_256x256": 4.0, "fakeram_256x64": 1.5}
LEVEL = {"fakeram_256x128": "acl_slice", "fakeram7_256x256": "acl_top", "fakeram_256x64": "acl_top"}
COUNT = {"fakeram_256x128": 52, "fakeram7_256x256": 1, "fakeram_256x64": 1}
LINE = re.compile(r"^SRAM\s+(\S+)\s+([\d.]+) mW\s+([\d.]+) mW\s+(\S+)$")
PERIOD_LINE = re.compile(r"^FIGURE sram_clock_period ([\d.]+) ps$")
ACCESS_LINE = re.compile(r"^ACCESSES\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)$")
CYCLES_LINE = re.compile(r"^CYCLES\s+(\d+)$")


def added_mw(config, master):
    try:
        with open(config, "rb") as file:
            settings = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"TARGET ERROR cannot read {config}: {error}")
        sys.exit(1)
    return float(settings.get("power", {}).get("macro_mw", {}).get(master, 0.0))


def read_rates(log):
    """{macro: (accesses per cycle, clock edges per cycle)}, each the mean over the macro's instances."""
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"TARGET ERROR cannot read {log}: {error}")
        sys.exit(1)
    counts = defaultdict(list)
    cycles = None
    for line in lines:
        if line.startswith("ACCESSES"):
            match = ACCESS_LINE.match(line)
            if not match:
                print(f"TARGET ERROR cannot read '{line}'")
                sys.exit(1)
            counts[match.group(1)].append((int(match.group(2)), int(match.group(3))))
        elif line.startswith("CYCLES"):
            match = CYCLES_LINE.match(line)
            if not match:
                print(f"TARGET ERROR cannot read '{line}'")
                sys.exit(1)
            cycles = int(match.group(1))
    if not cycles:
        print(f"TARGET ERROR no cycle count in {log}")
        sys.exit(1)
    rates = {}
    for master, count in COUNT.items():
        if len(counts[master]) != count:
            print(f"TARGET ERROR {len(counts[master])} {master} counted in {log}, {count} expected")
            sys.exit(1)
        accesses = sum(access for access, _ in counts[master]) / count / cycles
        edges = sum(edge for _, edge in counts[master]) / count / cycles
        rates[master] = (accesses, edges)
        print(f"FIGURE sram_access_rate_{master} {accesses:.4f}")
        print(f"FIGURE sram_clock_rate_{master} {edges:.4f}")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the SRAM power session")
    parser.add_argument("--config", nargs=2, action="append", required=True, metavar=("LEVEL", "TOML"))
    parser.add_argument("--accesses", required=True,
                        help="log of the workload run with an ACCESSES line for each SRAM and a CYCLES line")
    arguments = parser.parse_args()
    configs = dict(arguments.config)
    rates = read_rates(arguments.accesses)

    liberty = defaultdict(list)
    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        print(f"TARGET ERROR cannot read {arguments.log}: {error}")
        return 1
    periods = [float(match.group(1)) for match in map(PERIOD_LINE.match, lines) if match]
    if len(periods) != 1 or periods[0] <= 0:
        print(f"TARGET ERROR no single clock period in {arguments.log}")
        return 1
    ghz = 1000.0 / periods[0]
    print(f"FIGURE sram_specified_clock {ghz:.3f} GHz")
    for line in lines:
        if line.startswith("SRAM"):
            match = LINE.match(line)
            if not match:
                print(f"TARGET ERROR cannot read '{line}'")
                return 1
            liberty[match.group(1)].append((float(match.group(2)), float(match.group(3))))
    for master, count in COUNT.items():
        if len(liberty[master]) != count:
            print(f"TARGET ERROR {len(liberty[master])} {master} found, {count} expected")
            return 1

    # ------------------------------------------------------------------------
    # Both figures, and what sign-off must add
    # ------------------------------------------------------------------------
    # Liberty's figure is for a clock edge every cycle, and sign-off scales
    # all but its leakage by the edges that reach the macro.
    print(f"{'macro':18} {'count':>5} {'access':>6} {'clock':>6} {'specified':>10} {'Liberty':>8} {'added':>6} "
          f"{'needed':>7}")
    failed = False
    for master, at_1ghz in SPECIFIED_MW_AT_1GHZ.items():
        specified = at_1ghz * ghz
        level = LEVEL[master]
        if level not in configs:
            print(f"TARGET ERROR no sign-off configuration given for {level}")
            return 1
        access_rate, clock_rate = rates[master]
        scaled = specified * access_rate
        total = sum(power for power, _ in liberty[master]) / len(liberty[master])
        leakage = sum(leak for _, leak in liberty[master]) / len(liberty[master])
        from_liberty = leakage + (total - leakage) * clock_rate
        needed = max(0.0, scaled - from_liberty)
        added = added_mw(configs[level], master)
        print(f"{master:18} {COUNT[master]:5d} {access_rate:6.3f} {clock_rate:6.3f} {scaled:8.2f}mW "
              f"{from_liberty:6.2f}mW {added:6.2f} {needed:7.2f}")
        passed = added + 0.005 >= needed
        failed |= not passed
        print(f"TARGET sram_power_{master} specified {scaled:.2f} mW, Liberty {from_liberty:.2f} mW, "
              f"sign-off adds {added:.2f} mW (limit {needed:.2f}) {'PASS' if passed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
