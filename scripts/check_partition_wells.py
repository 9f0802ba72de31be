#!/usr/bin/env python3
"""Partition wells at the top, where sign-off counts no tap inside a partition."""

# Run it with the Python that has the klayout module ($PYTHON_EXE).

import argparse
import hashlib
import json
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("check_partition_wells: FAIL, this Python has no klayout module (use $PYTHON_EXE)")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("psr_lane", "psr_hash")
NWELL = (1, 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def wells(region):
    merged = region.dup()
    merged.merge()
    return merged.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--top-gds", help="default: the top's 6_final.gds")
    parser.add_argument("--gds", action="append", default=[], metavar="LEVEL=GDS",
                        help="a partition's GDS (default: its 6_final.gds)")
    args = parser.parse_args()

    def results(level):
        return os.path.join(args.build, level, "results", "asap7", level, "base")

    gds = {level: os.path.join(results(level), "6_final.gds") for level in PARTITIONS}
    for entry in args.gds:
        level, path = entry.split("=", 1)
        gds[level] = path
    top_gds = args.top_gds or os.path.join(results("psr_top"), "6_final.gds")
    failures = 0

    def check(condition, message):
        nonlocal failures
        print(f"  {'ok  ' if condition else 'FAIL'}  {message}")
        failures += not condition
        return condition

    # Each partition's own run passed wells on this very GDS
    own_wells = {}
    for level in PARTITIONS:
        print(f"{level}: {gds[level]}")
        report_path = os.path.join(args.build, "signoff", level, "report.json")
        if not check(os.path.isfile(gds[level]) and os.path.isfile(report_path),
                     f"GDS and sign-off report present ({report_path})"):
            continue
        report = json.load(open(report_path))
        items = {item["name"]: item["status"] for item in report["checks"]["lvs"]["items"]}
        check(report["verdict"] == "PASS", f"sign-off verdict {report['verdict']}")
        check(items.get("wells") == "pass", f"its own wells item: {items.get('wells', 'missing')}")
        signed = [digest for path, digest in report["inputs"].items() if path.endswith("6_final.gds")]
        check(signed == [sha256(gds[level])], "the GDS is the one that run signed off")
        layout = kdb.Layout()
        layout.read(gds[level])
        own_wells[level] = wells(kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(*NWELL))))
        print(f"  {own_wells[level]} n-wells in its GDS")

    # Every partition copy in the top's GDS keeps exactly its own wells
    print(f"psr_top: {top_gds}")
    if not check(os.path.isfile(top_gds), "top GDS present") or len(own_wells) != len(PARTITIONS):
        print(f"check_partition_wells: FAIL, {failures} failures")
        return 1
    layout = kdb.Layout()
    layout.read(top_gds)
    top = layout.top_cell()
    nwell = kdb.Region(top.begin_shapes_rec(layout.layer(*NWELL)))
    total = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in PARTITIONS:
            continue
        box = instance.bbox()
        inside = wells(nwell & kdb.Region(box))
        total += inside
        check(inside == own_wells[name],
              f"{name} at {box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f} um: "
              f"{inside} n-wells, {own_wells[name]} in its own GDS")
    check(total == 4 * own_wells["psr_lane"] + own_wells["psr_hash"], f"{total} n-wells inside the partitions")

    # Sign-off's top failures can all be partition wells
    report_path = os.path.join(args.build, "signoff", "psr_top", "report.json")
    if check(os.path.isfile(report_path), f"top sign-off report present ({report_path})"):
        items = {item["name"]: item for item in json.load(open(report_path))["checks"]["lvs"]["items"]}
        match = re.match(r"(\d+) n-wells reach no tap", items.get("wells", {}).get("text", ""))
        if check(match is not None, "top wells item read"):
            check(int(match.group(1)) <= total,
                  f"{match.group(1)} n-wells without a tap at the top, at most the {total} inside partitions")

    print(f"check_partition_wells: {'PASS' if not failures else 'FAIL'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
