#!/usr/bin/env python3
# ECO design-in sites

import argparse
import glob
import gzip
import os
import re
import sys
import textwrap

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ["psr_lane", "psr_hash", "psr_top"]
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
SPARE_PORTS = 4
LANE_BANKS = 4
# Group names in the order post_global_place.tcl adds them
TOP_GROUPS = ["south", "west", "north"]


def default_database(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base", "6_final.odb")


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def flow_spare_cells(path):
    with open(path) as handle:
        match = re.search(r"set spare_cells \{([^}]*)\}", handle.read())
    return match.group(1).split()


def partition_spare_groups():
    with open(os.path.join(ROOT, "flow", "common", "partition.mk")) as handle:
        match = re.search(r"PSR_SPARE_GROUPS\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# Cell functions

def read_functions():
    functions = {}
    pattern = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_*_RVT_TT_nldm_*.lib*")
    paths = [path for path in glob.glob(pattern) if re.search(r"_(SIMPLE|AO|OA|INVBUF)_", path)]
    if not paths:
        raise SystemExit(f"no ASAP7 Liberty files match {pattern}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\w+?)_ASAP7_75t_\w+\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def cell_stem(master_name):
    return re.sub(r"_ASAP7_75t_\w+$", "", master_name)


# Evaluate a Liberty function over truth tables, with + below ^ below *
# below !
def evaluate(expression, values, mask):
    tokens = re.findall(r"\w+|[!*+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ~unary() & mask
        if token == "(":
            value = either()
            take()
            return value
        return values[token]

    def product():
        value = unary()
        while peek() == "*":
            take()
            value &= unary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() == "+":
            take()
            value |= exclusive()
        return value

    return either()


# Report lines and table rows

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0
        self.rows = {}
        self.missing = {}

    def item(self, level, row, problem):
        row["check"] = problem or "ok"
        self.rows.setdefault(level, []).append(row)
        if problem:
            self.failures += 1
            print(f"  FAIL  {row['item']} {row['name']}: {problem}")
        else:
            self.passes += 1
            print(f"  ok    {row['item']} {row['name']}")


def um(value, unit):
    return value / unit


def location(inst, unit):
    box = inst.getBBox()
    return f"{um(box.xMin(), unit):.3f}, {um(box.yMin(), unit):.3f}"


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def plain(name):
    return name.replace("\\", "")


def find_inst(block, pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, plain(inst.getName()))]
    return found[0] if len(found) == 1 else None


def row_of(item, inst, unit, connection="", name=None):
    return {"item": item, "name": name or inst.getName(), "cell": inst.getMaster().getName(),
            "status": inst.getPlacementStatus(), "location": location(inst, unit), "connection": connection}


def missing_row(item, name):
    return {"item": item, "name": name, "cell": "", "status": "", "location": "", "connection": ""}


def unpowered(inst):
    return [iterm.getMTerm().getName() for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]


def tie_driver(net):
    if net is None:
        return None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO"):
        return drivers[0].getInst()
    return None


# Spare gates

def check_spare_groups(report, level, block, unit, groups, cells, gate_name):
    print("Spare gates")
    for group in groups:
        tie = block.findInst(f"spare_{group}_tie")
        tie_net = None
        if tie is None:
            report.item(level, missing_row("spare tie", f"spare_{group}_tie"), "missing")
        else:
            tie_net = tie.findITerm("L").getNet() if tie.findITerm("L") else None
            problems = []
            if not tie.getMaster().getName().startswith("TIELO"):
                problems.append("not a TIELO cell")
            if tie.getPlacementStatus() not in PLACED:
                problems.append("not placed")
            if tie_net is None:
                problems.append("output unconnected")
            problems += [f"{pin} unconnected" for pin in unpowered(tie)]
            loads = len([iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]) if tie_net else 0
            connection = f"drives {loads} inputs on {tie_net.getName()}" if tie_net else "open"
            report.item(level, row_of("spare tie", tie, unit, connection), ", ".join(problems))

        for index, cell in enumerate(cells):
            name = gate_name(group, index, cell)
            gate = block.findInst(name)
            if gate is None:
                report.item(level, missing_row("spare gate", name), "missing")
                continue
            problems = []
            if cell_stem(gate.getMaster().getName()) != cell:
                problems.append(f"cell is not {cell}")
            if gate.getPlacementStatus() not in PLACED:
                problems.append("not placed")
            inputs = [iterm for iterm in gate.getITerms() if iterm.isInputSignal()]
            for iterm in inputs:
                net = iterm.getNet()
                if tie_driver(net) is None:
                    problems.append(f"{iterm.getMTerm().getName()} not on a tie net")
                elif tie_net is not None and net.getName() != tie_net.getName():
                    problems.append(f"{iterm.getMTerm().getName()} on {net.getName()}")
            for iterm in gate.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                    problems.append(f"{iterm.getMTerm().getName()} drives a load")
            problems += [f"{pin} unconnected" for pin in unpowered(gate)]
            pins = ", ".join(iterm.getMTerm().getName() for iterm in inputs)
            connection = f"{pins} on {tie_net.getName()}" if tie_net else pins
            report.item(level, row_of("spare gate", gate, unit, connection), ", ".join(problems))


# Spare input ports of a partition

def check_spare_ports(report, level, block, unit):
    print("Spare inputs")
    for index in range(SPARE_PORTS):
        name = f"spare_in[{index}]"
        bterm = block.findBTerm(name)
        if bterm is None:
            report.item(level, missing_row("spare input", name), "missing")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        statuses = {pin.getPlacementStatus() for pin in bterm.getBPins()}
        net = bterm.getNet()
        loads = len(net.getITerms()) if net else 0
        row = {"item": "spare input", "name": name, "cell": "port", "status": " ".join(sorted(statuses)),
               "location": "", "connection": f"{loads} loads" if loads else "no load"}
        problem = ""
        if not boxes:
            problem = "pin not placed"
        else:
            x, y = center(boxes[0])
            row["location"] = f"{um(x, unit):.3f}, {um(y, unit):.3f}"
            if not statuses & set(PLACED):
                problem = "pin not placed"
        report.item(level, row, problem)


# Scanout-wins condition of the lane arbiters
# The net is found by its function of the two lost-grant flops, because
# synthesis folds it into the grant logic and keeps no name for it.

def check_arbiters(report, level, block, unit, functions):
    print("Lane arbiters")
    flops = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"(.*\.u_arbiter)\.lost\[([01])\](\$.*)?", plain(inst.getName()))
        if match:
            flops.setdefault(match.group(1), {})[int(match.group(2))] = inst

    # Truth tables over (lost[1], lost[0]), bit 2 being lost == 2
    mask = 0xF
    lost_bits = {0: 0b1010, 1: 0b1100}
    target = 0b0100

    for bank in range(LANE_BANKS):
        prefix = f"u_banks.g_bank[{bank}].u_arbiter"
        pair = flops.get(prefix, {})
        if len(pair) != 2:
            report.item(level, missing_row(f"scanout_first, bank {bank}", prefix), "lost-grant flops missing")
            continue

        # Seed the flop outputs
        known = {}
        for bit, flop in pair.items():
            for iterm in flop.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    value = lost_bits[bit]
                    if iterm.getMTerm().getName().endswith("N"):
                        value = ~value & mask
                    known[iterm.getNet().getName()] = value

        # Propagate through cells whose inputs all come from the two flops
        found = []
        frontier = [block.findNet(name) for name in known]
        for _ in range(6):
            next_frontier = []
            for net in frontier:
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal():
                        continue
                    inputs = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
                              if term.isInputSignal()}
                    if any(other is None or other.getName() not in known for other in inputs.values()):
                        continue
                    values = {pin: known[other.getName()] for pin, other in inputs.items()}
                    pin_functions = functions.get(cell_stem(inst.getMaster().getName()), {})
                    for output in inst.getITerms():
                        out_net = output.getNet()
                        pin = output.getMTerm().getName()
                        if not output.isOutputSignal() or out_net is None or out_net.getName() in known:
                            continue
                        if pin not in pin_functions:
                            continue
                        try:
                            value = evaluate(pin_functions[pin], values, mask)
                        except (KeyError, IndexError):
                            continue
                        known[out_net.getName()] = value
                        next_frontier.append(out_net)
                        if value in (target, ~target & mask):
                            found.append((out_net, inst, pin, value == target))
            frontier = next_frontier

        if not found:
            report.item(level, missing_row(f"scanout_first, bank {bank}", prefix), "no net computes lost == 2")
            continue
        net, inst, pin, positive = found[0]
        polarity = "lost == 2" if positive else "lost != 2"
        connection = f"{inst.getName()}/{pin} gives {polarity}, {len(net.getITerms()) - 1} loads"
        row = row_of(f"scanout_first, bank {bank}", inst, unit, connection, name=net.getName())
        row["bank"], row["inverse"] = bank, not positive
        report.item(level, row, "")


# Ring CTRL register of the top

def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(40):
        if net is None:
            return "", ""
        leaf = net.getName()
        if net.getBTerms():
            return net.getBTerms()[0].getName(), leaf
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return "", leaf
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        stem = cell_stem(inst.getMaster().getName())
        if stem.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return "", leaf
    return "", ""


def check_ring(report, level, block, unit):
    print("Ring CTRL register")
    flops = [("CTRL register", r"u_ring_node\.display_on(\$.*)?", "u_ring_node.display_on"),
             ("CTRL bit 15 data", r"u_ring_node\.packet\[15\](\$.*)?", "u_ring_node.packet[15]")]
    for item, pattern, name in flops:
        flop = find_inst(block, pattern)
        if flop is None:
            report.item(level, missing_row(item, name), "missing")
            continue
        problems = []
        if not flop.getMaster().getName().startswith("SDF"):
            problems.append("not a scan flop")
        if flop.getPlacementStatus() not in PLACED:
            problems.append("not placed")
        clock = flop.findITerm("CLK")
        port, leaf = clock_port(clock) if clock else ("", "")
        if port != "ring_clk":
            problems.append(f"clocked from '{port}', not ring_clk")
        connection = f"clock net {leaf}" if leaf == port else f"clock net {leaf} from {port or 'no port'}"
        report.item(level, row_of(item, flop, unit, connection), ", ".join(problems))


# Tie cells of the partition spare inputs at the top

def check_top_ties(report, level, block, unit):
    print("Spare input ties")
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                  and inst.getMaster().getName() in ("psr_lane", "psr_hash")]
    if not partitions:
        report.item(level, missing_row("spare input tie", "partitions"), "no partition instance")
    for partition in sorted(partitions, key=lambda inst: inst.getName()):
        for index in range(SPARE_PORTS):
            pin_name = f"{partition.getName()}/spare_in[{index}]"
            iterm = partition.findITerm(f"spare_in[{index}]")
            if iterm is None:
                report.item(level, missing_row("spare input tie", pin_name), "partition pin missing")
                continue
            tie = tie_driver(iterm.getNet())
            if tie is None:
                row = missing_row("spare input tie", pin_name)
                row["pin"], row["distance"] = pin_name, ""
                report.item(level, row, "pin not driven by a TIELO cell")
                continue
            pin_x, pin_y = center(iterm.getBBox())
            tie_x, tie_y = center(tie.findITerm("L").getBBox())
            distance = (abs(pin_x - tie_x) + abs(pin_y - tie_y)) / unit
            problems = []
            if tie.getPlacementStatus() not in PLACED:
                problems.append("not placed")
            problems += [f"{pin} unconnected" for pin in unpowered(tie)]
            row = row_of("spare input tie", tie, unit, f"ties {iterm.getNet().getName()} low")
            row["pin"], row["distance"] = pin_name, f"{distance:.2f}"
            report.item(level, row, ", ".join(problems))


