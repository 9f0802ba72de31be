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
LEVELS = ("psr_lane", "psr_hash", "psr_top")
PARTITIONS = ("psr_lane", "psr_hash")

# Limits
# Register skew is held at every corner and for every clock. A partition pin
# may be 25 ps from its due arrival, because a path across the boundary then
# sees at most half of each level's spread (29 ps in the hash partition,
# 25 ps at the top) plus 25 ps, which stays within the 80 ps skew limit.
MAX_SKEW = 80.0
PIN_TOLERANCE = 25.0

# One session a corner. Every clock pin of a register, clock gate, SRAM or
# partition is printed with its clock and its early and late arrival of the
# rising edge in ps.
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
  set clock none
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise $side]
    if {$path eq "NULL"} {
      lappend times none
    } else {
      lappend times [format %.2f [sta::time_sta_ui [$path arrival]]]
      regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock
    }
  }
  return [concat $clock $times]
}

# The tree's first buffers, the loads of each clock port
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [arrivals [$iterm getName]] found early late
      puts "clock_pin root [get_name $clock] [$iterm getName] $early $late"
      puts "clock_root [get_name $clock] [[[$iterm getInst] getMaster] getName]"
    }
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    SDFH* - DFF* {set kind register; set pin_name CLK}
    ICG* {set kind gate; set pin_name CLK}
    fakeram* {set kind sram; set pin_name clk}
    default {
      if {![$master isBlock]} {
        continue
      }
      set kind partition
      set pin_name clk
      puts "clock_partition [$inst getName] [$master getName]"
    }
  }
  set name "[$inst getName]/$pin_name"
  lassign [arrivals $name] clock early late
  puts "clock_pin $kind $clock $name $early $late"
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


def level_settings(level):
    if level == "psr_top":
        return flow_settings(level, [*CORNERS.values(), "LANE_VIEWS", "HASH_VIEWS"])
    return flow_settings(level, [*CORNERS.values(), "ADDITIONAL_LIBS", "PSR_CLOCK_LATENCY",
                                 "PSR_CLOCK_LATENCY_TOLERANCE"])


def corner_libraries(level, corner, settings):
    # The top reads each partition through its view of the same corner
    if level == "psr_top":
        views = [os.path.join(settings["LANE_VIEWS"], f"psr_lane_{corner}.lib"),
                 os.path.join(settings["HASH_VIEWS"], f"psr_hash_{corner}.lib")]
        missing = [path for path in views if not os.path.isfile(path)]
        if missing:
            raise RuntimeError(f"missing partition view {' '.join(missing)}")
        return " ".join([settings[CORNERS[corner]]] + views)
    return f"{settings[CORNERS[corner]]} {settings['ADDITIONAL_LIBS']}"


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
    masters = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "clock_pin":
            pins.append(tuple(fields[1:]))
        elif len(fields) == 3 and fields[0] == "clock_root":
            roots.append((fields[1], fields[2]))
        elif len(fields) == 3 and fields[0] == "clock_partition":
            masters[fields[1]] = fields[2]
    if result.returncode or not pins:
        tail = "\n".join(result.stdout.splitlines()[-5:] + result.stderr.splitlines()[-5:])
        raise RuntimeError(f"OpenROAD failed or found no clock pins\n{tail}")
    return pins, roots, masters


