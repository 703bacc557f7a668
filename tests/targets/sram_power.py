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

# The specification's power at one access per cycle, in mW, and the level
# whose sign-off configuration counts each macro.
SPECIFIED_MW = {"fakeram_256x128": 2.5, "fakeram7_256x256": 4.0, "fakeram_256x64": 1.5}
LEVEL = {"fakeram_256x128": "acl_slice", "fakeram7_256x256": "acl_top", "fakeram_256x64": "acl_top"}
COUNT = {"fakeram_256x128": 52, "fakeram7_256x256": 1, "fakeram_256x64": 1}
LINE = re.compile(r"^SRAM\s+(\S+)\s+([\d.]+) mW\s+(\S+)$")


def added_mw(config, master):
    try:
        with open(config, "rb") as file:
            settings = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"TARGET ERROR cannot read {config}: {error}")
        sys.exit(1)
    return float(settings.get("power", {}).get("macro_mw", {}).get(master, 0.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the SRAM power session")
    parser.add_argument("--config", nargs=2, action="append", required=True, metavar=("LEVEL", "TOML"))
    parser.add_argument("--rate", nargs=2, action="append", default=[], metavar=("MACRO", "RATE"),
                        help="accesses per cycle, 1 if not given")
    arguments = parser.parse_args()
    configs = dict(arguments.config)
    rates = {master: 1.0 for master in SPECIFIED_MW}
    rates.update({master: float(rate) for master, rate in arguments.rate})

    liberty = defaultdict(list)
    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        print(f"TARGET ERROR cannot read {arguments.log}: {error}")
        return 1
    for line in lines:
        if line.startswith("SRAM"):
            match = LINE.match(line)
            if not match:
                print(f"TARGET ERROR cannot read '{line}'")
                return 1
            liberty[match.group(1)].append(float(match.group(2)))
    for master, count in COUNT.items():
        if len(liberty[master]) != count:
            print(f"TARGET ERROR {len(liberty[master])} {master} found, {count} expected")
            return 1

    # ------------------------------------------------------------------------
    # Both figures, and what sign-off must add
    # ------------------------------------------------------------------------
    print(f"{'macro':18} {'count':>5} {'rate':>5} {'specified':>10} {'Liberty':>8} {'added':>6} {'needed':>7}")
    failed = False
    for master, specified in SPECIFIED_MW.items():
        level = LEVEL[master]
        if level not in configs:
            print(f"TARGET ERROR no sign-off configuration given for {level}")
            return 1
        scaled = specified * rates[master]
        from_liberty = sum(liberty[master]) / len(liberty[master])
        needed = max(0.0, scaled - from_liberty)
        added = added_mw(configs[level], master)
        print(f"{master:18} {COUNT[master]:5d} {rates[master]:5.2f} {scaled:8.2f}mW {from_liberty:6.2f}mW "
              f"{added:6.2f} {needed:7.2f}")
        passed = added + 0.005 >= needed
        failed |= not passed
        print(f"TARGET sram_power_{master} specified {scaled:.2f} mW, Liberty {from_liberty:.2f} mW, "
              f"sign-off adds {added:.2f} mW (limit {needed:.2f}) {'PASS' if passed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
