#!/usr/bin/env python3
"""Top outline from the partition sizes."""

import argparse
import re
import sys

# One row of partitions with a channel on every side: six vertical channels,
# one north and one south. The north and south channels set the height, and
# the die is twice as wide as high, which leaves the rest of the width to the
# vertical channels. The targets stay below 12 um because the macros are
# snapped to the routing grid, which can widen a channel by 0.1 um.
CHANNEL = 11.9
ROW = ["psr_lane", "psr_lane", "psr_hash", "psr_lane", "psr_lane"]

# Rows stop four rows short of the die edge, so that the outermost rails still
# take their vias to the M7 straps.
CORE_MARGIN = 1.08


def macro_size(lef_path, name):
    text = open(lef_path).read()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"outline: no SIZE for {name} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_lef")
    parser.add_argument("hash_lef")
    parser.add_argument("--core", action="store_true", help="print the core instead of the die")
    parser.add_argument("--report", action="store_true", help="print the derivation")
    args = parser.parse_args()

    sizes = {"psr_lane": macro_size(args.lane_lef, "psr_lane"),
             "psr_hash": macro_size(args.hash_lef, "psr_hash")}
    height = max(sizes[name][1] for name in ROW) + 2 * CHANNEL
    used = sum(sizes[name][0] for name in ROW)

    # round down to the row height (0.27 um) and the placement site (0.054 um)
    height = round((height + 1e-6) // 0.27 * 0.27, 3)
    # narrow partitions would widen the vertical channels, so the die then
    # gives up a little of its 2:1 shape instead
    width = min(2 * height, used + (len(ROW) + 1) * CHANNEL)
    width = round((width + 1e-6) // 0.054 * 0.054, 3)
    vertical = (width - used) / (len(ROW) + 1)
    if vertical < 6.0:
        sys.exit(f"outline: a 2:1 die leaves {vertical:.2f} um vertical channels for {used:.3f} um of partitions")

    if args.report:
        for name, (w, h) in sizes.items():
            print(f"{name}: {w:.3f} x {h:.3f} um")
        print(f"die: {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
        print(f"channels: {CHANNEL} um north and south, {vertical:.3f} um between partitions")
    elif args.core:
        print(f"{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}")
    else:
        print(f"0 0 {width:.3f} {height:.3f}")


if __name__ == "__main__":
    main()