# Print one corner and return its problems and figures. For each clock the
# figures hold the registers' mean arrival from the source, the insertion
# delay from the first buffer and the skew, and each partition pin's arrival.
def summarize(level, corner, pins, root_masters, max_skew, quiet=False):
    problems = []
    figures = {"clocks": {}, "partitions": {}}
    unbuffered = [master for _, master in root_masters if not master.startswith(("BUF", "INV"))]
    if unbuffered:
        problems.append(f"the database has no clock tree: a clock port drives {len(unbuffered)} cells "
                        f"directly, such as {unbuffered[0]}")
        return problems, figures
    groups = {}
    for kind, clock, name, early, late in pins:
        if early == "none" or late == "none":
            problems.append(f"{name} gets no clock")
            continue
        groups.setdefault((kind, clock), []).append((name, float(early), float(late)))
    clocks = sorted({clock for kind, clock in groups if kind == "register"})
    if not clocks:
        problems.append("no register is clocked")
        return problems, figures

    for clock in clocks:
        registers = groups[("register", clock)]
        roots = [(early + late) / 2 for _, early, late in groups.get(("root", clock), [])]
        if not roots:
            problems.append(f"the {clock} port drives no buffer")
            continue
        start = min(roots)
        middle = {name: (early + late) / 2 - start for name, early, late in registers}
        mean = sum(middle.values()) / len(middle)
        first = min(middle, key=middle.get)
        last = max(middle, key=middle.get)
        skew = middle[last] - middle[first]
        earliest = min(early for _, early, _ in registers) - start
        latest = max(late for _, _, late in registers) - start
        figures["clocks"][clock] = {"arrival": mean + start, "insertion": mean, "skew": skew}
        label = f"{level} {corner}" if len(clocks) == 1 else f"{level} {corner} {clock}"
        if not quiet:
            print(f"{label}: {len(registers)} registers, insertion delay from the first buffer {mean:.1f} ps "
                  f"(from {middle[first]:.1f} to {middle[last]:.1f}), skew {skew:.1f} ps, "
                  f"early to late {earliest:.1f} to {latest:.1f} ps, first buffer at {start:.1f} ps")
            print(f"    earliest register {first}")
            print(f"    latest register   {last}")
            gates = [(early + late) / 2 - start for _, early, late in groups.get(("gate", clock), [])]
            if gates:
                print(f"    {len(gates)} clock gates from {min(gates):.1f} to {max(gates):.1f} ps")
            for name, early, late in sorted(groups.get(("sram", clock), [])):
                offset = (early + late) / 2 - start - mean
                print(f"    SRAM {name}: {(early + late) / 2 - start:.1f} ps ({offset:+.1f} from the mean)")
        if max_skew is not None and skew > max_skew:
            problems.append(f"{clock} register skew {skew:.1f} ps is over {max_skew} ps")

        for name, early, late in groups.get(("partition", clock), []):
            figures["partitions"][name.split("/")[0]] = (early + late) / 2
    return problems, figures


# Compare each partition pin with the top registers' mean arrival less the
# partition's own insertion delay
def check_partition_pins(figures, delays, tolerance):
    problems = []
    top = figures["clocks"]["clk"]
    figures["offsets"] = {}
    if not figures["partitions"]:
        problems.append("no partition clock pin is clocked")
    for inst, arrival in sorted(figures["partitions"].items()):
        master, delay = delays[inst]
        due = top["arrival"] - delay
        offset = arrival - due
        figures["offsets"][inst] = offset
        print(f"    {inst}/clk at {arrival:.1f} ps, due at {due:.1f} ps (top registers {top['arrival']:.1f} ps "
              f"less {delay:.1f} ps of {master}), {offset:+.1f} ps")
        if abs(offset) > tolerance:
            problems.append(f"{inst}/clk is {offset:+.1f} ps from its due arrival, more than {tolerance} ps")
    return problems


