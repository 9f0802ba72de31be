#!/usr/bin/env python3
"""Flat SPEF of psr_top from each level's own."""

import argparse
import os
import re
import sys
import time

UNITS = {
    "T_UNIT": ("NS", {"NS": 1.0, "PS": 1e-3, "US": 1e3}),
    "C_UNIT": ("PF", {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6}),
    "R_UNIT": ("OHM", {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}),
    "L_UNIT": ("HENRY", {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}),
}
DIVIDER = "/"
DELIMITER = ":"
BUS = "[]"
UNSUPPORTED = ("*DEFINE", "*PDEFINE", "*R_NET", "*D_PNET", "*R_PNET")
DIRECTIONS = ("I", "O", "B")


class StitchError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unescaped_find(text, char):
    """Last position of char in text that no backslash escapes, or -1."""
    position = text.rfind(char)
    while position > 0:
        slashes = len(text[:position]) - len(text[:position].rstrip("\\"))
        if slashes % 2 == 0:
            return position
        position = text.rfind(char, 0, position)
    return position


def swap(text, table):
    """Replace the unescaped characters of text that table lists."""
    out = []
    escaped = False
    for char in text:
        out.append(char if escaped else table.get(char, char))
        escaped = not escaped and char == "\\"
    return "".join(out)


def number(text, factor, where):
    try:
        values = [float(part) for part in text.split(":")]
    except ValueError:
        raise StitchError(f"{where}: {text!r} is not a number")
    if factor == 1.0:
        return text
    return ":".join(repr(value * factor) for value in values)


def add(first, second):
    """Sum two values, each a number or a min:typ:max triple."""
    left = [float(part) for part in first.split(":")]
    right = [float(part) for part in second.split(":")]
    if len(left) != len(right):
        if len(left) == 1:
            left = left * len(right)
        elif len(right) == 1:
            right = right * len(left)
        else:
            raise StitchError(f"cannot add {first} and {second}")
    return ":".join(repr(a + b) for a, b in zip(left, right))


class Net:
    __slots__ = ("name", "total", "conn", "cap", "res", "induc", "line")

    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []
        self.induc = []
        self.line = line


