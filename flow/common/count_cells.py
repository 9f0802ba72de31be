#!/usr/bin/env python3
# Synthesis cell count

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Print one CSV row of cell counts from a Yosys stat report.")
    parser.add_argument("level")
    parser.add_argument("stat", help="reports/synth_stat.txt of the run")
    parser.add_argument("--parameters", default="", help="parameter overrides of the run")
    parser.add_argument("--command", default="", help="command that made the run")
    parser.add_argument("--header", action="store_true")
    args = parser.parse_args()

    counts = {}
    with open(args.stat) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\w+|fakeram\w+)\s*$", line)
            if match:
                counts[match.group(3)] = counts.get(match.group(3), 0) + int(match.group(1))
            area = re.match(r"\s+Chip area for module .*: ([0-9.]+)", line)
            if area:
                chip_area = float(area.group(1))

    cells = sum(number for name, number in counts.items() if "ASAP7" in name)
    buffers = sum(number for name, number in counts.items() if re.match(r"(BUF|INV|HB)", name))
    ties = sum(number for name, number in counts.items() if name.startswith("TIE"))
    flops = sum(number for name, number in counts.items() if re.match(r"(DFF|SDF|ASYNC)", name))
    gates = sum(number for name, number in counts.items() if name.startswith("ICG"))
    srams = sum(number for name, number in counts.items() if name.startswith("fakeram"))
    sram_area = srams * 16.72 * 84.0
    if args.header:
        print("level,parameters,cells,buffers_and_inverters,logic_cells,flops,clock_gates,srams,"
              "cell_area_um2,command")
    print(f"{args.level},{args.parameters or 'default'},{cells},{buffers},{cells - buffers - ties},{flops},"
          f"{gates},{srams},{chip_area - sram_area:.0f},{args.command}")


if __name__ == "__main__":
    main()
