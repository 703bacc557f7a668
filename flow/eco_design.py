#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of an ECO's patched sources
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description in the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(arguments.prefix, path)

    # Every path of the description counts from the project's root.
    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key, [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow", {})
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    if "sdc" in flow:
        flow["sdc"] = [moved(path) for path in flow["sdc"]]

    root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.design)))
    missing = [path for path in design["files"] + bench.get("files", [])
               if not os.path.exists(os.path.join(root, os.path.relpath(path, arguments.prefix)))]
    if missing:
        sys.exit(f"eco_design: missing sources {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} sources and {len(bench.get('files', []))} bench files "
          f"under {arguments.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
