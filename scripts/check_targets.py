#!/usr/bin/env python3
# Target checks on the final databases

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import check_pins  # noqa: E402
import clock_report  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = {
    "psr_lane": ["utilization", "slvt", "pins", "clock"],
    "psr_hash": ["utilization", "slvt", "pins", "clock"],
    "psr_top": ["channels", "slvt", "pins", "clock"],
}
PIN_FILES = {
    "psr_lane": "flow/psr_lane/pins.txt",
    "psr_hash": "flow/psr_hash/pins.txt",
    "psr_top": "flow/psr_top/pins/psr_top.pins",
}
CHANNEL_LIMIT = 12.0
ROW = ["u_lane0", "u_lane1", "u_hash", "u_lane2", "u_lane3"]


def check_utilization(level, block, unit, args):
    target = check_floorplan.UTILIZATION[level]
    tolerance = check_floorplan.UTILIZATION_TOLERANCE

    # Judge the placed database, where the specification defines the figure
    # The clock tree and hold repair add cells later, which the final figure
    # shows beside it.
    placed = args.placed or os.path.join(os.path.dirname(args.db), "3_place.odb")
    if not os.path.isfile(placed):
        return False, f"no placed database at {placed}"
    database = odb.dbDatabase.create()
    odb.read_db(database, placed)
    placed_block = database.getChip().getBlock()
    placed_srams = [inst for inst in placed_block.getInsts() if inst.getMaster().isBlock()]
    value, cell_area, free_area = check_floorplan.utilization(placed_block, unit, placed_srams)
    print(f"  after placement: {cell_area:.0f} um2 of standard cells and taps (fill and decap left out) over "
          f"{free_area:.0f} um2 of core less {len(placed_srams)} SRAMs ({placed})")

    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    final, final_cells, _ = check_floorplan.utilization(block, unit, srams)
    print(f"  final: {final:.1f}% ({final_cells:.0f} um2 with the clock tree and repair buffers), not judged")

    passed = abs(value - target) <= tolerance
    return passed, f"{value:.1f}% after placement, rule: within {tolerance} points of {target}%"


def check_slvt(level, block, unit, args):
    count, area = check_floorplan.threshold_voltages(block, unit)
    cells = sum(count.values())
    if not cells:
        return False, "no standard cells found"
    for flavour in sorted(count):
        print(f"  {flavour:<3} {count[flavour]:>7} cells {area[flavour]:>9.1f} um2")
    by_count = 100.0 * count.get("SL", 0) / cells
    by_area = 100.0 * area.get("SL", 0.0) / sum(area.values())
    limit = check_floorplan.SLVT_LIMIT
    return by_count <= limit, (f"{by_count:.1f}% of {cells} cells by count (held, at most {limit}%), "
                               f"{by_area:.1f}% by area")


def check_placed_pins(level, block, unit, args):
    path = os.path.abspath(args.pins or os.path.join(ROOT, PIN_FILES[level]))
    if not os.path.isfile(path):
        return False, f"missing pin file {path}"
    print(f"  against {path}")
    try:
        if level == "psr_top":
            rows = check_pins.read_pin_file(path)
            failures = check_pins.compare(rows, block)
            for failure in failures:
                print(f"  FAIL  {failure}")
            return not failures, f"{len(rows)} pins, {len(failures)} faults"
        groups = check_floorplan.read_pin_file(path)
    except SystemExit as error:
        return False, f"unreadable pin file: {error}"
    check = check_floorplan.Check()
    check_floorplan.check_pins(check, block, unit, groups)
    pins = sum(len(group["pins"]) for group in groups)
    return not check.failures, f"{pins} pins in {len(groups)} groups, {check.failures} faults"


def check_channels(level, block, unit, args):
    die = check_floorplan.box_um(block.getDieArea(), unit)
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getBBox().xMin())
    boxes = [(inst.getName(), check_floorplan.box_um(inst.getBBox(), unit)) for inst in partitions]
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    for name, box in boxes:
        print(f"  {name:<8} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}")
    if sorted(name for name, _ in boxes) != sorted(ROW):
        return False, f"found partitions {' '.join(name for name, _ in boxes) or 'none'}, expected {' '.join(ROW)}"
    # Partitions west to east must overlap in height, or they are no row
    if max(box[1] for _, box in boxes) >= min(box[3] for _, box in boxes):
        return False, "the partitions do not stand in one row"

    # Measure every channel to the die edge
    channels = [(f"west edge to {boxes[0][0]}", boxes[0][1][0] - die[0])]
    for (west, west_box), (east, east_box) in zip(boxes, boxes[1:]):
        channels.append((f"{west} to {east}", east_box[0] - west_box[2]))
    channels.append((f"{boxes[-1][0]} to east edge", die[2] - boxes[-1][1][2]))
    for name, box in boxes:
        channels.append((f"{name} to north edge", die[3] - box[3]))
        channels.append((f"{name} to south edge", box[1] - die[1]))
    faults = 0
    for name, width in channels:
        passed = 0.0 < width <= CHANNEL_LIMIT + 1e-6
        faults += not passed
        print(f"  {'ok  ' if passed else 'FAIL'}  {name:<28} {width:7.3f} um")
    widest = max(channels, key=lambda channel: channel[1])
    return not faults, (f"widest {widest[1]:.3f} um ({widest[0]}), {faults} of {len(channels)} channels over, "
                        f"limit {CHANNEL_LIMIT} um to the die edge")


