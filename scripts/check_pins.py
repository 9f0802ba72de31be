#!/usr/bin/env python3
"""Placed pin order check."""

# Run it with OpenROAD's Python, which has the odb module:
#   openroad -python scripts/check_pins.py PIN_FILE DATABASE

import argparse
import os
import sys

try:
    import odb
except ImportError:
    sys.exit("check_pins: run under 'openroad -python', which provides odb")


def read_pin_file(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or fields[0] not in ("north", "west", "south", "east"):
                sys.exit(f"check_pins: {path}:{number}: expected 'edge order pin layer'")
            rows.append((fields[0], int(fields[1]), fields[2], fields[3]))
    return rows


def placed_pins(block):
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(box, box.getTechLayer().getName()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            placed[bterm.getName()] = None
            continue
        box, layer = boxes[0]
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        distances = {
            "west": x - die.xMin(),
            "east": die.xMax() - x,
            "south": y - die.yMin(),
            "north": die.yMax() - y,
        }
        edge = min(distances, key=distances.get)
        placed[bterm.getName()] = (edge, x, y, layer)
    return placed


# Compare the placed pins with the pin file and return the faults
def compare(rows, block):
    placed = placed_pins(block)
    failures = []
    listed = {pin for _, _, pin, _ in rows}
    for name in sorted(set(placed) - listed):
        failures.append(f"port {name} is not in the pin file")
    for name in sorted(listed - set(placed)):
        failures.append(f"pin {name} is no port of the design")

    # Edge and layer of every pin
    for edge, _, pin, layer in rows:
        where = placed.get(pin)
        if pin not in placed:
            continue
        if where is None:
            failures.append(f"{pin} is not placed")
        elif where[0] != edge or where[3] != layer:
            failures.append(f"{pin} is on the {where[0]} edge on {where[3]}, listed {edge} on {layer}")

    # Order along each edge
    for edge in ("north", "south", "west", "east"):
        expected = [pin for pin_edge, _, pin, _ in sorted(rows, key=lambda row: (row[0], row[1]))
                    if pin_edge == edge and placed.get(pin)]
        if not expected:
            continue
        along = {"north": lambda pin: placed[pin][1], "south": lambda pin: placed[pin][1],
                 "west": lambda pin: -placed[pin][2], "east": lambda pin: -placed[pin][2]}[edge]
        found = sorted(expected, key=along)
        positions = [along(pin) for pin in found]
        if len(set(positions)) != len(positions):
            failures.append(f"two pins share a place on the {edge} edge")
        mismatches = [(index, want, got) for index, (want, got) in enumerate(zip(expected, found)) if want != got]
        for index, want, got in mismatches[:10]:
            failures.append(f"{edge} edge position {index}: expected {want}, placed {got}")
        if len(mismatches) > 10:
            failures.append(f"{edge} edge: {len(mismatches) - 10} more pins out of order")
        print(f"check_pins: {edge} edge, {len(expected)} pins, {len(mismatches)} out of order")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pin_file")
    parser.add_argument("database")
    args = parser.parse_args()

    rows = read_pin_file(args.pin_file)
    print(f"check_pins: {len(rows)} pins in {args.pin_file}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    print(f"check_pins: {len(placed_pins(block))} ports in {args.database}")
    failures = compare(rows, block)

    if failures:
        for failure in failures:
            print(f"check_pins: FAIL {failure}")
        # OpenROAD's Python turns sys.exit into a traceback, so leave directly
        sys.stdout.flush()
        os._exit(1)
    print("check_pins: placed pin order matches the pin file")


if __name__ == "__main__":
    main()