def check_level(report, level, path, functions):
    print(f"Reading {relative(path)}")
    if not os.path.isfile(path):
        report.missing[level] = path
        report.failures += 1
        print(f"  FAIL  {level} database {relative(path)} is missing")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    report.rows.setdefault(level, [])

    if level == "psr_top":
        check_top_ties(report, level, block, unit)
        cells = flow_spare_cells(os.path.join(ROOT, "flow", "psr_top", "post_global_place.tcl"))
        check_spare_groups(report, level, block, unit, TOP_GROUPS, cells,
                           lambda group, index, cell: f"spare_{group}_{index}")
        check_ring(report, level, block, unit)
    else:
        check_spare_ports(report, level, block, unit)
        cells = flow_spare_cells(os.path.join(ROOT, "flow", "common", "after_global_place.tcl"))
        check_spare_groups(report, level, block, unit, range(partition_spare_groups()), cells,
                           lambda group, index, cell: f"spare_{group}_{cell.lower()}")
        if level == "psr_lane":
            check_arbiters(report, level, block, unit, functions)
    odb.dbDatabase.destroy(database)


# Table of sites

def literal(text):
    return f"``{text}``" if text else ""


def arbiter_note(rows):
    text = ("Synthesis folds scanout_first into the grant logic of each bank arbiter, so the net given "
            "here is the one found to carry lost == 2, or its inverse, from the two lost-grant flops. "
            "The first ECO removes the lost-grant flops with their logic, registers spare_in[0] in a new "
            "scan flop, credits_low, and moves the net's loads to it. The kit's scan flops have only a QN "
            "output, which carries the inverse of scanout_first, so a net of lost != 2 is driven from QN "
            "directly and a net of lost == 2 through a spare inverter.")
    banks = [row for row in rows if "inverse" in row]
    direct = [str(row["bank"]) for row in banks if not row["inverse"]]
    if len(banks) == LANE_BANKS and not direct:
        text += " Every bank's net here carries lost != 2, so no inverter is needed."
    elif len(direct) == 1:
        text += f" The net of bank {direct[0]} carries lost == 2 and needs the inverter."
    elif direct:
        text += f" The nets of banks {', '.join(direct[:-1])} and {direct[-1]} carry lost == 2 and need an inverter each."
    return textwrap.wrap(text, 90)