def check_clock(level, block, unit, args):
    partition_dbs = {}
    for entry in args.partition_db:
        partition, _, path = entry.partition("=")
        partition_dbs[partition] = os.path.abspath(path)
    report = clock_report.Report(args.threads, partition_dbs=partition_dbs)
    problems, results = report.level(level, args.corners, args.db, args.spef, args.estimate)
    failures = [f"{corner}: {problem}" for corner, found in problems.items() for problem in found]
    for failure in failures:
        print(f"  FAIL  {failure}")
    skews = [(figures["skew"], clock, corner) for corner, result in results.items()
             for clock, figures in result["clocks"].items()]
    offsets = [abs(offset) for result in results.values() for offset in result.get("offsets", {}).values()]
    text = []
    slow = results.get("slow", {}).get("clocks", {}).get("clk")
    if slow and level != "psr_top":
        settings = report.settings_of(level)
        text.append(f"insertion {slow['insertion']:.1f} ps at slow, target {settings['PSR_CLOCK_LATENCY']} "
                    f"+- {settings['PSR_CLOCK_LATENCY_TOLERANCE']} ps")
    if skews:
        skew, clock, corner = max(skews)
        text.append(f"skew up to {skew:.1f} ps ({clock}, {corner}), limit {report.max_skew} ps")
    if offsets:
        text.append(f"partition pins within {max(offsets):.1f} ps of due, limit {report.pin_tolerance} ps")
    if failures:
        text.append(f"{len(failures)} faults")
    return not failures, ", ".join(text) or "nothing measured"


RUNNERS = {
    "utilization": check_utilization,
    "slvt": check_slvt,
    "pins": check_placed_pins,
    "channels": check_channels,
    "clock": check_clock,
}


def main():
    parser = argparse.ArgumentParser(description="Hold a level's final database to the targets that sign-off "
                                                 "does not measure.")
    parser.add_argument("level", choices=sorted(CHECKS))
    parser.add_argument("--only", nargs="+", choices=sorted(RUNNERS), help="run these checks only")
    parser.add_argument("--db", help="database (default: the flow's 6_final.odb of LEVEL)")
    parser.add_argument("--placed", help="placed database for utilization (default: 3_place.odb beside --db)")
    parser.add_argument("--pins", help="pin file (default: the level's own)")
    parser.add_argument("--spef", help="parasitics for the clock check (default: beside the database)")
    parser.add_argument("--estimate", action="store_true", help="estimate the clock wires from placement")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                        choices=list(clock_report.CORNERS))
    parser.add_argument("--partition-db", action="append", default=[], metavar="LEVEL=ODB",
                        help="a partition's final database for the top's clock check")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    checks = args.only or CHECKS[args.level]
    unknown = [name for name in checks if name not in CHECKS[args.level]]
    if unknown:
        parser.error(f"{args.level} has no target for {' '.join(unknown)}")
    args.db = os.path.abspath(args.db or clock_report.default_database(args.level))
    for entry in args.partition_db:
        if entry.partition("=")[0] not in clock_report.PARTITIONS or not entry.partition("=")[2]:
            parser.error(f"--partition-db takes psr_lane=ODB or psr_hash=ODB, not {entry}")

    results = []
    block = None
    if os.path.isfile(args.db):
        print(f"Reading {args.db}", flush=True)
        database = odb.dbDatabase.create()
        odb.read_db(database, args.db)
        chip = database.getChip()
        block = chip.getBlock() if chip else None
    if block is None:
        results = [(name, False, f"no database at {args.db}") for name in checks]
    else:
        unit = block.getDbUnitsPerMicron()
        for name in checks:
            print(f"{args.level} {name}", flush=True)
            try:
                passed, text = RUNNERS[name](args.level, block, unit, args)
            except Exception as error:
                passed, text = False, f"check stopped: {error!r}"
            results.append((name, passed, text))

    print(f"Targets of {args.level} on {args.db}")
    for name, passed, text in results:
        print(f"TARGET {args.level} {name:<12} {'PASS' if passed else 'FAIL'}  {text}")
    failed = [name for name, passed, _ in results if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.stdout.flush()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
