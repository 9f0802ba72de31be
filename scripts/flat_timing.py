#!/usr/bin/env python3
"""Flat timing of psr_top from each level's final netlist and parasitics."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
import time

from spef_stitch import StitchError, stitch

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
MODES = {
    "func": "constraints/psr_top_func.sdc",
    "shift": "constraints/psr_top_shift.sdc",
}
CORNERS = {"slow": "SS", "fast": "FF"}
PARTITIONS = {"psr_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "psr_hash": ["u_hash"]}

SESSION = """\
set ::clock_tree_built 1
foreach library {{{libraries}}} {{
    read_liberty $library
}}
foreach netlist {{{netlists}}} {{
    read_verilog $netlist
}}
link_design psr_top

# Annotate the chip
read_spef {spef}

# Read the mode's constraints
# The SDC sets loads after its clocks, so the parasitics are read again
# once it is in.
cd {root}
source {sdc}
read_spef {spef}
set_propagated_clock [all_clocks]

# Derate the SRAMs, which have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Leave the ports to the top's own sign-off
# Their budgets count from the mean clock arrival over the registers, which
# here takes in every partition register, so a flat session would judge
# them against another edge than the one the ports are specified from.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

puts [format "RESULT setup %.3f %.3f hold %.3f %.3f" \\
    [sta::worst_slack -max] [sta::total_negative_slack -max] \\
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -fields {{slew cap fanout}} -digits 1 > {report}
report_checks -path_delay min -group_path_count 10 -digits 1 >> {report}
report_check_types -max_slew -max_capacitance -violators >> {report}
"""


def level_files(build, level):
    results = os.path.join(build, level, "results", "asap7", level, "base")
    return os.path.join(results, "6_final.v"), os.path.join(results, "6_final.spef")


def libraries(corner):
    kit = CORNERS[corner]
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        found += [path for path in glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{vt}_{kit}_nldm_*")
                  if "FAKE" not in path]
    return sorted(found) + [f"{PLATFORM}/lib/NLDM/fakeram_256x128.lib"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder with each level's results")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flat_timing"), help="report folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    # Check every input before the first session
    top_netlist, top_spef = level_files(args.build, "psr_top")
    inputs = [top_netlist, top_spef]
    partition_netlists = []
    partitions = []
    for level, instances in PARTITIONS.items():
        netlist, spef = level_files(args.build, level)
        inputs += [netlist, spef]
        partition_netlists.append(netlist)
        partitions.append((level, netlist, spef, instances))
    inputs += [os.path.join(ROOT, sdc) for sdc in MODES.values()]
    for corner in args.corners:
        inputs += libraries(corner)
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        print(f"flat_timing: missing input {path}")
    if missing:
        print(f"flat_timing: FAIL, {len(missing)} inputs missing")
        return 1

    # Join the levels' parasitics into one file
    # A net that crosses a partition pin has its wire split between the top's
    # SPEF and the partition's, and OpenSTA keeps only one network per net, so
    # the separate reads would drop one of the two segments.
    os.makedirs(args.out, exist_ok=True)
    spef = os.path.join(args.out, "psr_top_flat.spef")
    print("flat_timing: stitching the parasitics", flush=True)
    started = time.time()
    try:
        stitch((top_netlist, top_spef), partitions, spef, log=lambda line: print(f"  {line}", flush=True))
    except StitchError as error:
        print(f"flat_timing: FAIL, {error}")
        return 1
    print(f"flat_timing: stitched in {time.time() - started:.0f} s", flush=True)

    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            report = os.path.join(args.out, f"{mode}_{corner}.rpt")
            script = SESSION.format(
                libraries=" ".join(libraries(corner)),
                netlists=" ".join(partition_netlists + [top_netlist]),
                spef=spef,
                root=ROOT,
                sdc=os.path.join(ROOT, MODES[mode]),
                report=report,
            )
            print(f"flat_timing: timing {mode} at the {corner} corner", flush=True)
            with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
                handle.write(script)
            log_path = os.path.join(args.out, f"{mode}_{corner}.log")
            with open(log_path, "w") as log:
                run = subprocess.run([args.sta, "-no_splash", "-threads", "4", "-exit", handle.name],
                                     stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, SIGNOFF_MODE=mode))
            os.unlink(handle.name)
            text = open(log_path).read()
            match = re.search(r"RESULT setup (\S+) (\S+) hold (\S+) (\S+)", text)
            errors = re.findall(r"^Error.*$", text, re.M)
            if run.returncode != 0 or not match or errors:
                print(f"flat_timing: {mode} {corner} FAIL, the session stopped (see {log_path})")
                for line in errors[:5]:
                    print(f"  {line}")
                failures += 1
                continue
            setup, setup_total, hold, hold_total = (float(value) for value in match.groups())
            verdict = "pass" if setup >= 0.0 and hold >= 0.0 else "FAIL"
            print(f"flat_timing: {mode} {corner} setup WNS {setup:.1f} ps TNS {setup_total:.1f} ps, "
                  f"hold WNS {hold:.1f} ps TNS {hold_total:.1f} ps, {verdict}")
            failures += verdict == "FAIL"

    checked = len(args.modes) * len(args.corners)
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
