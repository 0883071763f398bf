#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, values, command):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        if os.path.isdir(path):
            sys.exit(f"stage_hash: {path} is a folder, name its files")
        try:
            with open(path, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
        except OSError as error:
            sys.exit(f"stage_hash: input {path}: {error.strerror}")
    for value in values:
        total.update(value.encode() + b"\0")
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        usage="stage_hash.py STAMP [--in FILE ...] [--value TEXT ...] [--out FILE ...] -- COMMAND ...")
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--value", dest="values", action="append", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    arguments, rest = parser.parse_known_args()
    if not rest or rest[0] != "--" or len(rest) < 2:
        parser.error("the stage's command follows --")
    command = rest[1:]

    name = os.path.basename(os.path.dirname(os.path.abspath(arguments.stamp)))
    wanted = digest(arguments.inputs, arguments.values, command)
    try:
        with open(arguments.stamp) as handle:
            found = handle.read().strip()
    except OSError:
        found = ""
    if found == wanted and all(os.path.exists(path) for path in arguments.outputs):
        print(f"stage {name}: up to date")
        return 0

    # A failed or interrupted run must never look finished
    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    print(f"stage {name}: running", flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
