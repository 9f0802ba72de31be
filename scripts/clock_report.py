#!/usr/bin/env python3
# Clock tree report

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = {"slow": "WC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}

# One session a corner. Every clock pin of a register, clock gate or SRAM is
# printed with its early and late arrival of the rising edge in ps.
MEASURE = r"""
foreach library $::env(CLOCK_REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
if {$::env(CLOCK_REPORT_SPEF) eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_REPORT_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max

proc arrivals {name} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise $side]
    if {$path eq "NULL"} {
      lappend times none
    } else {
      lappend times [format %.2f [sta::time_sta_ui [$path arrival]]]
    }
  }
  return $times
}

# The tree's first buffers, the loads of the clock port
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  puts "clock_pin root [$iterm getName] [join [arrivals [$iterm getName]]]"
  puts "clock_root [[[$iterm getInst] getMaster] getName]"
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    SDFH* - DFF* {set kind register; set pin_name CLK}
    ICG* {set kind gate; set pin_name CLK}
    fakeram* {set kind sram; set pin_name clk}
    default {continue}
  }
  set name "[$inst getName]/$pin_name"
  puts "clock_pin $kind $name [join [arrivals $name]]"
}
"""


def flow_settings(level, names):
    command = ["make", "-s", "--no-print-directory", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"PSR_ROOT={ROOT}"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        settings[name.strip()] = value.strip()
    return settings


def measure(level, corner, database, spef, sdc, libraries, threads):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE)
    environment = dict(os.environ, PSR_ROOT=ROOT, PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"),
                       CLOCK_REPORT_LIBS=libraries, CLOCK_REPORT_DB=database, CLOCK_REPORT_SPEF=spef,
                       CLOCK_REPORT_SDC=sdc)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 script.name], capture_output=True, text=True, env=environment)
    finally:
        os.remove(script.name)
    pins = []
    roots = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "clock_pin":
            pins.append(fields[1:])
        elif len(fields) == 2 and fields[0] == "clock_root":
            roots.append(fields[1])
    if result.returncode or not pins:
        tail = "\n".join(result.stdout.splitlines()[-5:] + result.stderr.splitlines()[-5:])
        raise RuntimeError(f"OpenROAD failed or found no clock pins\n{tail}")
    return pins, roots


def summarize(level, corner, pins, root_masters, max_skew):
    problems = []
    unbuffered = [master for master in root_masters if not master.startswith(("BUF", "INV"))]
    if unbuffered:
        problems.append(f"the database has no clock tree: clk drives {len(unbuffered)} cells directly, "
                        f"such as {unbuffered[0]}")
        return problems
    groups = {}
    for kind, name, early, late in pins:
        if early == "none" or late == "none":
            problems.append(f"{name} gets no clock")
            continue
        groups.setdefault(kind, []).append((name, float(early), float(late)))
    registers = groups.get("register", [])
    if not registers:
        problems.append("no register is clocked")
        return problems

    roots = [(early + late) / 2 for _, early, late in groups.get("root", [])]
    if not roots:
        problems.append("the clock port drives no buffer")
        return problems
    start = min(roots)
    middle = {name: (early + late) / 2 - start for name, early, late in registers}
    mean = sum(middle.values()) / len(middle)
    first = min(middle, key=middle.get)
    last = max(middle, key=middle.get)
    skew = middle[last] - middle[first]
    earliest = min(early for _, early, _ in registers) - start
    latest = max(late for _, _, late in registers) - start
    print(f"{level} {corner}: {len(registers)} registers, insertion delay from the first buffer {mean:.1f} ps "
          f"(from {middle[first]:.1f} to {middle[last]:.1f}), skew {skew:.1f} ps, "
          f"early to late {earliest:.1f} to {latest:.1f} ps, first buffer at {start:.1f} ps")
    print(f"    earliest register {first}")
    print(f"    latest register   {last}")
    gates = [(early + late) / 2 - start for _, early, late in groups.get("gate", [])]
    if gates:
        print(f"    {len(gates)} clock gates from {min(gates):.1f} to {max(gates):.1f} ps")
    for name, early, late in sorted(groups.get("sram", [])):
        offset = (early + late) / 2 - start - mean
        print(f"    SRAM {name}: {(early + late) / 2 - start:.1f} ps ({offset:+.1f} from the mean)")

    if max_skew is not None and skew > max_skew:
        problems.append(f"skew {skew:.1f} ps is over {max_skew} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Measure clock skew and insertion delay of each level.")
    parser.add_argument("levels", nargs="+", help="psr_lane, psr_hash")
    parser.add_argument("--db", help="database, default the level's 6_final.odb")
    parser.add_argument("--spef", help="parasitics, default beside the database")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate the parasitics from placement, for a database before routing")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=list(CORNERS))
    parser.add_argument("--max-skew", type=float, help="fail above this register skew in ps")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    failures = 0
    for level in args.levels:
        results = os.path.join(ROOT, "build", level, "results", "asap7", level, "base")
        database = os.path.abspath(args.db or os.path.join(results, "6_final.odb"))
        spef = os.path.abspath(args.spef or os.path.splitext(database)[0] + ".spef")
        sdc = os.path.join(ROOT, "constraints", f"{level}_func.sdc")
        needed = (database, sdc) if args.estimate else (database, sdc, spef)
        missing = [path for path in needed if not os.path.isfile(path)]
        if args.estimate:
            spef = "estimate"
        if missing:
            print(f"{level}: FAIL, missing {' '.join(missing)}")
            failures += 1
            continue
        print(f"{level}: measuring {database}", flush=True)
        settings = flow_settings(level, [*CORNERS.values(), "ADDITIONAL_LIBS"])
        for corner in args.corners:
            libraries = f"{settings[CORNERS[corner]]} {settings['ADDITIONAL_LIBS']}"
            try:
                pins, root_masters = measure(level, corner, database, spef, sdc, libraries, args.threads)
            except RuntimeError as error:
                print(f"{level} {corner}: FAIL, {error}")
                failures += 1
                continue
            problems = summarize(level, corner, pins, root_masters, args.max_skew)
            for problem in problems:
                print(f"{level} {corner}: FAIL, {problem}")
            failures += bool(problems)
    if failures:
        print(f"Clock report: {failures} failures")
        sys.exit(1)
    print("Clock report: every level measured")


if __name__ == "__main__":
    main()
