#!/usr/bin/env python3
# Scan flush simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
LEVELS = ["psr_lane", "psr_hash", "psr_top"]

# Chain numbers of each partition at the top pins, as psr_top connects them
PARTITION_CHAINS = [
    ("u_lane0", "psr_lane", 0),
    ("u_lane1", "psr_lane", 4),
    ("u_hash", "psr_hash", 8),
    ("u_lane2", "psr_lane", 12),
    ("u_lane3", "psr_lane", 16),
]
CLOCK_PORTS = {"clk", "ring_clk"}
HIGH_PORTS = {"test_mode", "scan_en", "rst_n", "ring_rst_n"}
PEEKS = 32
MARGIN = 8
SLICE = 4096


class Chain:
    def __init__(self, number, scan_in, scan_out, instance=""):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.instance = instance
        self.flops = []

    def path(self, flop):
        return f"{self.instance}/{flop}" if self.instance else flop


def fail(message):
    print(f"scan_flush: {message}")
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


def default_results(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = []
    counts = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            header = re.match(r"chain (\d+) (?:\S+ )?scan_in\[(\d+)\] scan_out\[(\d+)\](?: (\d+))?$", line)
            if header:
                chain = Chain(int(header.group(1)), int(header.group(2)), int(header.group(3)))
                if header.group(4) is not None:
                    counts[chain.number] = int(header.group(4))
                chains.append(chain)
            elif not chains:
                fail(f"{path}:{number}: flop before the first chain line")
            else:
                chains[-1].flops.append(unescape(line))
    if not chains:
        fail(f"{path} holds no chain")
    for chain in chains:
        if not chain.flops:
            fail(f"{path}: chain {chain.number} has no flop")
        if chain.number in counts and counts[chain.number] != len(chain.flops):
            fail(f"{path}: chain {chain.number} declares {counts[chain.number]} flops and lists {len(chain.flops)}")
    return chains


def read_netlist(path, module):
    ports = []
    flops = set()
    instances = {}
    inside = False
    port_line = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    instance_line = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as source:
        for line in source:
            if not inside:
                found = re.match(r"\s*module\s+([\w$]+)", line)
                inside = bool(found) and found.group(1) == module
                continue
            if line.startswith("endmodule"):
                break
            declaration = port_line.match(line)
            if declaration:
                direction, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                for name in names.split(","):
                    ports.append((direction, width, name.strip()))
                continue
            instance = instance_line.match(line)
            if instance and instance.group(1) not in ("module", "wire", "assign"):
                cell, name = instance.groups()
                name = name[1:] if name.startswith("\\") else name
                instances[name] = cell
                if cell.startswith("SDFH"):
                    flops.add(name)
    if not ports:
        fail(f"{path} has no module {module}")
    return ports, flops, instances


def compare_flops(label, netlist_flops, chain_flops):
    listed = set(chain_flops)
    problems = 0
    if len(listed) != len(chain_flops):
        print(f"  FAIL  {label}: {len(chain_flops) - len(listed)} flops are listed twice")
        problems += 1
    missing = sorted(netlist_flops - listed)
    unknown = sorted(listed - netlist_flops)
    if missing:
        print(f"  FAIL  {label}: {len(missing)} scan flops of the netlist are in no chain, first {missing[0]}")
        problems += 1
    if unknown:
        fail(f"{label}: {len(unknown)} chain entries are not scan flops of the netlist, first {unknown[0]}")
    if not problems:
        print(f"  ok    {label}: {len(netlist_flops)} scan flops, every one in exactly one chain")
    return problems


def prbs(length):
    # PRBS23, x^23 + x^18 + 1
    state = 0x7FFFFF
    bits = []
    for _ in range(length):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def build_streams(chains, width):
    longest = max(len(chain.flops) for chain in chains)
    fill = longest + PEEKS
    gap = longest + MARGIN
    cycles = fill + gap + width + longest + MARGIN
    spacing = cycles + 1000
    source = prbs(spacing * width + fill)
    streams = {}
    markers = {}
    for chain in chains:
        offset = spacing * chain.scan_in
        stream = source[offset:offset + fill] + [0] * (cycles - fill)
        markers[chain.number] = fill + gap + chain.scan_in
        stream[markers[chain.number]] = 1
        streams[chain.number] = stream
    return streams, markers, fill, cycles


def write_testbench(path, module, ports, chains, width, cycles, fill):
    lines = ["// Scan flush testbench", "", "`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    lines.append(f"    logic clock = 1'b0;")
    lines.append(f"    logic [{width - 1}:0] scan_in;")
    lines.append(f"    wire [{width - 1}:0] scan_out;")
    lines.append(f"    logic [{width - 1}:0] stream [0:{cycles - 1}];")
    flops = [(chain.instance, flop) for chain in chains for flop in chain.flops]
    lines.append(f"    wire [{len(flops) - 1}:0] peek;")
    lines.append("    integer output_file;")
    lines.append("    integer cycle;")
    lines.append("")

    # Tap the state of every chain flop
    for index, (instance, flop) in enumerate(flops):
        scope = f"\\{instance} ." if instance else ""
        lines.append(f"    assign peek[{index}] = dut.{scope}\\{flop} .QN;")
    lines.append("")

    # Connect the ports
    # Both resets are held released. test_mode hands them straight to the
    # registers, and a scan flop in shift ignores its D input.
    connections = []
    for direction, port_width, name in ports:
        if name in CLOCK_PORTS:
            value = "clock"
        elif name in HIGH_PORTS:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{max(port_width, 1)}'b0"
        else:
            value = ""
        connections.append(f"        .{name}({value})")
    lines.append(f"    {module} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")

    # Shift the streams and record the outputs after every edge
    lines += [
        "    initial begin",
        '        $readmemb("stream.mem", stream);',
        '        output_file = $fopen("flush.out", "w");',
        "        scan_in = stream[0];",
        "        #5;",
        '        $fwrite(output_file, "O %b\\n", scan_out);',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            scan_in = stream[cycle];",
        "            #2 clock = 1'b1;",
        "            #5 clock = 1'b0;",
        "            #3;",
        '            $fwrite(output_file, "O %b\\n", scan_out);',
        f"            if (cycle + 1 > {fill - PEEKS} && cycle + 1 <= {fill}) begin",
        '                $fwrite(output_file, "P ");',
    ]
    # Print the taps in slices, because Verilator limits one argument to 8192 bits
    for high in range(len(flops) - 1, -1, -SLICE):
        low = max(high - SLICE + 1, 0)
        lines.append(f'                $fwrite(output_file, "%b", peek[{high}:{low}]);')
    lines += [
        '                $fwrite(output_file, "\\n");',
        "            end",
        "        end",
        "        $fclose(output_file);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return flops


def write_cell_models(work, liberty_dir):
    commands = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {threshold} TT Liberty file in {liberty_dir}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as target:
        target.write("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script], work, "yosys cell models")
    return models


def run(command, work, label):
    log = os.path.join(work, re.sub(r"\W+", "_", label) + ".log")
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as output:
            tail = output.readlines()[-20:]
        print("".join(tail), end="")
        fail(f"{label} failed with status {status}, see {log}")
    print(f"  {label} done in {time.time() - start:.0f} s")


def simulate(simulator, work, sources, threads):
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            fail("verilator is not installed")
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_flush_tb",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-UNOPTFLAT", "-CFLAGS", "-O1", "--Mdir", "obj", "-o", "scan_flush_sim"] + sources
        run(command, work, "verilator build")
        run([os.path.join(work, "obj", "scan_flush_sim")], work, "simulation")
    else:
        if shutil.which("iverilog") is None:
            fail("iverilog is not installed")
        run(["iverilog", "-g2012", "-o", "scan_flush.vvp", "-s", "scan_flush_tb"] + sources, work, "icarus build")
        run(["vvp", "-n", "scan_flush.vvp"], work, "simulation")


def read_records(path, width, flop_count):
    outputs = []
    peeks = []
    with open(path) as source:
        for line in source:
            kind, bits = line.split()
            if kind == "O":
                if len(bits) != width:
                    fail(f"{path}: output record of {len(bits)} bits, {width} expected")
                outputs.append(bits[::-1])
            else:
                if len(bits) != flop_count:
                    fail(f"{path}: flop record of {len(bits)} bits, {flop_count} expected")
                peeks.append((len(outputs) - 1, bits[::-1]))
    return outputs, peeks


def check_chain(chain, stream, marker, outputs, peeks, first_flop):
    length = len(chain.flops)
    inverted = length % 2
    last = len(outputs) - 1
    problems = 0

    # Compare every recorded bit once the chain is full
    wrong = [edge for edge in range(length, last + 1)
             if outputs[edge][chain.scan_out] != str(stream[edge - length] ^ inverted)]
    if wrong:
        print(f"  FAIL  chain {chain.number}: {len(wrong)} of {last + 1 - length} shifted bits wrong, "
              f"first after edge {wrong[0]}")
        problems += 1

    # Count the edges until the marker comes out
    background = outputs[marker][chain.scan_out]
    arrival = next((edge for edge in range(marker + 1, last + 1)
                    if outputs[edge][chain.scan_out] != background), None)
    if arrival is None:
        print(f"  FAIL  chain {chain.number}: the marker never reached scan_out[{chain.scan_out}] "
              f"within {last - marker} cycles")
        problems += 1
    else:
        measured = arrival - marker
        seen_inverted = outputs[arrival][chain.scan_out] == "0"
        if measured != length or background not in "01" or seen_inverted != bool(inverted):
            print(f"  FAIL  chain {chain.number}: marker after {measured} cycles, "
                  f"{'inverted' if seen_inverted else 'not inverted'}, "
                  f"{length} flops predict {length} cycles, {'inverted' if inverted else 'not inverted'}")
            problems += 1

    # Check that each flop holds the bit of its place in the chain file
    misplaced = []
    for position, flop in enumerate(chain.flops):
        index = first_flop + position
        for edge, bits in peeks:
            expected = stream[edge - 1 - position] ^ ((position + 1) % 2)
            if bits[index] != str(expected):
                misplaced.append((position, flop))
                break
    if misplaced:
        position, flop = misplaced[0]
        print(f"  FAIL  chain {chain.number}: {len(misplaced)} flops do not hold the bits of their place, "
              f"first {chain.path(flop)} at place {position}")
        problems += 1

    if not problems:
        print(f"  ok    chain {chain.number}: scan_in[{chain.scan_in}] to scan_out[{chain.scan_out}], "
              f"marker after {length} cycles, {'inverted' if inverted else 'not inverted'}, "
              f"{length} flops in order")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan flush of a final netlist through every chain")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--chains", help="chain order file of the level")
    parser.add_argument("--lane-netlist", help="psr_lane final netlist, for psr_top")
    parser.add_argument("--lane-chains", help="psr_lane chain order file, for psr_top")
    parser.add_argument("--hash-netlist", help="psr_hash final netlist, for psr_top")
    parser.add_argument("--hash-chains", help="psr_hash chain order file, for psr_top")
    parser.add_argument("--work", help="build folder of the simulation")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    level = arguments.level
    # Every level reorders its chains by clock leaf after the tree. The ECO
    # top writes its chains, in that order, to scan_chains.txt.
    chain_name = "scan_chains_clock.txt"
    netlist = arguments.netlist or os.path.join(default_results(level), "6_final.v")
    chain_file = arguments.chains or os.path.join(default_results(level), chain_name)
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", level))
    models = os.path.join(ROOT, "tb", "scan_models.v")
    print(f"Scan flush of {level}")
    print(f"  netlist {netlist}")
    print(f"  chains  {chain_file}")
    require(netlist, "netlist")
    require(chain_file, "chain file")
    require(models, "cell model file")
    if not os.path.isdir(arguments.liberty_dir):
        fail(f"Liberty folder {arguments.liberty_dir} is missing")
    if shutil.which("yosys") is None:
        fail("yosys is not installed")

    # Read the chains and the netlists
    print("Reading chains and netlists")
    problems = 0
    ports, netlist_flops, instances = read_netlist(netlist, level)
    chains = read_chains(chain_file)
    problems += compare_flops(level, netlist_flops, [flop for chain in chains for flop in chain.flops])
    sources = [netlist]
    if level == "psr_top":
        partitions = {
            "psr_lane": (arguments.lane_netlist or os.path.join(default_results("psr_lane"), "6_final.v"),
                         arguments.lane_chains or os.path.join(default_results("psr_lane"), "scan_chains_clock.txt")),
            "psr_hash": (arguments.hash_netlist or os.path.join(default_results("psr_hash"), "6_final.v"),
                         arguments.hash_chains or os.path.join(default_results("psr_hash"), "scan_chains_clock.txt")),
        }
        for module, (partition_netlist, partition_chains) in partitions.items():
            print(f"  {module} netlist {partition_netlist}")
            print(f"  {module} chains  {partition_chains}")
            require(partition_netlist, f"{module} netlist")
            require(partition_chains, f"{module} chain file")
            _, partition_flops, _ = read_netlist(partition_netlist, module)
            problems += compare_flops(module, partition_flops,
                                      [flop for chain in read_chains(partition_chains) for flop in chain.flops])
            sources.append(partition_netlist)

        # Hang every partition chain on its top pins
        for instance, module, base in PARTITION_CHAINS:
            if instances.get(instance) != module:
                fail(f"{netlist} has no {module} {instance}")
            for chain in read_chains(partitions[module][1]):
                top_chain = Chain(base + chain.number, base + chain.scan_in, base + chain.scan_out, instance)
                top_chain.flops = chain.flops
                chains.append(top_chain)
        chains.sort(key=lambda chain: chain.number)

    # Check the pins of the chains
    width = next((port_width for direction, port_width, name in ports if name == "scan_in"), 0)
    out_width = next((port_width for direction, port_width, name in ports if name == "scan_out"), 0)
    if width == 0 or width != out_width:
        fail(f"{level} has scan_in of {width} bits and scan_out of {out_width} bits")
    pins_in = sorted(chain.scan_in for chain in chains)
    pins_out = sorted(chain.scan_out for chain in chains)
    if pins_in != list(range(width)) or pins_out != list(range(width)):
        print(f"  FAIL  the chains use scan_in {pins_in} and scan_out {pins_out} of {width} pins")
        problems += 1
    else:
        print(f"  ok    {len(chains)} chains on scan_in[{width - 1}:0] and scan_out[{width - 1}:0]")
    flop_total = sum(len(chain.flops) for chain in chains)
    print(f"  {flop_total} flops, chains of {min(len(chain.flops) for chain in chains)} "
          f"to {max(len(chain.flops) for chain in chains)}")

    # Write the testbench and its stimulus
    os.makedirs(work, exist_ok=True)
    for name in ("flush.out", "stream.mem"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    streams, markers, fill, cycles = build_streams(chains, width)
    with open(os.path.join(work, "stream.mem"), "w") as target:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain in chains:
                word[chain.scan_in] = str(streams[chain.number][cycle])
            target.write("".join(reversed(word)) + "\n")
    testbench = os.path.join(work, "scan_flush_tb.sv")
    flops = write_testbench(testbench, level, ports, chains, width, cycles, fill)
    print(f"Testbench {testbench}, {cycles} shift cycles")

    # Build the cell models and simulate
    print("Building cell models from Liberty")
    cells = write_cell_models(work, arguments.liberty_dir)
    print(f"Simulating with {arguments.simulator}")
    simulate(arguments.simulator, work, [cells, models] + [os.path.abspath(source) for source in sources]
             + [testbench], arguments.threads)

    # Check every chain
    records = os.path.join(work, "flush.out")
    if not os.path.isfile(records):
        fail(f"the simulation wrote no {records}")
    outputs, peeks = read_records(records, width, len(flops))
    if len(outputs) != cycles + 1 or len(peeks) != PEEKS:
        fail(f"{records} holds {len(outputs)} output and {len(peeks)} flop records, "
             f"{cycles + 1} and {PEEKS} expected")
    print("Checking chains")
    first_flop = 0
    for chain in chains:
        problems += check_chain(chain, streams[chain.number], markers[chain.number], outputs, peeks, first_flop)
        first_flop += len(chain.flops)

    if problems:
        print(f"scan_flush: {level} FAIL, {problems} problems")
        sys.exit(1)
    print(f"scan_flush: {level} PASS, {len(chains)} chains, {flop_total} flops")


if __name__ == "__main__":
    main()