# Levels measured corner by corner, with the partitions' delays kept for the top
class Report:

    def __init__(self, threads, max_skew=MAX_SKEW, pin_tolerance=PIN_TOLERANCE, partition_dbs=None):
        self.threads = threads
        self.max_skew = max_skew
        self.pin_tolerance = pin_tolerance
        self.partition_dbs = partition_dbs or {}
        self.settings = {}
        self.delays = {}

    def settings_of(self, level):
        if level not in self.settings:
            self.settings[level] = level_settings(level)
        return self.settings[level]

    def corner(self, level, corner, database, spef, quiet=False):
        sdc = os.path.join(ROOT, "constraints", f"{level}_func.sdc")
        libraries = corner_libraries(level, corner, self.settings_of(level))
        pins, roots, masters = measure(level, corner, database, spef, sdc, libraries, self.threads)
        problems, figures = summarize(level, corner, pins, roots, self.max_skew, quiet)
        figures["masters"] = masters
        return problems, figures

    # Insertion delay of a partition's own tree, from its final database
    def partition_delay(self, master, corner):
        if (master, corner) not in self.delays:
            database = self.partition_dbs.get(master) or default_database(master)
            spef = os.path.splitext(database)[0] + ".spef"
            missing = [path for path in (database, spef) if not os.path.isfile(path)]
            if missing:
                raise RuntimeError(f"missing {' '.join(missing)} of {master}")
            print(f"    measuring {master} at the {corner} corner from {database}", flush=True)
            problems, figures = self.corner(master, corner, database, spef, quiet=True)
            if "clk" not in figures["clocks"]:
                raise RuntimeError(f"{master} gives no insertion delay: {'; '.join(problems)}")
            self.delays[(master, corner)] = figures["clocks"]["clk"]["insertion"]
        return self.delays[(master, corner)]

    # Measure one level at each corner and return its problems and figures
    # by corner
    def level(self, level, corners, database=None, spef=None, estimate=False):
        database = os.path.abspath(database or default_database(level))
        spef = os.path.abspath(spef or os.path.splitext(database)[0] + ".spef")
        needed = (database,) if estimate else (database, spef)
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            return {"all": [f"missing {' '.join(missing)}"]}, {}
        if estimate:
            spef = "estimate"
        print(f"{level}: measuring {database}", flush=True)
        problems = {}
        results = {}
        for corner in corners:
            try:
                found, figures = self.corner(level, corner, database, spef)
                results[corner] = figures
                if level == "psr_top" and "clk" in figures["clocks"]:
                    masters = figures["masters"]
                    delays = {inst: (masters[inst], self.partition_delay(masters[inst], corner))
                              for inst in figures["partitions"]}
                    found += check_partition_pins(figures, delays, self.pin_tolerance)
                elif level != "psr_top" and corner == "slow" and "clk" in figures["clocks"]:
                    found += self.check_insertion(level, figures["clocks"]["clk"]["insertion"])
            except (RuntimeError, subprocess.CalledProcessError) as error:
                found = [str(error)]
            problems[corner] = found
        return problems, results

    def check_insertion(self, level, insertion):
        settings = self.settings_of(level)
        target = float(settings["PSR_CLOCK_LATENCY"])
        tolerance = float(settings["PSR_CLOCK_LATENCY_TOLERANCE"])
        print(f"    insertion delay {insertion:.1f} ps against {target:.0f} +- {tolerance:.0f} ps")
        if abs(insertion - target) > tolerance:
            return [f"insertion delay {insertion:.1f} ps is more than {tolerance:.0f} ps from {target:.0f} ps"]
        return []


def default_database(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base", "6_final.odb")


def main():
    parser = argparse.ArgumentParser(description="Measure clock skew and insertion delay of each level.")
    parser.add_argument("levels", nargs="+", choices=LEVELS)
    parser.add_argument("--db", help="database, default the level's 6_final.odb")
    parser.add_argument("--spef", help="parasitics, default beside the database")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate the parasitics from placement, for a database before routing")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=list(CORNERS))
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW, help="fail above this register skew in ps")
    parser.add_argument("--pin-tolerance", type=float, default=PIN_TOLERANCE,
                        help="largest offset of a partition clock pin at the top from its due arrival in ps")
    parser.add_argument("--partition-db", action="append", default=[], metavar="LEVEL=ODB",
                        help="final database of a partition for the top's comparison, default its 6_final.odb")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    partition_dbs = {}
    for entry in args.partition_db:
        level, _, path = entry.partition("=")
        if level not in PARTITIONS or not path:
            parser.error(f"--partition-db takes psr_lane=ODB or psr_hash=ODB, not {entry}")
        partition_dbs[level] = os.path.abspath(path)

    print(f"Register skew at most {args.max_skew} ps at every corner")
    print("Partition insertion delay within PSR_CLOCK_LATENCY_TOLERANCE of PSR_CLOCK_LATENCY at the slow corner")
    print(f"Partition pins at the top within {args.pin_tolerance} ps of the top registers' mean arrival "
          f"less the partition's own insertion delay")
    report = Report(args.threads, args.max_skew, args.pin_tolerance, partition_dbs)
    failures = 0
    for level in args.levels:
        problems, _ = report.level(level, args.corners, args.db, args.spef, args.estimate)
        for corner, found in problems.items():
            for problem in found:
                print(f"{level} {corner}: FAIL, {problem}")
            failures += bool(found)
    if failures:
        print(f"Clock report: {failures} failures")
        sys.exit(1)
    print("Clock report: every level measured and within its limits")


if __name__ == "__main__":
    main()
