#!/usr/bin/env python3
# Reference netlist of an ECO

import argparse
import re
import sys

CELL = re.compile(r"^  (\w+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
WIRE = re.compile(r"^  wire (\\\S+ |\S+);\n", re.M)
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in CELL.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins, match.group(0))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.wires = set(wire.strip() for wire in WIRE.findall(self.text))

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name}"


def written(name):
    return f"{name} " if name.startswith("\\") else name


def fresh(name):
    return "eco" + re.sub(r"\W", "_", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser(description="Put the resynthesized cones of an ECO's registers into the base synthesis.")
    parser.add_argument("--base", required=True, help="synthesis of the base RTL")
    parser.add_argument("--revision", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="new and changed registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    revision = Netlist(args.revision)
    registers = [escaped(name).strip() for name in args.registers]
    for name in registers:
        if name not in revision.cells:
            sys.exit(f"eco_reference: {name} is not in {args.revision}")

    # Collect each register's fan-in cone up to registers and ports
    cone = []
    frontier = [revision.cells[name][1]["D"] for name in registers]
    seen = set()
    while frontier:
        net = frontier.pop()
        cell = revision.driver.get(net)
        if cell is None or cell in seen or revision.is_register(cell):
            continue
        seen.add(cell)
        cone.append(cell)
        master, pins, _ = revision.cells[cell]
        frontier.extend(value for pin, value in pins.items() if pin not in OUTPUTS)

    # Name the cone's cells and inner nets afresh
    # A net driven by a register of the base or a port keeps its base name,
    # and a new register keeps its own name.
    def base_net(net):
        cell = revision.driver.get(net)
        if cell is None:
            if not re.search(rf"^  input .*\b{re.escape(net.split('[')[0])}\b", revision.text, re.M):
                sys.exit(f"eco_reference: {net} has no driver and is no input")
            return net
        if revision.is_register(cell) and cell in base.cells:
            pins = base.cells[cell][1]
            for pin, value in revision.cells[cell][1].items():
                if pin in OUTPUTS and value == net:
                    return pins[pin]
        return fresh(net)

    new_registers = [name for name in registers if name not in base.cells]
    added = []
    new_wires = set()
    for cell in cone + new_registers:
        master, pins, _ = revision.cells[cell]
        connections = []
        for pin, net in pins.items():
            mapped = base_net(net)
            if mapped == fresh(net):
                new_wires.add(mapped)
            connections.append(f"    .{pin}({written(mapped)})")
        name = cell if cell in registers else fresh(cell)
        added.append(f"  {master} {written(name)} (\n" + ",\n".join(connections) + "\n  );\n")

    # Move the changed registers to their new next state
    text = base.text
    dropped = []
    for name in registers:
        if name not in base.cells:
            continue
        master, pins, block = base.cells[name]
        old = pins["D"]
        new = base_net(revision.cells[name][1]["D"])
        text = text.replace(block, block.replace(f".D({old})", f".D({new})"))
        base.loads[old] = [load for load in base.loads.get(old, []) if load != (name, "D")]
        dropped.append(old)

    # Sweep the gates that only the old next states read
    removed = []
    while dropped:
        net = dropped.pop()
        cell = base.driver.get(net)
        if cell is None or base.loads.get(net) or base.is_register(cell):
            continue
        master, pins, block = base.cells[cell]
        if any(base.loads.get(value) for pin, value in pins.items() if pin in OUTPUTS):
            continue
        text = text.replace(block, "")
        removed.append(cell)
        for pin, value in pins.items():
            if pin not in OUTPUTS:
                base.loads[value] = [load for load in base.loads.get(value, []) if load != (cell, pin)]
                dropped.append(value)

    declarations = "".join(f"  wire {wire};\n" for wire in sorted(new_wires))
    position = text.rindex("endmodule")
    text = text[:position] + declarations + "".join(added) + text[position:]
    with open(args.out, "w") as target:
        target.write(text)
    print(f"eco_reference: {len(cone)} cone cells and {len(new_registers)} new registers taken from {args.revision}, {len(removed)} base cells swept, written to {args.out}")


if __name__ == "__main__":
    main()
