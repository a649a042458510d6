#!/usr/bin/env python3

import argparse
import re
import sys

EDGES = ("west", "north", "south")


def main():
    parser = argparse.ArgumentParser(description="pin map of the abstract by edge, in pin order")
    parser.add_argument("lef")
    parser.add_argument("--note", required=True, help="where the abstract comes from")
    args = parser.parse_args()
    with open(args.lef) as file:
        text = file.read()
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        print(f"error: {args.lef} has no macro size", file=sys.stderr)
        return 2
    width, height = float(size.group(1)), float(size.group(2))

    pins = {edge: [] for edge in EDGES}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        if "USE SIGNAL" not in match.group(2):
            continue
        rects = re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", match.group(2))
        if len(rects) != 1:
            print(f"error: pin {match.group(1)} has {len(rects)} shapes", file=sys.stderr)
            return 2
        layer, left, bottom, right, top = rects[0][0], *map(float, rects[0][1:])
        if left <= 0.0:
            edge, order, place = "west", -(bottom + top) / 2, (bottom + top) / 2
        elif top >= height:
            edge, order, place = "north", (left + right) / 2, (left + right) / 2
        elif bottom <= 0.0:
            edge, order, place = "south", (left + right) / 2, (left + right) / 2
        else:
            print(f"error: pin {match.group(1)} is not on the west, north or south edge", file=sys.stderr)
            return 2
        pins[edge].append((order, place, match.group(1), layer))

    # Neighbouring bits of one bus, in rising or falling order, are written as one row.
    rows = []
    for edge in EDGES:
        for _, place, name, layer in sorted(pins[edge]):
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            bit = int(bus.group(2)) if bus else None
            last = rows[-1] if rows else None
            if bus and last and last["edge"] == edge and last["bus"] == bus.group(1) and last["layer"] == layer:
                step = bit - last["low"]
                if step in (1, -1) and last["step"] in (0, step):
                    last.update(low=bit, step=step, end=place)
                    continue
            rows.append(dict(edge=edge, bus=bus.group(1) if bus else name, high=bit, low=bit, step=0, layer=layer,
                             start=place, end=place))

    table = [("Edge", "Pins", "Layer", "First (um)", "Last (um)")]
    for row in rows:
        if row["high"] is None:
            name = row["bus"]
        elif row["high"] == row["low"]:
            name = f"{row['bus']}[{row['high']}]"
        else:
            name = f"{row['bus']}[{row['high']}:{row['low']}]"
        table.append((row["edge"], f"``{name}``", row["layer"], f"{row['start']:.2f}", f"{row['end']:.2f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    print(f".. {args.note}")
    print()
    print(rule)
    for index, row in enumerate(table):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
