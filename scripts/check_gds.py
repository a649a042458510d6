#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

# sky130 metal layers met2 to met5 and their pin and drawing datatypes
PIN_LAYERS = (69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="the merged layout holds every cell it places")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro that must be merged in")
    args = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"error: the top cells are {tops}, not {args.top}", file=sys.stderr)
        return 2
    top = layout.cell(args.top)

    # A cell that is placed but has neither shapes nor children was not merged.
    empty = []
    placed = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        placed[cell.name] = cell
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    faults = [f"{name} is placed but empty" for name in sorted(empty)]
    for macro in args.macro:
        if macro not in placed:
            faults.append(f"{macro} is not placed")
    # Every pin shape needs drawn metal under it, or the top level's wires stop short of it.
    pins = 0
    for metal in PIN_LAYERS:
        pin_index = layout.find_layer(metal, PIN_DATATYPE)
        drawing_index = layout.find_layer(metal, DRAWING_DATATYPE)
        if pin_index is None:
            continue
        pin_shapes = db.Region(top.shapes(pin_index))
        pins += pin_shapes.count()
        if drawing_index is None or not (pin_shapes - db.Region(top.shapes(drawing_index))).is_empty():
            faults.append(f"pin shapes on layer {metal}/{PIN_DATATYPE} lack drawn metal under them")
    if pins == 0:
        faults.append("the top cell has no pin shapes")

    standard = [name for name in placed if name.startswith("sky130_fd_sc_hd__") or name.startswith("sky130_ef_sc_hd__")]
    instances = sum(1 for _ in top.each_inst())
    print(f"{args.gds}: top {args.top}, {instances} instances, {len(placed)} cells placed, "
          f"{len(standard)} standard cells, {pins} pin shapes, macros {' '.join(sorted(args.macro))}")
    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
