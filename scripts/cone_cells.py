#!/usr/bin/env python3
# Logic cells of the top by the registers they feed

"""Sort the combinational cells of a flat top netlist by the register
groups in whose fan-in cone they lie, and sum their power.

Each register (scan flop, flop or clock gate) belongs to a group named after
its unit: the pin stages, the composer's scanout data registers (dsi), its
answer entries and its other registers, the status unit and the ring node.
A cell is counted under every group whose D, SI, SE or ENA cone reaches
it, and the cone stops at registers, partitions and ports. Cells in no cone
(the clock tree, and port and repair buffers on the way to the partitions
or the output ports) are counted as 'none'. With the sign-off power report of the same
netlist (power/instances.tsv), the groups' cells and registers get their
power too.

Usage: cone_cells.py NETLIST [--power INSTANCES_TSV]
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CONE_PINS = {"D", "SI", "SE", "ENA"}
PARTITIONS = {"psr_lane", "psr_hash"}


def group(name):
    name = name.replace("\\", "")
    first = re.split(r"[./]", name)[0]
    if first.startswith("g_stream"):
        return "pin stage"
    if first == "u_composer":
        if "dsi" in name:
            return "composer dsi data"
        if "g_entry" in name:
            return "composer answer entries"
        return "composer control"
    return first


def sequential(master):
    return master.startswith(("SDF", "DFF", "ICG")) or master in PARTITIONS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--power", help="sign-off power/instances.tsv of the same netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not cells:
        sys.exit(f"cone_cells: no cell instances read from {args.netlist}")

    owners = collections.defaultdict(set)
    for name, (master, pins) in cells.items():
        if not sequential(master) or master in PARTITIONS:
            continue
        label = group(name)
        stack = [net for pin, net in pins.items() if pin in CONE_PINS]
        seen = set()
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cell in seen or sequential(cells[cell][0]):
                continue
            seen.add(cell)
            owners[cell].add(label)
            stack += [net for pin, net in cells[cell][1].items() if pin not in OUTPUTS]

    power = {}
    if args.power:
        with open(args.power) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or "total_w" not in header:
                sys.exit(f"cone_cells: {args.power} has no instance and total_w columns")
            column = header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = float(fields[column])
        missing = [name for name in cells if name.replace("\\", "") not in power]
        if missing:
            sys.exit(f"cone_cells: {len(missing)} cells have no power row, first {missing[0]}")

    logic = collections.Counter()
    buffers = collections.Counter()
    logic_power = collections.Counter()
    registers = collections.Counter()
    register_power = collections.Counter()
    for name, (master, pins) in cells.items():
        watts = power.get(name.replace("\\", ""), 0.0)
        if sequential(master):
            if master not in PARTITIONS:
                registers[group(name)] += 1
                register_power[group(name)] += watts
            continue
        label = " + ".join(sorted(owners[name])) if name in owners else "none"
        logic[label] += 1
        buffers[label] += master.startswith(("BUF", "HB"))
        logic_power[label] += watts

    print(f"{'cone':40s} {'cells':>7s} {'buffers':>8s}" + (f" {'mW':>7s}" if power else ""))
    for label, count in logic.most_common():
        row = f"{label[:40]:40s} {count:7d} {buffers[label]:8d}"
        print(row + (f" {logic_power[label] * 1e3:7.3f}" if power else ""))
    print(f"{'total':40s} {sum(logic.values()):7d} {sum(buffers.values()):8d}")
    print()
    print(f"{'registers':40s} {'cells':>7s}" + (f" {'mW':>7s}" if power else ""))
    for label, count in registers.most_common():
        print(f"{label[:40]:40s} {count:7d}" + (f" {register_power[label] * 1e3:7.3f}" if power else ""))


if __name__ == "__main__":
    main()
