#!/usr/bin/env python3
"""Hand-off views of one revision."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ["psr_lane", "psr_hash", "psr_top"]
PIN_FILES = {
    "psr_lane": ("flow/psr_lane/pins.txt", "psr_lane_pins.txt"),
    "psr_hash": ("flow/psr_hash/pins.txt", "psr_hash_pins.txt"),
    "psr_top": ("flow/psr_top/pins/psr_top.pins", "psr_top.pins"),
}
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
MODES = ["func", "shift"]


def show(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views(level, work, signoff):
    """List every view of a level as (hand-off name, source, what it is)."""
    results = os.path.join(work, "results", "asap7", level, "base")
    items = [
        (f"{level}.odb", os.path.join(results, "6_final.odb"), "routed database"),
        (f"{level}.gds", os.path.join(results, "6_final.gds"), "GDS"),
        (f"{level}.v", os.path.join(results, "6_final.v"), "netlist"),
        (f"{level}.pg.v", None, "netlist with power pins"),
        (f"{level}.spef", os.path.join(results, "6_final.spef"), "SPEF of the flow"),
    ]
    for corner, _ in CORNERS:
        items.append((f"{level}_{corner}.spef", os.path.join(signoff, level, "parasitics", f"{corner}.spef"),
                      f"SPEF of sign-off, {corner}"))
    for mode in MODES:
        items.append((f"{level}_{mode}.sdc", os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"),
                      f"SDC, {mode} mode"))
    items.append((f"{level}.lef", os.path.join(work, "views", f"{level}.lef"), "LEF"))
    for corner, name in CORNERS:
        items.append((f"{level}_{name}.lib", os.path.join(work, "views", f"{level}_{name}.lib"),
                      f"Liberty, {corner}"))
    pins, name = PIN_FILES[level]
    items.append((name, os.path.join(ROOT, pins), "pin file"))
    for table in ["runs.csv", "signoff.csv"]:
        items.append((table, os.path.join(ROOT, "runs", table), "runs table"))
    return items


def final_stamp(work):
    # The partitions' ECO stages end in stamps/revision
    for name in ["final.done", "final", "revision"]:
        path = os.path.join(work, "stamps", name)
        if os.path.isfile(path):
            return path
    return None


def check_level(level, work, signoff, items):
    """Return the missing views and the faults that make a level unusable."""
    results = os.path.join(work, "results", "asap7", level, "base")
    database = os.path.join(results, "6_final.odb")
    missing = []
    faults = []
    for name, source, what in items:
        if source is None and not os.path.isfile(database):
            missing.append(f"{what}: to be written from {show(database)}")
        elif source is not None and not os.path.isfile(source):
            missing.append(f"{what}: {show(source)}")

    # Check that the final stage is complete
    stamp = final_stamp(work)
    if stamp is None:
        missing.append(f"final stamp: {show(os.path.join(work, 'stamps', 'final.done'))}, stamps/final "
                       "or stamps/revision")
    else:
        for suffix in ["odb", "gds", "v", "spef"]:
            path = os.path.join(results, f"6_final.{suffix}")
            if os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(stamp):
                faults.append(f"{show(path)} is newer than {show(stamp)}, "
                              f"so {level} is being finished or its finishing failed")

    # Check that the views come from this database
    if os.path.isfile(database):
        for name, source, what in items:
            if source and source.startswith(os.path.join(work, "views")) and os.path.isfile(source):
                if os.path.getmtime(source) < os.path.getmtime(database):
                    faults.append(f"{show(source)} is older than 6_final.odb, make views-{level} again")

    # Check that sign-off read this database and these constraints
    report = os.path.join(signoff, level, "report.json")
    verdict = None
    if not os.path.isfile(report):
        missing.append(f"sign-off report: {show(report)}")
    else:
        with open(report) as handle:
            data = json.load(handle)
        verdict = data.get("verdict", "none")
        known = set(data.get("inputs", {}).values())
        read = [os.path.join(results, "6_final.odb"), os.path.join(results, "6_final.gds")]
        read += [os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc") for mode in MODES]
        for path in read:
            if os.path.isfile(path) and sha256(path) not in known:
                faults.append(f"{show(path)} is not the file that the sign-off run in "
                               f"{show(os.path.dirname(report))} read")
    return missing, faults, verdict


def powered_netlist(database, netlist, openroad, threads):
    environment = dict(os.environ, HANDOFF_DB=database, HANDOFF_NETLIST=netlist)
    command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "handoff_netlist.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode or not os.path.isfile(netlist):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return False
    return True


def commit():
    head = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", ROOT, "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode:
        return "unknown (no git checkout)"
    state = "with local changes" if status.stdout.strip() else "clean"
    return f"{head.stdout.strip()} ({state})"


def assemble(level, work, signoff, out, revision, args):
    items = views(level, work, signoff)
    print(f"handoff {revision} {level}: checking {show(work)}", flush=True)
    if not os.path.isdir(work):
        print(f"handoff {revision} {level}: {show(work)} does not exist, the level is not built")
    missing, faults, verdict = check_level(level, work, signoff, items)

    folder = os.path.join(out, level)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # Copy nothing from a level whose results are not final
    if faults:
        for entry in missing:
            print(f"handoff {revision} {level}: MISSING {entry}")
        for fault in faults:
            print(f"handoff {revision} {level}: FAULT {fault}")
        with open(os.path.join(folder, "FAULTS"), "w") as handle:
            handle.write("\n".join(faults + [f"missing {entry}" for entry in missing]) + "\n")
        return False

    # Copy each view and compare it with its source
    sums = {}
    origins = []
    database = os.path.join(work, "results", "asap7", level, "base", "6_final.odb")
    for name, source, what in items:
        target = os.path.join(folder, name)
        if source is None:
            if not os.path.isfile(database):
                continue
            print(f"handoff {revision} {level}: writing {name} from 6_final.odb", flush=True)
            if not powered_netlist(database, target, args.openroad, args.threads):
                missing.append(f"{what}: OpenROAD could not write it from {show(database)}")
                continue
            sums[name] = sha256(target)
            origins.append(f"{name}  written from {show(database)} by scripts/handoff_netlist.tcl")
            continue
        if not os.path.isfile(source):
            continue
        print(f"handoff {revision} {level}: copying {name} ({os.path.getsize(source) / 1e6:.1f} MB)", flush=True)
        before = sha256(source)
        shutil.copy2(source, target)
        after = sha256(target)
        if after != before or sha256(source) != before:
            faults.append(f"{show(source)} changed while it was copied")
            continue
        sums[name] = after
        origins.append(f"{name}  {show(source)}")

    if missing or faults:
        for entry in missing:
            print(f"handoff {revision} {level}: MISSING {entry}")
        for fault in faults:
            print(f"handoff {revision} {level}: FAULT {fault}")
        with open(os.path.join(folder, "MISSING"), "w") as handle:
            handle.write("\n".join(missing + faults) + "\n")
        return False

    # Record the origins, then the checksums of everything in the folder
    with open(os.path.join(folder, "SOURCES"), "w") as handle:
        handle.write(f"revision {revision}, level {level}\n")
        handle.write(f"repository commit {commit()}\n")
        handle.write(f"sign-off verdict {verdict} ({show(os.path.join(signoff, level, 'report.json'))})\n")
        handle.write(f"Liberty and LEF written with constraints/{level}_views.sdc, "
                     f"which reads constraints/{level}_func.sdc without its input drivers\n")
        handle.write("sign-off extracts SS, TT and FF with one set of RC rules, so its three SPEF files agree\n\n")
        handle.write("\n".join(origins) + "\n")
    sums["SOURCES"] = sha256(os.path.join(folder, "SOURCES"))
    with open(os.path.join(folder, "SHA256SUMS"), "w") as handle:
        for name in sorted(sums):
            handle.write(f"{sums[name]}  {name}\n")
    print(f"handoff {revision} {level}: {len(sums)} files in {show(folder)}, sign-off {verdict}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description="Assemble the hand-off views of one revision.")
    parser.add_argument("--revision", required=True, help="name of the revision, such as base or eco")
    parser.add_argument("--build", required=True, help="folder that holds the revision's level folders")
    parser.add_argument("--signoff", required=True, help="folder that holds the revision's sign-off runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    complete = []
    for level in LEVELS:
        work = os.path.join(os.path.abspath(args.build), level)
        complete.append(assemble(level, work, os.path.abspath(args.signoff), os.path.abspath(args.out),
                                 args.revision, args))

    failed = [level for level, done in zip(LEVELS, complete) if not done]
    if failed:
        print(f"handoff {args.revision}: FAIL, {' '.join(failed)} incomplete (see MISSING or FAULTS in "
              f"{show(os.path.abspath(args.out))}/LEVEL)")
        sys.exit(1)
    print(f"handoff {args.revision}: every level complete in {show(os.path.abspath(args.out))}")


if __name__ == "__main__":
    main()
