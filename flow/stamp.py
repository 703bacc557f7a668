#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Runs a stage when the content of its inputs changes
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, names, command):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        if not os.path.exists(path):
            sys.exit(f"stamp: input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for name in names:
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    total.update(" ".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="variables whose values count")
    parser.add_argument("--outputs", nargs="*", default=[],
                        help="files that an earlier stage also writes, whose content must still be this stage's")
    parser.add_argument("--log", help="file that takes the command's output")
    if "--" not in sys.argv:
        sys.exit("stamp: no command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stamp: no command")

    paths = sorted(set(arguments.inputs))
    wanted = digest(paths, arguments.env, command)
    if os.path.exists(arguments.stamp):
        with open(arguments.stamp) as handle:
            recorded = handle.read().split()
        outputs = [digest([path], [], []) if os.path.exists(path) else "missing" for path in arguments.outputs]
        if recorded == [wanted] + outputs:
            print(f"stamp: {os.path.basename(arguments.stamp)} is up to date")
            return 0

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    if arguments.log:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
        with open(arguments.log, "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            with open(arguments.log, errors="replace") as log:
                sys.stdout.writelines(log.readlines()[-30:])
            print(f"stamp: command failed with status {status}, log in {arguments.log}")
    else:
        status = subprocess.call(command)
    if status != 0:
        return status
    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    for path in arguments.outputs:
        if not os.path.exists(path):
            sys.exit(f"stamp: output {path} was not written")
    with open(arguments.stamp, "w") as handle:
        handle.write("\n".join([wanted] + [digest([path], [], []) for path in arguments.outputs]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
