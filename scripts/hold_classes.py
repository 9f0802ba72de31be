#!/usr/bin/env python3
"""Hold buffers of psr_top by class, stage and corner."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
KITS = {"fast": "FF", "slow": "SS"}
STAGES = [("4_cts", "after the tree"), ("5_1_grt", "global route"), ("5_route", "routed ECO")]
MARGIN_PS = 5.0
COLUMNS = {"both FF": ("both", "fast"), "func FF": ("func", "fast"), "shift FF": ("shift", "fast"),
           "both SS": ("both", "slow"), "func SS": ("func", "slow"), "shift SS": ("shift", "slow")}

DATABASE = """\
import json, re, sys
import odb

def holds(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return block, [inst for inst in block.getInsts() if re.match(r"^hold(_mend_)?[0-9]+$", inst.getName())]

result = {"stages": {}}
for stage in sys.argv[2:]:
    block, found = holds(stage)
    result["stages"][stage] = [inst.getName() for inst in found]
block, found = holds(sys.argv[1])
result["final"] = {inst.getName(): inst.getMaster().getName() for inst in found}
print("HOLDS " + json.dumps(result))
"""

SESSION = """\
set ::clock_tree_built 1
foreach library {{{libraries}}} {{
    read_liberty $library
}}
read_verilog {netlist}
link_design psr_top
read_spef {spef}
cd {root}
source constraints/psr_top_{mode}.sdc
read_spef {spef}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Find the worst hold path through each buffer
set output [open {out} w]
set count 0
foreach name {{{names}}} {{
    set input [get_pins $name/A]
    set delay -
    foreach edge {{fall rise}} {{
        if {{$delay eq "-" && ![catch {{expr {{[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property $input arrival_min_$edge]}}}} value]}} {{
            set delay $value
        }}
    }}
    set path [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {{$path eq ""}} {{
        puts $output "$name\\t-\\t-\\t-\\t-\\t-\\t$delay"
    }} else {{
        puts $output [join [list $name [get_full_name [get_property $path startpoint]] \\
            [get_full_name [get_property $path endpoint]] [get_property $path slack] \\
            [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] $delay] "\\t"]
    }}
    incr count
    if {{$count % 500 == 0}} {{
        puts "{mode} {corner}: $count buffers traced"
    }}
}}
close $output
puts "SESSION DONE $count"
"""


def libraries(corner, build):
    kit = KITS[corner]
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        folder = f"{PLATFORM}/lib/NLDM"
        found += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                        if re.match(rf"asap7sc7p5t_.*_{vt}_{kit}_nldm_", name) and "FAKE" not in name)
    found.append(f"{PLATFORM}/lib/NLDM/fakeram_256x128.lib")
    for level in ("psr_lane", "psr_hash"):
        found.append(os.path.join(build, level, "views", f"{level}_{corner}.lib"))
    return found


def classify(start, end, start_clock, end_clock):
    partition = re.compile(r"^u_(lane[0-3]|hash)/")
    if "ring_clk" in (start_clock, end_clock) and start_clock != end_clock:
        return "ring crossing"
    if start.startswith("ring_") or start_clock == "ring_clk":
        return "ring domain"
    if end.endswith("/SI") or "/scan_in[" in end or "/scan_out[" in start or start.startswith("scan_in"):
        if partition.match(start) or partition.match(end) or start.startswith("scan_in"):
            return "scan hop, port or partition and top"
        return "scan hop between top registers"
    if end.endswith("/rst_n") or "reset" in start:
        return "reset"
    if start.startswith("render"):
        return "render input to pin stage"
    if start.startswith("g_stream") and partition.match(end):
        return "render pin stage to partition"
    if partition.match(start) and end.startswith("u_composer"):
        return "partition to composer"
    if partition.match(start):
        return "partition to top, other"
    if partition.match(end):
        return "top to partition, other"
    if "/" not in start:
        return "other input port"
    return "top register to top register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "psr_top"), help="the top's flow folder")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder of the partitions' views")
    parser.add_argument("--out", required=True, help="folder for the sessions and the table")
    args = parser.parse_args()

    results = os.path.join(args.work, "results", "asap7", "psr_top", "base")
    needed = [os.path.join(results, name) for name in ("6_final.odb", "6_final.v", "6_final.spef")]
    needed += [os.path.join(results, stage + ".odb") for stage, _ in STAGES]
    for corner in KITS:
        needed += libraries(corner, args.build)
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        sys.exit("hold_classes: FAIL, missing " + ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)

    # List the hold buffers and the stage that added each
    print("hold_classes: reading the databases")
    with tempfile.NamedTemporaryFile("w", suffix=".py", dir=args.out, delete=False) as script:
        script.write(DATABASE)
    run = subprocess.run(["openroad", "-python", "-exit", script.name, needed[0]]
                         + [os.path.join(results, stage + ".odb") for stage, _ in STAGES],
                         capture_output=True, text=True)
    line = [text for text in run.stdout.splitlines() if text.startswith("HOLDS ")]
    if run.returncode != 0 or not line:
        sys.exit("hold_classes: FAIL, the database session ended without a list\n" + run.stderr[-2000:])
    found = json.loads(line[0][6:])
    final = found["final"]
    stage_of = {}
    for stage, label in STAGES:
        for name in found["stages"][os.path.join(results, stage + ".odb")]:
            if name in final and name not in stage_of:
                stage_of[name] = label
    if not final:
        sys.exit("hold_classes: FAIL, no hold buffer found")
    print(f"hold_classes: {len(final)} hold buffers")

    # Trace each buffer's worst hold path in every mode and corner
    names = " ".join("{" + name + "}" for name in sorted(final))
    jobs = []
    for mode in ("func", "shift"):
        for corner in KITS:
            out = os.path.join(args.out, f"{mode}_{corner}.tsv")
            tcl = os.path.join(args.out, f"{mode}_{corner}.tcl")
            with open(tcl, "w") as handle:
                handle.write(SESSION.format(libraries=" ".join(libraries(corner, args.build)),
                                            netlist=needed[1], spef=needed[2], root=ROOT, mode=mode,
                                            corner=corner, out=out, names=names))
            jobs.append((mode, corner, tcl, out))

    def session(job):
        mode, corner, tcl, out = job
        log = os.path.join(args.out, f"{mode}_{corner}.log")
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-exit", tcl], stdout=handle, stderr=subprocess.STDOUT)
        text = open(log).read()
        if status.returncode != 0 or "SESSION DONE" not in text:
            return f"{mode} {corner}: session failed, see {log}"
        print(f"hold_classes: {mode} {corner} traced")
        return None

    with ThreadPoolExecutor(max_workers=4) as pool:
        errors = [error for error in pool.map(session, jobs) if error]
    if errors:
        sys.exit("hold_classes: FAIL, " + "; ".join(errors))

    # Read the sessions
    traced = collections.defaultdict(dict)
    for mode, corner, _, out in jobs:
        for row in open(out):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"hold_classes: FAIL, unparsed line in {out}: {row!r}")
            name, start, end, slack, start_clock, end_clock, delay = fields
            if start == "-":
                continue
            # A buffer whose delay could not be read counts as needed
            delay = float(delay) if delay != "-" else float("inf")
            traced[name][(mode, corner)] = (start, end, float(slack), start_clock, end_clock, delay)
    unmatched = sorted(set(final) - set(traced))
    if unmatched:
        sys.exit(f"hold_classes: FAIL, {len(unmatched)} buffers on no timed path, first {unmatched[0]}")

    # Sort each buffer by the mode and corner of its least hold slack
    table = collections.Counter()
    by_stage = collections.Counter()
    paths = collections.defaultdict(list)
    # The shift session's port budgets count from another reference register
    # than sign-off's shift run picks, so ports are read in func alone. The
    # two modes share the clock tree and the inputs' zero hold budget.
    for name, seen in traced.items():
        key = min(seen, key=lambda item: seen[item][2])
        start, end, slack, start_clock, end_clock, _ = seen[key]
        if "/" not in start or "/" not in end:
            seen = {item: value for item, value in seen.items() if item[0] == "func"}
            key = min(seen, key=lambda item: seen[item][2])
            start, end, slack, start_clock, end_clock, _ = seen[key]
        modes = {item[0] for item, value in seen.items() if item[1] == key[1] and value[2] <= slack + 0.5}
        mode = "both" if len(modes) > 1 else key[0]
        group = classify(start, end, start_clock, end_clock)
        table[(group, mode, key[1])] += 1
        by_stage[(group, stage_of.get(name, "routed ECO"))] += 1
        paths[(group, start, end, slack)].append(seen[(key[0], "fast")][5])

    # Count the buffers that a path could lose and keep the margin
    surplus = collections.Counter()
    for (group, _, _, slack), delays in paths.items():
        spare = slack - MARGIN_PS
        for delay in sorted(delays):
            if delay <= spare:
                surplus[group] += 1
                spare -= delay

    groups = sorted({key[0] for key in table}, key=lambda group: -sum(
        count for key, count in table.items() if key[0] == group))
    lines = [f"Hold buffers of {args.work}: {len(final)}", "",
             f"{'class':40s} {'buffers':>8s}" + "".join(f" {label:>9s}" for label in COLUMNS)
             + f" {'tree':>6s} {'GRT':>6s} {'ECO':>6s} {'surplus':>8s}"]
    for group in groups:
        total = sum(count for key, count in table.items() if key[0] == group)
        cells = [table[(group, mode, corner)] for mode, corner in COLUMNS.values()]
        stages = [by_stage[(group, label)] for _, label in STAGES]
        lines.append(f"{group:40s} {total:8d}" + "".join(f" {cell:9d}" for cell in cells)
                     + f" {stages[0]:6d} {stages[1]:6d} {stages[2]:6d} {surplus[group]:8d}")
    lines.append(f"{'total':40s} {len(final):8d}" + " " * (10 * len(COLUMNS) + 21) + f" {sum(surplus.values()):8d}")
    lines += ["", f"surplus: buffers that their path could lose and keep {MARGIN_PS:.0f} ps of hold, "
              "by each buffer's own delay at the fast corner"]
    text = "\n".join(lines)
    with open(os.path.join(args.out, "hold_classes.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
