#!/usr/bin/env python3
"""Power breakdown of one sign-off level."""

import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLASSES = ["SRAM, view", "SRAM, limits' adder", "clock tree", "clock gates", "flops", "other logic",
           "fill, decap, tap", "leakage"]
GROUPS = {"SRAM, view": "SRAM", "clock tree": "clock", "clock gates": "clock", "flops": "flops",
          "other logic": "logic", "fill, decap, tap": "logic"}
FLOP_BUCKET_W = 0.5e-6
SHOWN_UNITS = 8
TOLERANCE = 0.001


def fail(text):
    sys.exit(f"power_breakdown: FAIL, {text}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.split("/*")[0]
            if depth == 1:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", text)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "kind": "logic", "source": path})
            elif depth == 2 and cell is not None:
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)", text)
                if found:
                    pin = cell["pins"].setdefault(found.group(2), {"direction": None, "clock": False})
                elif re.match(r"\s*(ff|ff_bank|latch|latch_bank)\s*\(", text) and cell["kind"] == "logic":
                    cell["kind"] = "sequential"
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                    cell["kind"] = "gate"
            elif depth == 3 and pin is not None:
                found = re.match(r"\s*direction\s*:\s*(\w+)", text)
                if found:
                    pin["direction"] = found.group(1)
                if re.match(r"\s*(clock|clock_gate_clock_pin)\s*:\s*true", text):
                    pin["clock"] = True
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                pin = None
                if depth < 1:
                    cell = None
            elif depth == 2:
                pin = None


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][\w]+|\d+|[{}(),.:\[\]]")
    ranges = {}
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        head = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if head:
            for name in head.group(4).split(","):
                name = name.strip().lstrip("\\")
                if head.group(2) is not None:
                    ranges[name] = (int(head.group(2)), int(head.group(3)))
                if head.group(1) != "wire":
                    ports[name] = head.group(1)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            fail(f"unparsed statement in {path}: {statement[:120]!r}")
        cell, name, body = found.groups()
        name = name.lstrip("\\")
        pins = {}
        tokens = token.findall(body)
        index = 0
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            level = 1
            bits = []
            while level:
                item = tokens[index]
                if item == "(":
                    level += 1
                elif item == ")":
                    level -= 1
                elif item not in "{},":
                    bits.append(item)
                index += 1
            nets = []
            for bit in bits:
                if re.match(r"\d", bit):
                    nets.append(None)
                    continue
                bit = re.sub(r"\s+\[", "[", bit).lstrip("\\")
                if bit in ranges:
                    high, low = ranges[bit]
                    step = -1 if high >= low else 1
                    nets += [f"{bit}[{k}]" for k in range(high, low + step, step)]
                else:
                    nets.append(bit)
            pins[pin] = nets
        instances[name] = (cell, pins)
    expanded = {}
    for name, direction in ports.items():
        if name in ranges:
            high, low = ranges[name]
            for k in range(min(high, low), max(high, low) + 1):
                expanded[f"{name}[{k}]"] = direction
        else:
            expanded[name] = direction
    return instances, expanded


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\[", "[").replace("\\]", "]")
                activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def unit_of(name, level):
    parts = name.split(".")
    if len(parts) == 1:
        return f"({level} module)"
    # A generate scope is not a unit of its own, so the instance inside it names the unit.
    if re.search(r"\[\d+\]$", parts[0]) and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def majority(counts):
    total = sum(counts.values())
    if total <= 0:
        return None
    unit, weight = max(counts.items(), key=lambda item: item[1])
    return unit if weight > total / 2 else "shared"


def rst_table(header, rows):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[k]) for row in table) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        cells = [cell.ljust(width) if k == 0 else cell.rjust(width) for k, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="sign-off folder of one level, e.g. build/signoff/psr_lane")
    parser.add_argument("out", help="reStructuredText output; the TSVs go beside it")
    parser.add_argument("--limits", help="limits file (default: signoff/LEVEL.limits.toml of this checkout)")
    parser.add_argument("--partitions", help="folder of the partitions' sign-off folders (default: the level's parent)")
    args = parser.parse_args()

    # Read the sign-off figures
    report = json.load(open(need(os.path.join(args.level, "report.json"))))
    level = report.get("top") or fail("report.json has no top")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"report.json of {level} has no figure {key}")
    total_mw = figures["power_mw"]
    print(f"power_breakdown: {level}, sign-off total {total_mw:.3f} mW")

    # Read the per-instance power
    power = {}
    with open(need(os.path.join(args.level, "power", "instances.tsv"))) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"instances.tsv columns are {header}, expected {COLUMNS}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"short line in instances.tsv: {line!r}")
            try:
                power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"unreadable figure in instances.tsv: {line!r}")
    if not power:
        fail("instances.tsv lists no instance")
    print(f"power_breakdown: {len(power)} instances in instances.tsv")

    # Read the libraries that the power run used
    script = open(need(os.path.join(args.level, "power", "power.tcl"))).read()
    listed = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not listed:
        fail("power.tcl names no libraries")
    cells = {}
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        read_liberty(need(path), cells)
    print(f"power_breakdown: {len(cells)} library cells")

    # Read the final netlist
    instances, ports = read_netlist(need(os.path.join(args.level, "layout", "final.v")))
    print(f"power_breakdown: {len(instances)} instances and {len(ports)} port bits in final.v")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        fail(f"cells without a library: {', '.join(unknown[:10])}")
    placed = {name for name, row in power.items() if not FILL.match(row[0])}
    if placed != set(instances):
        only_power = sorted(placed - set(instances))[:5]
        only_netlist = sorted(set(instances) - placed)[:5]
        fail(f"instances.tsv and final.v differ: {only_power} {only_netlist}")

    # Read the activity and the clock ports
    activity = read_activity(need(os.path.join(args.level, "activity", "activity.tcl")))
    sdc = open(need(os.path.join(args.level, "power", "mode.sdc"))).read()
    clocks = re.findall(r"create_clock\s.*?get_ports\s+\{?([^\s}\]]+)", sdc)
    if not clocks:
        fail("mode.sdc creates no clock on a port")
    print(f"power_breakdown: {len(activity)} activity entries, clock ports {', '.join(clocks)}")

    # Build the connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = (None, name)
        else:
            loads[name].append((None, name))
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            info = cells[cell]["pins"].get(pin)
            if info is None:
                fail(f"{cell} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if info["direction"] == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Find the partition copies
    partition_root = args.partitions or os.path.dirname(os.path.abspath(args.level))
    partitions = {}
    for cell, _ in instances.values():
        if cell in partitions or cell.startswith("fakeram") or "asap7sc7p5t" in cells[cell]["source"]:
            continue
        other = os.path.join(partition_root, cell, "report.json")
        if os.path.isfile(other):
            figure = json.load(open(other)).get("figures", {}).get("power_mw")
            if not isinstance(figure, (int, float)):
                fail(f"{other} has no power_mw")
            partitions[cell] = figure
    for cell, figure in partitions.items():
        print(f"power_breakdown: partition {cell} counts with {figure:.3f} mW from its own report.json")
    strange = sorted({cell for cell, _ in instances.values()
                      if "asap7sc7p5t" not in cells[cell]["source"] and not cell.startswith("fakeram")
                      and cell not in partitions})
    if strange:
        fail(f"macros without a known power: {', '.join(strange)}")

    def kind(name):
        cell = instances[name][0]
        if cell in partitions:
            return "partition"
        if FILL.match(cell):
            return "fill"
        if cell.startswith("fakeram"):
            return "sram"
        return cells[cell]["kind"]

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if cells[cell]["pins"][pin]["direction"] == "output"
                for net in nets if net]

    def is_clock_pin(name, pin):
        return cells[instances[name][0]]["pins"][pin]["clock"]

    # Trace the clock network from the clock ports through buffers, inverters and gates
    clock_cells = set()
    gates_on_tree = set()
    sinks = set()
    oddities = set()
    pending = list(clocks)
    seen = {}
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen[net] = True
        for name, pin in loads.get(net, []):
            if name is None:
                continue
            sort = kind(name)
            if sort in ("sequential", "sram", "partition"):
                if is_clock_pin(name, pin):
                    sinks.add((name, pin))
            elif sort == "gate":
                if is_clock_pin(name, pin):
                    gates_on_tree.add(name)
                    pending += outputs(name)
            elif sort == "logic":
                clock_cells.add(name)
                if not re.match(r"(BUF|INV|CKINV|HB)", instances[name][0]):
                    oddities.add(instances[name][0])
                pending += outputs(name)
    if oddities:
        print(f"power_breakdown: note, clock network passes {', '.join(sorted(oddities))}")
    print(f"power_breakdown: clock network of {len(clock_cells)} cells, {len(gates_on_tree)} gates, {len(sinks)} sinks")

    # Classify every instance
    classes = {}
    for name, row in power.items():
        if FILL.match(row[0]):
            classes[name] = "fill, decap, tap"
            continue
        sort = kind(name)
        classes[name] = {"sram": "SRAM, view", "partition": "partition copies", "gate": "clock gates",
                         "sequential": "flops"}.get(sort)
        if classes[name] is None:
            classes[name] = "clock tree" if name in clock_cells else "other logic"

    # Name the units of registers, gates, SRAMs and partitions by hierarchy
    units = {}
    for name, sort in classes.items():
        if sort in ("SRAM, view", "partition copies", "clock gates", "flops"):
            units[name] = unit_of(name, level) if sort != "partition copies" else name

    # Give each clock tree cell the unit of most clock sinks below it
    below = {}
    for net in reversed(seen):
        counts = collections.Counter()
        for name, pin in loads.get(net, []):
            if (name, pin) in sinks:
                counts[units[name]] += 1
            elif name in clock_cells or name in gates_on_tree:
                for child in outputs(name):
                    counts.update(below.get(child, {}))
        below[net] = counts
    for name in clock_cells:
        nets = outputs(name)
        if not nets:
            # Cells that only load a clock net are charged with that net's sinks.
            nets = [net for net in sum(instances[name][1].values(), []) if net]
        counts = collections.Counter()
        for net in nets:
            counts.update(below.get(net, {}))
        units[name] = majority(counts) or "shared"

    # Give each other cell the unit of most register, SRAM and partition pins that it feeds
    # Votes are averaged through the logic cone, so reconvergent paths are not counted twice.
    # A cell whose cone feeds only output ports takes the unit of what drives it instead.
    logic = [name for name, sort in classes.items() if sort == "other logic"]
    logic_set = set(logic)
    forward = {}
    edges = collections.defaultdict(list)
    waiting = collections.Counter()
    for name in logic:
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load in logic_set:
                    edges[load].append(name)
                    waiting[name] += 1
    ready = [name for name in logic if waiting[name] == 0]
    while ready:
        name = ready.pop()
        votes = collections.Counter()
        count = 0
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load is None or load in clock_cells:
                    continue
                if load in logic_set:
                    share = forward.get(load)
                    if share:
                        votes.update(share)
                        count += 1
                elif load in units:
                    votes[units[load]] += 1
                    count += 1
        forward[name] = {unit: weight / count for unit, weight in votes.items()} if count else {}
        for source in edges[name]:
            waiting[source] -= 1
            if waiting[source] == 0:
                ready.append(source)
    looped = [name for name in logic if name not in forward]
    if looped:
        print(f"power_breakdown: note, {len(looped)} cells sit on combinational loops and go to shared")

    backward = {}

    def sources_of(name):
        found = []
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin]["direction"] != "output":
                found += [drivers[net][0] for net in nets if net in drivers and drivers[net][0] is not None]
        return found

    def fan_in(start):
        stack = [(start, iter(sources_of(start)))]
        backward[start] = None
        while stack:
            name, pending = stack[-1]
            source = next(pending, None)
            if source is not None:
                if source in logic_set and source not in backward:
                    backward[source] = None
                    stack.append((source, iter(sources_of(source))))
                continue
            stack.pop()
            votes = collections.Counter()
            count = 0
            for source in sources_of(name):
                if source in logic_set:
                    if backward.get(source):
                        votes.update(backward[source])
                        count += 1
                elif source in units:
                    votes[units[source]] += 1
                    count += 1
            backward[name] = {unit: weight / count for unit, weight in votes.items()} if count else {}
        return backward[start]

    for name in logic:
        share = forward.get(name)
        if share is None:
            units[name] = "shared"
        elif share:
            units[name] = majority(share)
        else:
            share = backward[name] if name in backward else fan_in(name)
            units[name] = majority(share) if share else "(ports only)"
    for name, sort in classes.items():
        if sort == "fill, decap, tap":
            units[name] = "(fill)"
    print(f"power_breakdown: {len(logic)} logic cells attributed")

    # Sum the classes
    limits_path = args.limits or os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    srams = sorted(name for name, sort in classes.items() if sort == "SRAM, view")
    adder_mw = {}
    if srams:
        limits = tomllib.load(open(need(limits_path), "rb"))
        adder_mw = limits.get("power", {}).get("macro_mw", {})
    copies = sorted({row[0] for name, row in power.items() if classes[name] == "partition copies"})
    by_class = collections.OrderedDict((sort, [0, 0.0]) for sort in CLASSES[:2] + [f"{cell} copies" for cell in copies]
                                       + CLASSES[2:])
    for name, row in power.items():
        cell, internal, switching, leakage, total = row
        sort = classes[name]
        if sort == "SRAM, view":
            by_class[sort][0] += 1
            by_class[sort][1] += total * 1e3
            by_class["SRAM, limits' adder"][0] += 1
            by_class["SRAM, limits' adder"][1] += adder_mw.get(cell, 0.0)
        elif sort == "partition copies":
            by_class[f"{cell} copies"][0] += 1
            by_class[f"{cell} copies"][1] += partitions[cell]
        else:
            by_class[sort][0] += 1
            by_class[sort][1] += (internal + switching) * 1e3
            by_class["leakage"][0] += 1
            by_class["leakage"][1] += leakage * 1e3
    summed_mw = sum(mw for _, mw in by_class.values())
    copies_mw = sum(by_class[f"{cell} copies"][1] for cell in copies)
    macros_mw = by_class["SRAM, view"][1] + by_class["SRAM, limits' adder"][1] + copies_mw
    own_mw = summed_mw - copies_mw
    print(f"power_breakdown: classes add up to {summed_mw:.3f} mW against {total_mw:.3f} mW")
    print(f"power_breakdown: macros {macros_mw:.3f} mW against macro_power_mw {figures['macro_power_mw']:.3f} mW")

    # Sum the units, each cell with its whole power and each SRAM with its adder
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, row in power.items():
        if classes[name] == "partition copies" or (classes[name] == "fill, decap, tap" and not row[4]):
            continue
        group = GROUPS[classes[name]]
        by_unit[units[name]]["cells"] += 1
        by_unit[units[name]][group] += row[4] * 1e3 + adder_mw.get(row[0], 0.0) * (group == "SRAM")
        by_unit[units[name]]["total"] += row[4] * 1e3 + adder_mw.get(row[0], 0.0) * (group == "SRAM")
    ranked = sorted(by_unit.items(), key=lambda item: -item[1]["total"])
    groups = sum((sums for _, sums in ranked), collections.Counter())
    for group, key in (("clock", "clock_power_mw"), ("flops", "sequential_power_mw"), ("logic", "combinational_power_mw")):
        if isinstance(figures.get(key), (int, float)):
            print(f"power_breakdown: {group} {groups[group]:.3f} mW with leakage, report's {key} {figures[key]:.3f} mW")

    # List the SRAMs with their activity
    sram_rows = []
    for name in srams:
        cell, internal, switching, leakage, total = power[name]
        pins = {pin: activity.get(f"{name}.{pin}") for pin in ("ce_in", "we_in", "clk")}
        missing = [pin for pin, value in pins.items() if value is None]
        if missing:
            fail(f"activity.tcl has no {name}.{missing[0]}")
        sram_rows.append((name, units[name], total * 1e3, adder_mw.get(cell, 0.0), *pins["ce_in"], pins["we_in"][1],
                          *pins["clk"]))

    # Count flops by power, gates and clock tree cells
    flops = [power[name][4] for name, sort in classes.items() if sort == "flops"]
    busy = sum(1 for value in flops if value >= FLOP_BUCKET_W)
    load_only = sum(1 for name in clock_cells if not outputs(name))
    counts = [("flops", len(flops)), (f"flops at {FLOP_BUCKET_W * 1e6:.1f} uW or more", busy),
              (f"flops below {FLOP_BUCKET_W * 1e6:.1f} uW", len(flops) - busy),
              ("clock gates", by_class["clock gates"][0]),
              ("clock tree buffers and inverters", len(clock_cells) - load_only),
              ("clock tree load cells (no output)", load_only)]

    # Write the tables
    share = lambda mw: f"{100.0 * mw / total_mw:.1f}"
    class_rows = [(sort, count, f"{mw:.3f}", share(mw)) for sort, (count, mw) in by_class.items()
                  if count or mw]
    class_rows.append(("total", "", f"{summed_mw:.3f}", share(summed_mw)))
    fields = ["cells", "SRAM", "clock", "flops", "logic", "total"]
    unit_line = lambda label, sums: [label, sums["cells"]] + [f"{sums[field]:.3f}" for field in fields[1:]] \
        + [share(sums["total"])]
    unit_rows = [unit_line(unit, sums) for unit, sums in ranked[:SHOWN_UNITS]]
    rest = ranked[SHOWN_UNITS:]
    if rest:
        unit_rows.append(unit_line(f"{len(rest)} other unit{'s' * (len(rest) > 1)}",
                                   sum((sums for _, sums in rest), collections.Counter())))
    unit_rows.append(unit_line("own cells", groups))
    sram_table = [(name, f"{view:.3f}", f"{adder:.1f}", f"{100 * duty:.2f}", f"{rate / 1e6:.1f}",
                   f"{100 * write:.2f}", f"{clock_rate / 1e6:.0f}", f"{100 * clock_duty:.1f}")
                  for name, _, view, adder, rate, duty, write, clock_rate, clock_duty in sram_rows]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f".. Generated by scripts/power_breakdown.py from {os.path.abspath(args.level)}\n\n")
        handle.write(f"{level}: {total_mw:.3f} mW\n\n")
        handle.write(rst_table(["class", "cells", "mW", "share %"], class_rows) + "\n\n")
        handle.write(rst_table(["unit", "cells", "SRAM mW", "clock mW", "flops mW", "logic mW", "total mW",
                                "share %"], unit_rows) + "\n\n")
        if sram_table:
            handle.write(rst_table(["SRAM", "view mW", "adder mW", "ce_in high %", "ce_in Mtoggle/s",
                                    "we_in high %", "clk Mtoggle/s", "clk high %"], sram_table) + "\n\n")
        handle.write(rst_table(["count", "cells"], counts) + "\n")
    stem = os.path.splitext(args.out)[0]
    with open(stem + ".tsv", "w") as handle:
        handle.write("table\trow\tcells\tsram_mw\tclock_mw\tflops_mw\tlogic_mw\tmw\tshare_pct\n")
        for sort, (count, mw) in by_class.items():
            handle.write(f"class\t{sort}\t{count}\t\t\t\t\t{mw:.6f}\t{100 * mw / total_mw:.3f}\n")
        for unit, sums in ranked:
            handle.write(f"unit\t{unit}\t" + "\t".join(f"{sums[field]:.6f}" if field != "cells" else str(sums[field])
                                                       for field in fields)
                         + f"\t{100 * sums['total'] / total_mw:.3f}\n")
        for label, count in counts:
            handle.write(f"count\t{label}\t{count}\t\t\t\t\t\t\n")
    with open(stem + "_srams.tsv", "w") as handle:
        handle.write("instance\tunit\tview_mw\tadder_mw\tce_in_toggle_per_s\tce_in_duty\twe_in_duty"
                     "\tclk_toggle_per_s\tclk_duty\n")
        for row in sram_rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    with open(stem + "_instances.tsv", "w") as handle:
        handle.write("instance\tcell\tclass\tunit\tdynamic_w\tleakage_w\ttotal_w\n")
        for name, row in power.items():
            handle.write(f"{name}\t{row[0]}\t{classes[name]}\t{units.get(name, '')}\t{row[1] + row[2]:.6g}"
                         f"\t{row[3]:.6g}\t{row[4]:.6g}\n")
    print(f"power_breakdown: wrote {args.out}, {stem}.tsv, {stem}_srams.tsv and {stem}_instances.tsv")

    # Hold the sum to the sign-off figures
    errors = []
    if abs(summed_mw - total_mw) > TOLERANCE * total_mw:
        errors.append(f"classes add up to {summed_mw:.4f} mW, report.json says {total_mw:.4f} mW")
    if abs(macros_mw - figures["macro_power_mw"]) > TOLERANCE * total_mw:
        errors.append(f"macros add up to {macros_mw:.4f} mW, report.json says {figures['macro_power_mw']:.4f} mW")
    if errors:
        fail("; ".join(errors))
    print(f"power_breakdown: PASS, {level} within {100 * TOLERANCE:.1f} % of power_mw")


if __name__ == "__main__":
    main()
