#!/usr/bin/env python3

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SIGNAL_LAYERS = {"met2", "met3"}
OBSTRUCTION_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLIES = ("vccd1", "vssd1")

# Port arcs of the timing view, timed as the top level reads it, against the block's own timing,
# in ns. Both count from the clock edge at the pin, with no slew at the inputs and no load outside.
# The view's checks carry the derates of the constraints but not the clock uncertainty, which the
# top level adds, so the block's figure is taken without it.
UNCERTAINTY = {("ka_lane_clk", "setup"): 0.35, ("core_clk", "setup"): 0.40, ("scan_clk", "setup"): 0.40,
               ("ka_lane_clk", "hold"): 0.05, ("core_clk", "hold"): 0.05, ("scan_clk", "hold"): 0.05}
TOLERANCE = 0.010
CELLS = ("instances", "taps", "fill")
TIMED = CELLS + ("unannotated",)
AGREEMENT = 0.0005


class CheckError(Exception):
    pass


def view_name(design, mode, corner):
    return f"{design}_{corner}" if mode == "func" else f"{design}_{mode}_{corner}"


def liberty_pins(path):
    with open(path) as file:
        text = file.read()
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not library:
        raise CheckError(f"{path} has no library name")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    return library.group(1), cells[0], set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))


def read_counts(path, first, keys, timed=True):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        lines = [line.split() for line in file]
    if not lines or lines[0] != first or lines[-1] != ["end"]:
        raise CheckError(f"{path}: no header line or no end line")
    counts = {}
    arcs = {}
    for index, words in enumerate(lines[1:-1], 2):
        try:
            if len(words) == 2 and words[0] in ("instances", "taps", "fill", "unannotated"):
                counts[words[0]] = int(words[1])
            elif len(words) == 5 and words[0] == "arc" and timed:
                arcs[tuple(words[1:4])] = float(words[4])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{index}: unparsed line")
    if set(counts) != set(keys):
        raise CheckError(f"{path}: lacks its cell counts")
    if timed and not arcs:
        raise CheckError(f"{path}: lacks its arcs")
    return counts, arcs


def check_netlists(folder, mode, corner, faults):
    database, _ = read_counts(os.path.join(folder, f"database_{mode}_{corner}.rpt"),
                              ["corner", corner, mode, "database"], TIMED)
    netlist, _ = read_counts(os.path.join(folder, f"netlist_{mode}_{corner}.rpt"),
                             ["corner", corner, mode, "netlist"], TIMED)
    physical, _ = read_counts(os.path.join(folder, "physical.rpt"), ["netlist", "physical"], CELLS, timed=False)
    for kind in ("instances", "taps", "fill"):
        if physical[kind] != database[kind]:
            faults.append(f"the netlist with physical cells has {physical[kind]} {kind}, the database {database[kind]}")
    logical = database["instances"] - database["taps"] - database["fill"]
    if (netlist["instances"], netlist["taps"], netlist["fill"]) != (logical, 0, 0):
        faults.append(f"the netlist has {netlist['instances']} instances, the database {logical} without taps and fill")
    if netlist["unannotated"] != database["unannotated"]:
        faults.append(f"{mode} {corner}: {netlist['unannotated']} drivers of the netlist lack parasitics, "
                      f"{database['unannotated']} of the database")
    return database


