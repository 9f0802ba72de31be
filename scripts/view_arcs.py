#!/usr/bin/env python3
"""Partition views against the partitions' own early paths."""

import argparse
import bisect
import os
import re
import statistics
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402

ROOT = flat_timing.ROOT
LEVELS = ("psr_lane", "psr_hash")

SESSION = """\
foreach library {{{libraries}}} {{
    read_liberty $library
}}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
set ::env(PSR_ROOT) {root}
read_sdc {root}/constraints/{level}_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach port [all_outputs] {{
    set paths [find_timing_paths -path_delay min -from [get_clocks clk] -to $port -group_path_count 1]
    if {{[llength $paths]}} {{
        puts "ARRIVAL [get_full_name $port] [sta::format_time [[lindex $paths 0] data_arrival_time] 3]"
    }}
}}
puts "LOAD [sta::format_capacitance [lindex [sta::port_ext_pin_cap [lindex [all_outputs] 0] max] 0] 3]"
"""


def view_arcs(path, load):
    """Earliest clock-to-output delay of each output pin at one load."""
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    +\}\n', text, re.S):
        delays = []
        for table in re.finditer(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)',
                                 pin.group(2)):
            loads = [float(value) for value in table.group(1).split(",")]
            values = [float(value) for value in table.group(2).split(",")]
            upper = max(1, min(len(loads) - 1, bisect.bisect_left(loads, load)))
            share = (load - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
            delays.append(values[upper - 1] + share * (values[upper] - values[upper - 1]))
        if delays:
            arcs[pin.group(1)] = min(delays)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    failures = 0
    for level in LEVELS:
        results = os.path.join(args.build, level, "results", "asap7", level, "base")
        for corner in flat_timing.CORNERS:
            odb = os.path.join(results, "6_final.odb")
            spef = os.path.join(results, "6_final.spef")
            view = os.path.join(args.build, level, "views", f"{level}_{corner}.lib")
            missing = [path for path in (odb, spef, view) if not os.path.isfile(path)]
            if missing:
                print(f"view_arcs: {level} {corner}: missing {' '.join(missing)}")
                failures += 1
                continue

            # Time the partition alone, from an ideal clock at its port
            print(f"view_arcs: timing {level} alone at the {corner} corner", flush=True)
            script = SESSION.format(libraries=" ".join(flat_timing.libraries(corner)), odb=odb, spef=spef,
                                    root=ROOT, level=level)
            with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
                handle.write(script)
            run = subprocess.run([args.openroad, "-no_splash", "-threads", "1", "-exit", handle.name],
                                 capture_output=True, text=True)
            os.unlink(handle.name)
            arrivals = dict((name, float(value)) for name, value in
                            re.findall(r"^ARRIVAL (\S+) (\S+)$", run.stdout, re.M))
            load = re.search(r"^LOAD (\S+)$", run.stdout, re.M)
            if run.returncode != 0 or not arrivals or not load:
                print(f"view_arcs: {level} {corner}: the session stopped")
                print(run.stdout[-2000:] + run.stderr[-2000:])
                failures += 1
                continue

            # Compare each output's early arrival with its view's arc
            arcs = view_arcs(view, float(load.group(1)))
            ratios = sorted((arrivals[name] / arcs[name], name) for name in arrivals if name in arcs)
            unmatched = len(arrivals) - len(ratios)
            if not ratios or unmatched:
                print(f"view_arcs: {level} {corner}: {unmatched} outputs have no arc in {view}")
                failures += 1
                continue
            values = [ratio for ratio, _ in ratios]
            print(f"{level} {corner}: {len(ratios)} outputs, early path over view arc "
                  f"min {values[0]:.3f} median {statistics.median(values):.3f} max {values[-1]:.3f}")
            for ratio, name in ratios[:3]:
                print(f"  {name}: {ratio:.3f} ({arrivals[name]:.1f} ps alone, {arcs[name]:.1f} ps in the view)")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
