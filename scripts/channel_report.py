#!/usr/bin/env python3
"""Channel cut counts from the top-level global route."""

# Run it with OpenROAD's Python, which has the odb module:
#   openroad -python scripts/channel_report.py DATABASE [--out FILE]

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

try:
    import odb
except ImportError:
    sys.exit("channel_report: run under 'openroad -python', which provides odb")


def net_kind(net):
    """Name the interface a net belongs to by the pins it reaches."""
    kinds = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if not master.isBlock():
            continue
        pin = iterm.getMTerm().getName()
        where = iterm.getInst().getName().replace("u_", "")
        if re.match(r"(in_|s\d_)", pin):
            kinds.append(f"stream to {where}")
        elif pin.startswith("dec"):
            kinds.append("decision")
        elif pin.startswith("rd_"):
            kinds.append("scanout")
        elif pin.startswith("st_"):
            kinds.append("status")
        else:
            kinds.append("test and reset")
    if kinds:
        return sorted(kinds)[0]
    for bterm in net.getBTerms():
        return "port " + re.sub(r"\d*_.*|\[.*", "", bterm.getName())
    return "top logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--out", help="report file (default: print only)")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("channel_report: the database holds no global route")
    print(f"channel_report: read {args.database}")

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getBBox().xMin())
    die = block.getDieArea()
    top = max(inst.getBBox().yMax() for inst in partitions)
    bottom = min(inst.getBBox().yMin() for inst in partitions)
    channels = {"north": (top, die.yMax()), "south": (die.yMin(), bottom)}
    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getDirection() == "HORIZONTAL"
              and layer.getRoutingLevel() <= 7]

    # Cut lines on gcell edges, at each side of each partition
    edges_x = list(grid.getGridX())
    cuts = []
    for inst in partitions:
        box = inst.getBBox()
        west = max(x for x in edges_x if x <= box.xMin())
        east = min(x for x in edges_x if x >= box.xMax())
        cuts.append((f"west of {inst.getName()}", west))
        cuts.append((f"east of {inst.getName()}", east))

    # Horizontal guide spans of every signal net
    spans = defaultdict(list)
    kinds = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            layer = guide.getLayer()
            if layer.getDirection() != "HORIZONTAL":
                continue
            box = guide.getBox()
            spans[net.getName()].append((box.xMin(), box.xMax(), (box.yMin() + box.yMax()) // 2, layer.getName()))
        if net.getName() in spans:
            kinds[net.getName()] = net_kind(net)
    print(f"channel_report: {len(spans)} nets with horizontal guides")

    lines = []
    worst = {}
    for channel, (low, high) in channels.items():
        y_first = grid.getYIdx(low + 1)
        y_last = grid.getYIdx(high - 1)
        lines.append(f"{channel.capitalize()} channel, {(high - low) / dbu:.2f} um")
        lines.append("")
        header = f"{'cut':<20} {'x um':>8} {'nets':>6} " + " ".join(f"{layer.getName() + ' use/cap':>13}" for layer in layers) + "  kinds"
        lines.append(header)
        for name, x in cuts:
            crossing = {}
            for net_name, net_spans in spans.items():
                for left, right, middle, layer_name in net_spans:
                    if left < x < right and low <= middle <= high:
                        crossing[net_name] = kinds[net_name]
                        break
            column = grid.getXIdx(x + 1)
            usage = []
            for layer in layers:
                used = sum(grid.getUsage(layer, column, row) for row in range(y_first, y_last + 1))
                capacity = sum(grid.getCapacity(layer, column, row) for row in range(y_first, y_last + 1))
                usage.append(f"{used:>6.0f}/{capacity:<6.0f}")
            counted = Counter(crossing.values())
            kind_text = ", ".join(f"{kind} {count}" for kind, count in counted.most_common())
            lines.append(f"{name:<20} {x / dbu:>8.2f} {len(crossing):>6} " + " ".join(f"{text:>13}" for text in usage) + "  " + kind_text)
            if len(crossing) > worst.get(channel, ("", -1))[1]:
                worst[channel] = (name, len(crossing))
        lines.append("")

        # Overflow and crowded gcells over the whole channel
        overflow = []
        crowded = []
        for layer in layers:
            total = 0
            full = 0
            count = 0
            for row in range(y_first, y_last + 1):
                for column in range(len(edges_x) - 1):
                    used = grid.getUsage(layer, column, row)
                    capacity = grid.getCapacity(layer, column, row)
                    total += max(0, used - capacity)
                    if capacity > 0:
                        count += 1
                        full += used >= 0.9 * capacity
            overflow.append(f"{layer.getName()} {total:.0f}")
            crowded.append(f"{layer.getName()} {100.0 * full / max(count, 1):.1f}%")
        lines.append(f"Overflow in the {channel} channel: " + ", ".join(overflow))
        lines.append(f"Gcells at 90% or more of capacity: " + ", ".join(crowded))
        lines.append(f"Worst cut of the {channel} channel: {worst[channel][0]}, {worst[channel][1]} nets")
        lines.append("")

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
        print(f"channel_report: wrote {args.out}")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
