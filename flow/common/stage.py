#!/usr/bin/env python3
# Flow stage runner

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(args):
    summary = hashlib.sha256()
    summary.update(args.label.encode())
    summary.update(args.settings.encode())
    for stamp in args.after:
        with open(stamp, "rb") as handle:
            summary.update(handle.read())
    for path in sorted(set(args.inputs)):
        summary.update(path.encode())
        with open(path, "rb") as handle:
            summary.update(hashlib.sha256(handle.read()).digest())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs changed.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--after", nargs="*", default=[], help="stamps of the stages this one reads")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", default="", help="make variables that change the result")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs + args.after if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.label}: missing inputs: {' '.join(missing)}")

    wanted = digest(args)
    if os.path.isfile(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.label}: inputs unchanged, keeping {' '.join(args.outputs)}")
                return

    print(f"{args.label}: inputs changed, running", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode:
        print(f"{args.label}: failed after {elapsed:.0f} s")
        sys.exit(result.returncode)
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.label}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