class Spef:
    """One SPEF file, read up to its first net, then streamed."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise StitchError(f"missing SPEF {path}")
        self.path = path
        self.handle = open(path, errors="replace")
        self.number = 0
        self.header = {}
        self.names = {}
        self.ports = []
        self.pending = None
        self.read_head()

    def fail(self, message):
        raise StitchError(f"{self.path} line {self.number}: {message}")

    def next_line(self):
        line = self.handle.readline()
        if not line:
            return None
        self.number += 1
        return line

    def read_head(self):
        section = "header"
        while True:
            line = self.next_line()
            if line is None:
                self.fail("ends before the first *D_NET")
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                continue
            key = tokens[0]
            if key in UNSUPPORTED:
                self.fail(f"{key} is not supported")
            if key == "*D_NET":
                self.pending = line
                break
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key in ("*POWER_NETS", "*GROUND_NETS"):
                section = "supplies"
            elif section == "header" and key.startswith("*"):
                self.header[key[1:]] = line.strip()[len(key):].strip()
            elif section == "names":
                if len(tokens) != 2 or not tokens[0][1:].isdigit() or not key.startswith("*"):
                    self.fail(f"bad *NAME_MAP entry {line.strip()!r}")
                self.names[int(tokens[0][1:])] = tokens[1]
            elif section == "ports":
                if len(tokens) < 2 or tokens[1] not in DIRECTIONS:
                    self.fail(f"bad *PORTS entry {line.strip()!r}")
                self.ports.append([self.resolve(tokens[0])] + tokens[1:])
            elif section != "supplies":
                self.fail(f"unexpected line {line.strip()!r}")

        # Check the header and work out the unit factors
        for key in ("DESIGN", "DIVIDER", "DELIMITER", "BUS_DELIMITER") + tuple(UNITS):
            if key not in self.header:
                self.fail(f"the header has no *{key}")
        self.design = self.header["DESIGN"].strip('"')
        self.divider = self.header["DIVIDER"]
        self.delimiter = self.header["DELIMITER"]
        bus = self.header["BUS_DELIMITER"].replace(" ", "")
        if len(self.divider) != 1 or len(self.delimiter) != 1 or len(bus) not in (1, 2):
            self.fail("bad *DIVIDER, *DELIMITER or *BUS_DELIMITER")
        self.bus = bus if len(bus) == 2 else bus + bus
        self.factors = {}
        for key, (unit, scales) in UNITS.items():
            fields = self.header[key].split()
            if len(fields) != 2 or fields[1].upper() not in scales:
                self.fail(f"unknown unit *{key} {self.header[key]}")
            try:
                self.factors[key] = float(fields[0]) * scales[fields[1].upper()]
            except ValueError:
                self.fail(f"unknown unit *{key} {self.header[key]}")
        self.flow = self.header.get("DESIGN_FLOW", "")

        # Map the file's own divider, delimiter and bus characters to the output's
        self.table = {}
        for old, new in zip(self.divider + self.bus, DIVIDER + BUS):
            if old != new:
                self.table[old] = new

    def resolve(self, token):
        if token.startswith("*") and token[1:].isdigit():
            index = int(token[1:])
            if index not in self.names:
                self.fail(f"{token} is not in the *NAME_MAP")
            return self.names[index]
        return token

    def translate(self, name):
        return swap(name, self.table) if self.table else name

    def nets(self):
        line = self.pending
        while line is not None:
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                line = self.next_line()
                continue
            if tokens[0] in UNSUPPORTED:
                self.fail(f"{tokens[0]} is not supported")
            if tokens[0] != "*D_NET" or len(tokens) != 3:
                self.fail(f"expected *D_NET, found {line.strip()!r}")
            net = Net(tokens[1], tokens[2], self.number)
            number(net.total, 1.0, f"{self.path} line {self.number}")
            section = None
            while True:
                line = self.next_line()
                if line is None:
                    self.fail(f"the file ends inside *D_NET {net.name}")
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "*CONN":
                    section = net.conn
                elif key == "*CAP":
                    section = net.cap
                elif key == "*RES":
                    section = net.res
                elif key == "*INDUC":
                    section = net.induc
                elif key == "*END":
                    break
                elif section is None or key.startswith("*D_NET"):
                    self.fail(f"unexpected line {line.strip()!r} in *D_NET {net.name}")
                else:
                    if section is net.conn:
                        if key not in ("*P", "*I", "*N") or len(fields) < 2:
                            self.fail(f"bad *CONN entry {line.strip()!r}")
                    elif len(fields) != 4 and not (section is net.cap and len(fields) == 3):
                        self.fail(f"bad parasitic {line.strip()!r}")
                    section.append(fields)
            yield net
            line = self.next_line()


class Source:
    """Renames one file's nodes into the flat SPEF."""

    def __init__(self, spef, offset=0, instance="", instance_node=""):
        self.spef = spef
        self.offset = offset
        self.instance = instance
        self.instance_node = instance_node
        self.merged = {}
        self.cache = {}
        self.c = spef.factors["C_UNIT"]
        self.r = spef.factors["R_UNIT"]
        self.l = spef.factors["L_UNIT"]
        self.t = spef.factors["T_UNIT"]

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            value = int(token[1:])
            if value not in self.spef.names:
                raise StitchError(f"{self.spef.path}: {token} is not in the *NAME_MAP")
            return f"*{value + self.offset}"
        name = self.spef.translate(token)
        return f"{self.instance}{DIVIDER}{name}" if self.instance else name

    def port_node(self, token):
        """A partition port becomes the pin of its copy, where it meets the top's segment."""
        name = self.spef.translate(self.spef.resolve(token))
        return f"{self.instance_node}{DELIMITER}{name}" if self.instance else name

    def node(self, token):
        renamed = self.cache.get(token)
        if renamed is None:
            cut = unescaped_find(token, self.spef.delimiter)
            if cut < 0:
                renamed = self.port_node(token)
            else:
                base, suffix = token[:cut], token[cut + 1:]
                target = self.merged.get(base)
                if target and suffix.isdigit():
                    renamed = f"{target[0]}{DELIMITER}{int(suffix) + target[1]}"
                else:
                    renamed = f"{self.name(base)}{DELIMITER}{self.spef.translate(suffix)}"
            self.cache[token] = renamed
        return renamed

    def conn(self, fields):
        where = f"{self.spef.path}, *CONN entry {' '.join(fields)}"
        if fields[0] == "*P":
            out = ["*I" if self.instance else "*P", self.port_node(fields[1])]
        else:
            out = [fields[0], self.node(fields[1])]
        position = 2
        while position < len(fields):
            field = fields[position]
            if field == "*L" and position + 1 < len(fields):
                out += [field, number(fields[position + 1], self.c, where)]
                position += 2
            elif field == "*S" and position + 2 < len(fields):
                out += [field, number(fields[position + 1], self.t, where), number(fields[position + 2], self.t, where)]
                position += 3
            else:
                out.append(field)
                position += 1
        return out

    def parasitic(self, fields, factor):
        where = f"{self.spef.path}, parasitic {' '.join(fields)}"
        return [self.node(token) for token in fields[1:-1]], number(fields[-1], factor, where)