def read_lef(path):
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO (\S+)\s.*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no macro with a size")
    name, width, height, body = macro.group(1), float(macro.group(2)), float(macro.group(3)), macro.group(4)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        shapes = []
        for port in re.finditer(r"LAYER (\S+) ;\s+((?:RECT[^;]*;\s*)+)", match.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(2)):
                shapes.append((port.group(1), *map(float, rect)))
        use = re.search(r"USE (\w+)", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return name, width, height, pins, layers


def edge_of(shape, width, height):
    _, left, bottom, right, top = shape
    sides = {"west": left <= 0.0, "east": right >= width, "south": bottom <= 0.0, "north": top >= height}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else None


def netlist_ports(path):
    module = None
    bits = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if module is None and words[:1] == ["module"]:
                module = words[1]
            elif words[:1] in (["input"], ["output"]):
                match = re.fullmatch(r"(?:\[(\d+):(\d+)\] )?(\S+);", " ".join(words[1:]))
                if not match:
                    raise CheckError(f"{path}: unparsed port line: {line.strip()}")
                if match.group(1):
                    high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                    bits.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
                else:
                    bits.add(match.group(3))
            elif words[:1] == ["wire"]:
                break
    if module is None or not bits:
        raise CheckError(f"{path} has no module header or no ports")
    return module, bits


def read_abstract_route(path, faults):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        lines = [line.split() for line in file]
    if not lines or lines[0] != ["abstract", "top"] or lines[-1] != ["end"]:
        raise CheckError(f"{path}: no header line or no end line")
    routed = 0
    for index, words in enumerate(lines[1:-1], 2):
        if len(words) == 2 and words[0] == "violations" and words[1].isdigit():
            if int(words[1]):
                faults.append(f"routing to the abstract left {words[1]} violations")
        elif len(words) == 4 and words[0] == "pin" and words[2] == "wire" and words[3] in ("0", "1"):
            if words[3] == "1":
                routed += 1
            else:
                faults.append(f"no wire reached the abstract's pin {words[1]}")
        else:
            raise CheckError(f"{path}:{index}: unparsed line")
    if routed == 0:
        faults.append("no pin of the abstract was routed")
    return routed


def check_views(args, faults):
    design, lef_width, lef_height, lef_pins, obstructions = read_lef(args.lef)
    module, netlist_bits = netlist_ports(args.netlist)
    if module != design:
        faults.append(f"the netlist holds {module}, the abstract {design}")
    signals = {name for name, (use, _) in lef_pins.items() if use == "SIGNAL"}
    if signals != netlist_bits:
        faults.append(f"abstract and netlist ports differ: {sorted(signals ^ netlist_bits)[:6]}")
    sides = {}
    for name in sorted(signals):
        shapes = lef_pins[name][1]
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        layers = {shape[0] for shape in shapes}
        if not layers <= SIGNAL_LAYERS:
            faults.append(f"pin {name} lies on {sorted(layers)}")
        side = edge_of(shapes[0], lef_width, lef_height)
        if side not in ("west", "north", "south"):
            faults.append(f"pin {name} is not on the west, north or south edge")
        sides[side] = sides.get(side, 0) + 1
    for supply in SUPPLIES:
        if supply not in lef_pins:
            faults.append(f"the abstract has no {supply} pin")
            continue
        shapes = lef_pins[supply][1]
        ends = {edge_of(shape, lef_width, lef_height) for shape in shapes}
        if {shape[0] for shape in shapes} != {"met5"} or ends != {"west", "east"}:
            faults.append(f"{supply} is not on met5 at the west and east strap ends")
    for layer in OBSTRUCTION_LAYERS:
        if layer not in obstructions:
            faults.append(f"the abstract has no obstruction on {layer}")
    routed = read_abstract_route(os.path.join(args.handoff, "check", "abstract.rpt"), faults)
    print(f"abstract {design} {lef_width} x {lef_height} um: {len(signals)} signal pins "
          f"(west {sides.get('west', 0)}, north {sides.get('north', 0)}, south {sides.get('south', 0)}), "
          f"obstructions on {' '.join(sorted(obstructions))}, "
          + ", ".join(f"{supply} {len(lef_pins.get(supply, ('', []))[1])} met5 ends" for supply in SUPPLIES)
          + f", {routed} pins routed from a top level")
    return design, signals


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the block's own timing")
    parser.add_argument("--handoff", required=True, help="folder with the views and check/ reports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()
    faults = []
    rows = []
    try:
        design, signals = check_views(args, faults)
        folder = os.path.join(args.handoff, "check")
        for mode in MODES:
            for corner in CORNERS:
                name = view_name(design, mode, corner)
                view = os.path.join(args.handoff, f"{name}.lib")
                if not os.path.isfile(view):
                    raise CheckError(f"{view} is missing")
                library, cell, pins = liberty_pins(view)
                if library != name:
                    faults.append(f"{view} holds the library {library}")
                if cell != design:
                    faults.append(f"{view} holds the cell {cell}")
                if pins != signals:
                    faults.append(f"{view} and the abstract have different pins")
                counts = check_netlists(folder, mode, corner, faults)
                reports = {source: read_counts(os.path.join(folder, f"{source}_{mode}_{corner}.rpt"),
                                               ["corner", corner, mode, source],
                                               TIMED if source != "view" else ())[1]
                           for source in ("database", "netlist", "view")}
                database = reports["database"]
                if set(database) != set(reports["netlist"]) or set(database) != set(reports["view"]):
                    raise CheckError(f"{mode} {corner}: the database, netlist and view reports time different arcs")
                print(f"{mode} {corner}: {counts['instances']} instances ({counts['taps']} taps, "
                      f"{counts['fill']} fill) in the database and the netlist with physical cells, "
                      f"{counts['instances'] - counts['taps'] - counts['fill']} in the netlist, "
                      f"{counts['unannotated']} drivers without parasitics in both")
                for key in sorted(database):
                    port, clock, kind = key
                    netlist = reports["netlist"][key]
                    if abs(database[key] - netlist) > AGREEMENT:
                        faults.append(f"{mode} {corner} {port} {kind}: netlist {netlist:.3f}, "
                                      f"database {database[key]:.3f}")
                    check = kind.split("_")[0]
                    block = database[key] - (UNCERTAINTY[(clock, check)] if check in ("setup", "hold") else 0.0)
                    model = reports["view"][key]
                    difference = model - block
                    verdict = "pass" if abs(difference) <= TOLERANCE else "MISS"
                    if verdict != "pass":
                        faults.append(f"{mode} {corner} {port} {kind}: view {model:.3f}, block {block:.3f}")
                    rows.append((mode, corner, port, clock, kind, model, block, difference, verdict))
    except (CheckError, OSError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    header = ("Mode", "Corner", "Port", "Clock", "Arc", "View (ns)", "Block (ns)", "Difference", "Result")
    table = [header] + [(mode, corner, f"``{port}``", f"``{clock}``", kind, f"{model:.3f}", f"{block:.3f}",
                         f"{difference:+.3f}", verdict)
                        for mode, corner, port, clock, kind, model, block, difference, verdict in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print()
    if args.run:
        print(f"Timing view against the block, {args.run}")
        print()
    print(rule)
    for index, row in enumerate(table):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()
    for mode in MODES:
        for corner in CORNERS:
            worst = max((row for row in rows if row[:2] == (mode, corner)), key=lambda row: abs(row[7]), default=None)
            if worst:
                print(f"largest difference {mode} {corner}: {worst[7]:+.4f} ns, {worst[2]} {worst[4]}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"{len(faults)} fault{'s' if len(faults) != 1 else ''}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
