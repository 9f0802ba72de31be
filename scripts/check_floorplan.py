#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
UTILIZATION = {"psr_lane": 48.0, "psr_hash": 46.0}
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 28.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Check:
    def __init__(self, listed=()):
        self.failures = 0
        self.passes = 0
        self.misses = 0
        self.listed = set(listed)

    def expect(self, condition, message, key=None):
        if condition:
            self.passes += 1
            print(f"  ok    {message}")
        elif key in self.listed:
            self.misses += 1
            print(f"  FAIL  {message} (a listed miss, {key} in signoff/pending)")
        else:
            self.failures += 1
            print(f"  FAIL  {message}")
        return condition


# Own misses stand in signoff/pending under keys without a colon
def listed_misses(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and ":" not in fields[0] and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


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


def expand(name):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_file(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "group":
                groups.append({"side": words[1], "layer": words[2], "pins": []})
            elif not groups:
                raise SystemExit(f"{path}: pin {line} comes before any group")
            else:
                groups[-1]["pins"] += expand(line)
    return groups


def box_um(box, unit):
    return [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]


def check_pins(check, block, unit, groups):
    print("Pins")
    die = box_um(block.getDieArea(), unit)
    named = set()
    for group in groups:
        side, layer, pins = group["side"], group["layer"], group["pins"]
        along = []
        for name in pins:
            named.add(name)
            bterm = block.findBTerm(name)
            if bterm is None:
                check.expect(False, f"{name} is a port")
                continue
            shapes = [(box.getTechLayer().getName(), box_um(box, unit))
                      for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not shapes:
                check.expect(False, f"{name} is placed")
                continue
            shape_layer, (left, bottom, right, top) = shapes[0]
            edge = {"north": abs(top - die[3]) < 1e-3, "south": abs(bottom - die[1]) < 1e-3,
                    "west": abs(left - die[0]) < 1e-3, "east": abs(right - die[2]) < 1e-3}[side]
            if not edge or shape_layer != layer:
                check.expect(False, f"{name} on the {side} edge on {layer} (found {shape_layer} "
                             f"at {left:.3f} {bottom:.3f})")
                continue
            along.append((left + right) / 2 if side in ("north", "south") else (bottom + top) / 2)
        in_order = all(later > earlier for earlier, later in zip(along, along[1:]))
        check.expect(len(along) == len(pins) and in_order,
                     f"{len(pins)} pins {pins[0]} to {pins[-1]} on the {side} edge on {layer}, in order")
    ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    check.expect(not (ports - named), f"every port is in the pin file ({len(ports - named)} left out)")


def check_macros(check, block, unit, halo):
    print("SRAMs")
    core = box_um(block.getCoreArea(), unit)
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    keepouts = []
    for inst in srams:
        name = inst.getName()
        left, bottom, right, top = box_um(inst.getBBox(), unit)
        orient = inst.getOrient()
        check.expect(orient in ("R0", "MX", "MY"), f"{name} is mirrored only ({orient})")
        # The fakeram pins lie on the master's west edge, so R0 and MX face west
        pins_face = "east" if orient in ("MY", "R180") else "west"
        logic_side = "east" if (left + right) / 2 < (core[0] + core[2]) / 2 else "west"
        check.expect(pins_face == logic_side, f"{name} turns its pin edge {pins_face}, towards the logic")
        flush = abs(left - core[0]) < 1e-3 or abs(right - core[2]) < 1e-3
        check.expect(flush, f"{name} is flush with the west or east core edge")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is fixed")
        keepouts.append((name, left - halo[0], bottom - halo[1], right + halo[0], top + halo[1]))
    intruders = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        left, bottom, right, top = box_um(inst.getBBox(), unit)
        for name, k_left, k_bottom, k_right, k_top in keepouts:
            if left < k_right - 1e-3 and right > k_left + 1e-3 and bottom < k_top - 1e-3 and top > k_bottom + 1e-3:
                intruders[name] = intruders.get(name, 0) + 1
    for name, *_ in keepouts:
        check.expect(name not in intruders,
                     f"no cell within the {halo[0]} x {halo[1]} um keep-out of {name} ({intruders.get(name, 0)} found)")
    return srams


# Standard cells and taps over the core less the SRAMs, fill and decap left out
def utilization(block, unit, srams):
    core = box_um(block.getCoreArea(), unit)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = sum((inst.getMaster().getWidth() / unit) * (inst.getMaster().getHeight() / unit) for inst in srams)
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        cell_area += (master.getWidth() / unit) * (master.getHeight() / unit)
    return 100.0 * cell_area / (core_area - sram_area), cell_area, core_area - sram_area


# Count and area of standard cells by threshold voltage, without fill,
# decap and taps
def threshold_voltages(block, unit):
    count = {}
    area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        if match:
            count[match.group(1)] = count.get(match.group(1), 0) + 1
            area[match.group(1)] = area.get(match.group(1), 0.0) + \
                (master.getWidth() / unit) * (master.getHeight() / unit)
    return count, area


def check_area(check, block, unit, level, srams):
    print("Area and cells")
    value, cell_area, free_area = utilization(block, unit, srams)
    target = UTILIZATION[level]
    check.expect(abs(value - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {value:.1f}% within {UTILIZATION_TOLERANCE} points of {target}% "
                 f"({cell_area:.0f} um2 of cells and taps over {free_area:.0f} um2)",
                 key=f"{level}_utilization")
    vt_count, _ = threshold_voltages(block, unit)
    cells = sum(vt_count.values())
    slvt = 100.0 * vt_count.get("SL", 0) / max(cells, 1)
    check.expect(slvt <= SLVT_LIMIT, f"SLVT {slvt:.1f}% of {cells} cells, at most {SLVT_LIMIT}%")
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|ASYNC|DHL|DLL)", inst.getMaster().getName())]
    check.expect(not plain, f"every register is a scan flop ({len(plain)} are not)")
    gates = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    check.expect(gates and all(name == "ICGx2_ASAP7_75t_R" for name in gates),
                 f"{len(gates)} clock gates kept as ICGx2_ASAP7_75t_R")


def follow(net, seen):
    # Loads of a net, looking through buffers and inverters
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    loads += follow(output.getNet(), seen)
        else:
            loads.append(("iterm", iterm))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            loads.append(("port", bterm))
    return loads


def check_chains(check, block, count):
    print("Scan chains")
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    for chain in range(count):
        source = block.findBTerm(f"scan_in[{chain}]")
        sink = f"scan_out[{chain}]"
        if source is None or source.getNet() is None:
            check.expect(False, f"scan_in[{chain}] drives a chain")
            continue
        net, length, last, ended = source.getNet(), 0, None, False
        while net is not None and length <= len(flops):
            loads = follow(net, set())
            shift = [term for kind, term in loads if kind == "iterm" and term.getMTerm().getName() == "SI"]
            ports = [term.getName() for kind, term in loads if kind == "port"]
            if sink in ports:
                ended = True
                break
            if len(shift) != 1:
                break
            flop = shift[0].getInst()
            if flop.getName() in chained:
                break
            chained.add(flop.getName())
            last = flop.getName()
            length += 1
            net = flop.findITerm("QN").getNet()
        check.expect(ended and length > 0, f"chain {chain} runs from scan_in[{chain}] through {length} flops to {sink}")
        if last is not None:
            # psr_sync names its first register stage1
            check.expect(not re.search(r"\.stage1(\\?\[|\$)", last),
                         f"chain {chain} does not end on a synchronizer's first stage")
    check.expect(chained == flops, f"every scan flop is on a chain ({len(flops - chained)} left out)")


def check_layers(check, block, settings):
    print("Layers")
    top_signal = settings["MAX_ROUTING_LAYER"]
    check.expect(top_signal == "M6", f"signal routing stops at M6 (MAX_ROUTING_LAYER = {top_signal})")
    highest = LAYERS.index("M6")
    above = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
             if LAYERS.index(box.getTechLayer().getName()) > highest]
    check.expect(not above, f"no pin above M6 ({len(above)} found)")
    supply = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
    check.expect(supply == {"M6"}, f"supply pins on M6 ({', '.join(sorted(supply)) or 'none'})")
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    wires.add(wire.getTechLayer().getName())
    check.expect(all(LAYERS.index(layer) <= highest for layer in wires),
                 f"power grid on {', '.join(sorted(wires))}, none above M6")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("--db", help="placed database (default: the flow's 3_place.odb of LEVEL)")
    parser.add_argument("--pins", help="pin file (default flow/LEVEL/pins.txt)")
    args = parser.parse_args()
    path = args.db or os.path.join(ROOT, "build", args.level, "results", "asap7", args.level, "base", "3_place.odb")
    pins = args.pins or os.path.join(ROOT, "flow", args.level, "pins.txt")

    settings = flow_settings(args.level, ["MAX_ROUTING_LAYER", "PSR_SCAN_CHAINS", "PSR_SRAM_HALO_X",
                                          "PSR_SRAM_HALO_Y", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    print(f"Checking {path} against {pins}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    check = Check(listed_misses(os.path.join(ROOT, "signoff", "pending")))
    halo = (float(settings["PSR_SRAM_HALO_X"]), float(settings["PSR_SRAM_HALO_Y"]))
    print("Settings")
    check.expect((settings["MACRO_ROWS_HALO_X"], settings["MACRO_ROWS_HALO_Y"]) ==
                 (settings["PSR_SRAM_HALO_X"], settings["PSR_SRAM_HALO_Y"]),
                 "tap rows keep the SRAM keep-out")
    check_pins(check, block, unit, read_pin_file(pins))
    srams = check_macros(check, block, unit, halo)
    check_area(check, block, unit, args.level, srams)
    check_chains(check, block, int(settings["PSR_SCAN_CHAINS"]))
    check_layers(check, block, settings)

    print(f"{check.passes} passed, {check.failures} failed, {check.misses} listed misses")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