def write_rst(report, paths, output):
    columns = [("Item", "item"), ("Instance or net", "name"), ("Cell", "cell"), ("Status", "status"),
               ("Location (um)", "location"), ("Connection", "connection"), ("Check", "check")]
    titles = {"psr_lane": "Lane partition", "psr_hash": "Hash partition", "psr_top": "Top"}
    notes = {
        "psr_lane": arbiter_note(report.rows.get("psr_lane", [])),
        "psr_top": ["CTRL bit 15 has no flop in the base revision and reads as zero. The second ECO adds",
                    "one beside display_on on the same clock net and scan chain, and takes its data from",
                    "bit 15 of the packet register."]}
    sources = ", ".join(relative(paths[level]) for level in paths)
    lines = [f".. Generated by scripts/eco_sites.py from {sources}. Edit the script, not this file.", "",
             "ECO sites", "=========", "",
             "The tables list the spare inputs, spare gates and reserved logic that the functional ECOs",
             "will use, as they stand in the routed databases. A location is the lower-left corner of a",
             "cell, the driving cell of a net, or the center of a port. A tie's distance is measured",
             "along x and y from its output pin to the partition pin it drives.", ""]
    for level in paths:
        title = f"{titles[level]} ({level})"
        lines += [title, "-" * len(title), ""]
        if level in report.missing:
            lines += [f"The database {relative(paths[level])} was missing.", ""]
            continue
        if level in notes:
            lines += notes[level] + [""]
        level_columns = list(columns)
        if level == "psr_top":
            level_columns[5:5] = [("Partition pin", "pin"), ("Distance (um)", "distance")]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        for index, (heading, _) in enumerate(level_columns):
            lines.append(f"   {'* -' if index == 0 else '  -'} {heading}")
        for row in report.rows.get(level, []):
            for index, (_, key) in enumerate(level_columns):
                value = row.get(key, "")
                if key in ("name", "cell", "pin") and value not in ("", "port"):
                    value = literal(value)
                lines.append(f"   {'* -' if index == 0 else '  -'} {value}".rstrip())
        lines.append("")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Wrote {output}")


def main():
    parser = argparse.ArgumentParser(description="List the ECO design-in of the routed databases and check it.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=f"levels to read (default: {' '.join(LEVELS)})")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=PATH",
                        help="database of one level (default build/LEVEL/results/asap7/LEVEL/base/6_final.odb)")
    parser.add_argument("--rst", help="write the table of sites to this file")
    args = parser.parse_args()

    levels = args.levels or LEVELS
    for level in levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level} (choose from {', '.join(LEVELS)})")
    paths = {level: default_database(level) for level in levels}
    for entry in args.db:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            parser.error(f"--db {entry} names no level that is being read")
        paths[level] = path

    functions = read_functions()
    report = Report()
    for level in levels:
        check_level(report, level, paths[level], functions)
    if args.rst:
        write_rst(report, paths, args.rst)

    print(f"{report.passes} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
