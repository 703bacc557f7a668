#!/usr/bin/env python3
# ============================================================================
# chain_counts.py
# Chain counts of slice and top that balance all chains
# ============================================================================

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"^\s*(DFFHQNx\d_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.MULTILINE)
SLICES = 4
TOLERANCE = 0.05


def scan_flops(netlist, excluded):
    names = [match.group(2).lstrip("\\") for match in FLOP.finditer(open(netlist).read())]
    return sum(1 for name in names if not any(fnmatch.fnmatchcase(name, p) for p in excluded))


def lengths(flops, chains):
    return [flops * (index + 1) // chains - flops * index // chains for index in range(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="synthesized slice netlist")
    parser.add_argument("--top", required=True, help="synthesized top netlist")
    parser.add_argument("--slice-exclude", nargs="*", default=[])
    parser.add_argument("--top-exclude", nargs="*", default=[])
    parser.add_argument("--slice-chains", type=int, required=True, help="count in use")
    parser.add_argument("--top-chains", type=int, required=True, help="count in use")
    arguments = parser.parse_args()

    slice_flops = scan_flops(arguments.slice, arguments.slice_exclude)
    top_flops = scan_flops(arguments.top, arguments.top_exclude)
    print(f"scan flops: {slice_flops} per slice, {top_flops} at the top")
    print(f"{'slice':>5}  {'top':>3}  {'mean':>7}  {'worst':>6}")

    chosen = None
    for slice_chains in range(8, 11):
        for top_chains in range(1, 17):
            every = lengths(slice_flops, slice_chains) * SLICES + lengths(top_flops, top_chains)
            mean = sum(every) / len(every)
            worst = max(abs(length - mean) / mean for length in every)
            marker = ""
            if (slice_chains, top_chains) == (arguments.slice_chains, arguments.top_chains):
                chosen = worst
                marker = "  in use"
            if worst <= TOLERANCE or marker:
                print(f"{slice_chains:>5}  {top_chains:>3}  {mean:7.1f}  {100 * worst:5.1f}%{marker}")
    if chosen is None or chosen > TOLERANCE:
        print(f"FAIL the counts in use leave a chain {100 * (chosen or 1):.1f}% from the mean")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