def internal_ids(net, delimiter):
    """Numbers of the net's own internal nodes."""
    ids = [0]
    for fields in net.cap + net.res + net.conn:
        for token in fields[1:]:
            base, _, suffix = token.rpartition(delimiter)
            if base == net.name and suffix.isdigit():
                ids.append(int(suffix))
    return ids


def write_net(out, members):
    """Write one *D_NET from the segments of one flat net, the first naming it."""
    source, net = members[0]
    name = source.name(net.name)
    total = None
    conn = []
    seen = set()
    ground = {}
    coupling = []
    res = []
    induc = []
    for rank, (source, net) in enumerate(members):
        value = number(net.total, source.c, f"{source.spef.path} line {net.line}")
        total = value if total is None else add(total, value)
        pins = set()
        for fields in net.conn:
            entry = source.conn(fields)
            pins.add(entry[1])
            if entry[1] not in seen:
                seen.add(entry[1])
                conn.append(entry)

        # Keep one ground capacitance on each node, the joined pins included
        # A coupling capacitance on a partition cell's pin is grounded there,
        # because OpenSTA keeps coupling only on nodes of the *D_NET's own net
        # and that pin's net is the partition's.
        for fields in net.cap:
            nodes, value = source.parasitic(fields, source.c)
            on_pin = [node for node in nodes if node in pins] if rank and len(nodes) == 2 else []
            if len(on_pin) == 1:
                nodes = on_pin
            if len(nodes) == 2:
                coupling.append((nodes, value))
            elif nodes[0] in ground:
                ground[nodes[0]] = add(ground[nodes[0]], value)
            else:
                ground[nodes[0]] = value
        for fields in net.res:
            res.append(source.parasitic(fields, source.r))
        for fields in net.induc:
            induc.append(source.parasitic(fields, source.l))

    lines = [f"*D_NET {name} {total}", "*CONN"]
    lines += [" ".join(entry) for entry in conn]
    lines.append("*CAP")
    count = 0
    for node, value in ground.items():
        count += 1
        lines.append(f"{count} {node} {value}")
    for nodes, value in coupling:
        count += 1
        lines.append(f"{count} {nodes[0]} {nodes[1]} {value}")
    for title, entries in (("*RES", res), ("*INDUC", induc)):
        if entries or title == "*RES":
            lines.append(title)
            lines += [f"{count} {' '.join(nodes)} {value}" for count, (nodes, value) in enumerate(entries, 1)]
    lines.append("*END\n\n")
    out.write("\n".join(lines))


class Verilog:
    """Ports and instance connections of one structural Verilog module."""

    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

    def __init__(self, path, module):
        if not os.path.isfile(path):
            raise StitchError(f"missing netlist {path}")
        self.path = path
        text = open(path, errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise StitchError(f"{path} has no module {module}")
        self.ranges = {}
        self.ports = []
        self.instances = []
        self.used = set()
        tokens = self.TOKEN.findall(match.group(1))
        start = 0
        for position, token in enumerate(tokens):
            if token == ";":
                self.statement(tokens[start:position])
                start = position + 1

    def fail(self, message):
        raise StitchError(f"{self.path}: {message}")

    @staticmethod
    def ident(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, tokens):
        if not tokens or tokens[0] == "(":
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = tokens[1:]
            if rest and rest[0] in ("wire", "reg"):
                rest = rest[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                parts = rest[1:close]
                if len(parts) != 3 or parts[1] != ":":
                    self.fail(f"cannot read the range in {' '.join(tokens)}")
                width = (int(parts[0]), int(parts[2]))
                rest = rest[close + 1:]
            for token in rest:
                if token == ",":
                    continue
                name = self.ident(token)
                self.ranges[name] = width
                if head in ("input", "output", "inout"):
                    self.ports += self.expand(name, width)
        elif head == "assign":
            self.used.update(bit for bit in self.bits(tokens[1:]) if bit)
        else:
            self.instance(tokens)

    @staticmethod
    def expand(name, width):
        if width is None:
            return [name]
        step = -1 if width[0] >= width[1] else 1
        return [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]

    def bits(self, tokens):
        """Net bits of an expression, most significant first, None for a constant."""
        out = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ",", "=", "(", ")"):
                position += 1
                continue
            if token[0].isdigit() or token[0] == "'":
                size = token.split("'")[0] if "'" in token else ""
                out += [None] * (int(size) if size else 1)
                position += 1
                continue
            if not (token[0].isalpha() or token[0] in "_\\"):
                self.fail(f"cannot read the expression {' '.join(tokens)}")
            name = self.ident(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                parts = tokens[position + 2:close]
                if len(parts) == 1:
                    out.append(f"{name}[{parts[0]}]")
                elif len(parts) == 3 and parts[1] == ":":
                    out += self.expand(name, (int(parts[0]), int(parts[2])))
                else:
                    self.fail(f"cannot read the select in {' '.join(tokens)}")
                position = close + 1
            else:
                out += self.expand(name, self.ranges.get(name))
                position += 1
        return out

    def instance(self, tokens):
        cell = tokens[0]
        position = 1
        if position < len(tokens) and tokens[position] == "#":
            depth = 0
            position += 1
            while position < len(tokens):
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
                if depth == 0:
                    break
        if position + 1 >= len(tokens) or tokens[position + 1] != "(":
            self.fail(f"cannot read the statement {' '.join(tokens[:6])} ...")
        name = self.ident(tokens[position])
        connections = {}
        position += 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = self.ident(tokens[position + 1])
                depth = 0
                end = position + 2
                while end < len(tokens):
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                    if depth == 0:
                        break
                connections[pin] = self.bits(tokens[position + 3:end - 1])
                position = end
            elif tokens[position] in (",", ")"):
                position += 1
            else:
                self.fail(f"instance {name} has a connection by position")
        self.instances.append((cell, name, connections))
        for bits in connections.values():
            self.used.update(bit for bit in bits if bit)


def port_nets(spef, module):
    """The nets of a partition's ports, by port name."""
    found = {}
    for net in spef.nets():
        for fields in net.conn:
            if fields[0] == "*P":
                port = unescape(spef.translate(spef.resolve(fields[1])))
                if port in found:
                    raise StitchError(f"{spef.path} line {net.line}: port {port} of {module} is on two nets")
                found[port] = net
    return found


def write_flat(out, top, top_spef, top_netlist, levels, instances, sources, log):
    """Write the flat SPEF, returning the number of joined nets and of boundary nets."""
    top_source = Source(top_spef)
    out.write('*SPEF "ieee 1481-1999"\n')
    out.write(f'*DESIGN "{top_spef.design}"\n')
    out.write(f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n')
    out.write('*VENDOR "Caruaru-PSR"\n*PROGRAM "spef_stitch.py"\n*VERSION "1"\n')
    out.write(f"*DESIGN_FLOW {top_spef.flow}\n")
    out.write(f"*DIVIDER {DIVIDER}\n*DELIMITER {DELIMITER}\n*BUS_DELIMITER {BUS}\n")
    for key, (unit, _) in UNITS.items():
        out.write(f"*{key} 1 {unit}\n")

    # Write the top's names, then each copy's under its instance path
    out.write("\n*NAME_MAP\n")
    for index, name in top_spef.names.items():
        out.write(f"*{index} {top_spef.translate(name)}\n")
    for copy, source in sources.items():
        for index, name in source.spef.names.items():
            out.write(f"*{index + source.offset} {copy}{DIVIDER}{source.spef.translate(name)}\n")
    out.write("\n*PORTS\n")
    for fields in top_spef.ports:
        out.write(f"{top_spef.translate(fields[0])} {' '.join(fields[1:])}\n")
    out.write("\n")

    # Stream the top's own nets and keep those that reach a partition pin
    boundary = []
    pins = {}
    for net in top_spef.nets():
        reached = []
        for fields in net.conn:
            if fields[0] == "*I":
                cut = unescaped_find(fields[1], top_spef.delimiter)
                base = top_spef.resolve(fields[1][:cut])
                if base in instances:
                    reached.append((base, unescape(top_spef.translate(fields[1][cut + 1:]))))
        if not reached:
            write_net(out, [(top_source, net)])
            continue
        for copy, pin in reached:
            if pin not in levels[instances[copy]][3]:
                raise StitchError(f"{top_spef.path} line {net.line}: {instances[copy]} has no port {pin}")
            pins[(copy, pin)] = net
        boundary.append(net)
    log(f"spef_stitch: {top_spef.design}, {len(boundary)} nets reach a partition pin")

    # Every partition pin that the top netlist connects needs its top segment
    for cell, name, connections in top_netlist.instances:
        if name not in instances:
            continue
        if cell != instances[name]:
            raise StitchError(f"{top[0]}: {name} is a {cell}, not a {instances[name]}")
        netlist = levels[cell][1]
        for pin, bits in connections.items():
            port_bits = netlist.expand(pin, netlist.ranges.get(pin))
            if len(port_bits) != len(bits):
                raise StitchError(f"{top[0]}: {name}.{pin} has {len(bits)} bits, the port {len(port_bits)}")
            for port_bit, net_bit in zip(port_bits, bits):
                if net_bit and (name, port_bit) not in pins:
                    raise StitchError(f"{top[1]} has no net at {name}/{port_bit} (net {net_bit})")

    # Group each top net with the port nets it meets
    groups = {id(net): [(top_source, net)] for net in boundary}
    for copy, source in sources.items():
        meets = {}
        for port, net in levels[instances[copy]][4].items():
            entry = meets.setdefault(id(net), (net, set()))
            if (copy, port) in pins:
                entry[1].add(id(pins[(copy, port)]))
        for net, top_nets in meets.values():
            if len(top_nets) > 1:
                raise StitchError(f"{copy} connects {len(top_nets)} top nets through one net inside, "
                                  f"which is not supported")
            key = top_nets.pop() if top_nets else (copy, id(net))
            groups.setdefault(key, []).append((source, net))

    # Name each group after the top's segment and renumber the others' nodes into it
    # OpenSTA looks up a driver's parasitics under the top net, and it keeps a
    # coupling capacitance only on a node of the *D_NET's own net, so nodes
    # left under a partition's net name would lose their coupling.
    for members in groups.values():
        source, net = members[0]
        name = source.name(net.name)
        scale = 10 ** len(str(max(max(internal_ids(net, source.spef.delimiter)) for source, net in members)))
        for rank, (source, net) in enumerate(members[1:], 1):
            source.merged[net.name] = (name, rank * scale)

    # Stream each partition's inner nets once and write them for every copy
    for module, (spef, netlist, copies, ports, nets) in levels.items():
        count = 0
        for net in Spef(spef.path).nets():
            if not any(fields[0] == "*P" for fields in net.conn):
                for copy in copies:
                    write_net(out, [(sources[copy], net)])
                count += 1
        log(f"spef_stitch: {module}, {count} inner nets for each of {len(copies)} copies")

    joined = 0
    for members in groups.values():
        write_net(out, members)
        joined += len(members) > 1
    return joined, len(groups)


def stitch(top, partitions, output, log=print):
    """Write one flat SPEF.

    top is (netlist, spef) and partitions a list of (module, netlist, spef,
    [instance, ...]).
    """
    started = time.time()
    inputs = [top[0], top[1]] + [path for entry in partitions for path in entry[1:3]]
    if any(os.path.abspath(output) == os.path.abspath(path) for path in inputs):
        raise StitchError(f"the output {output} is one of the inputs")
    top_spef = Spef(top[1])
    top_netlist = Verilog(top[0], top_spef.design)
    log(f"spef_stitch: {top_spef.design}, {len(top_spef.names)} names")

    # Read each partition's header, ports and port nets
    levels = {}
    instances = {}
    for module, netlist_path, spef_path, copies in partitions:
        spef = Spef(spef_path)
        if spef.design != module:
            raise StitchError(f"{spef_path} is the SPEF of {spef.design}, not {module}")
        if spef.flow != top_spef.flow:
            raise StitchError(f"{spef_path} has *DESIGN_FLOW {spef.flow}, the top {top_spef.flow}")
        netlist = Verilog(netlist_path, module)
        ports = {unescape(spef.translate(fields[0])) for fields in spef.ports}
        missing = [port for port in netlist.ports if port not in ports]
        if missing:
            raise StitchError(f"{spef_path} lists no port {missing[0]} of its netlist ({len(missing)} missing)")
        nets = port_nets(spef, module)

        # Every port that a cell inside uses needs its parasitics
        lacking = [port for port in netlist.ports if port in netlist.used and port not in nets]
        if lacking:
            raise StitchError(f"{spef_path} has no net at port {lacking[0]}, which the netlist connects "
                              f"({len(lacking)} ports lack parasitics)")
        levels[module] = (spef, netlist, copies, ports, nets)
        for copy in copies:
            if copy in instances:
                raise StitchError(f"{copy} is given twice")
            instances[copy] = module
        log(f"spef_stitch: {module}, {len(spef.names)} names, {len(nets)} port nets, copies {' '.join(copies)}")

    # Number each copy's names after the top's
    reverse = {name: index for index, name in top_spef.names.items()}
    offset = max(top_spef.names, default=0)
    sources = {}
    for module, (spef, netlist, copies, ports, nets) in levels.items():
        for copy in copies:
            node = f"*{reverse[copy]}" if copy in reverse else copy
            sources[copy] = Source(spef, offset, copy, node)
            offset += max(spef.names, default=0)

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    if os.path.exists(output):
        os.remove(output)
    partial = output + ".partial"
    out = open(partial, "w", buffering=1 << 20)

    # Leave no partial file behind a failure
    try:
        joined, groups = write_flat(out, top, top_spef, top_netlist, levels, instances, sources, log)
    except BaseException:
        out.close()
        os.remove(partial)
        raise
    out.close()
    os.replace(partial, output)
    log(f"spef_stitch: {joined} nets joined across partition pins, {groups - joined} left as one segment, "
        f"{time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, required=True, metavar=("NETLIST", "SPEF"))
    parser.add_argument("--partition", nargs="+", action="append", default=[],
                        help="module, netlist, SPEF and the module's instances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    partitions = []
    for entry in args.partition:
        if len(entry) < 4:
            parser.error("--partition needs a module, a netlist, a SPEF and at least one instance")
        partitions.append((entry[0], entry[1], entry[2], entry[3:]))
    try:
        stitch(args.top, partitions, args.out)
    except StitchError as error:
        print(f"spef_stitch: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
