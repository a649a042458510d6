#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

WEST_ORDER = [
    ("Ka lane", r"ka_lane_"),
    ("record stream", r"rec_"),
    ("core clock and reset", r"core_(clk|rst_n)$"),
    ("register port", r"reg_"),
    ("X lane", r"x_lane_"),
]
NORTH = r"exc_"
SOUTH = r"scan_"
SUPPLIES = ("vccd1", "vssd1")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
ORIENTATIONS = {"N": "R0", "FS": "MX"}


def read_settings(path):
    script = (
        "set ::env(BUILD) {%s}\n"
        "set ::env(PDK_ROOT) {%s}\n"
        "set ::env(FLOW_HOME) {%s}\n"
        "source {%s}\n"
        "foreach name [info globals] {\n"
        "    if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "    puts \"$name\\t[join [set ::$name] \\x1f]\"\n"
        "}\n"
    ) % (os.environ.get("BUILD", "build"), os.environ.get("PDK_ROOT", "/opt/pdk"),
         os.environ.get("FLOW_HOME", "/opt/orfs/flow"), os.path.abspath(path))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f")
    return settings


def scalar(settings, name):
    return " ".join(settings[name])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    section = None
    entry = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9])))
            elif re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                entry += " " + stripped
                if stripped.endswith(";"):
                    parse_entry(design, section, entry.strip())
                    entry = ""
    return design


def parse_entry(design, section, entry):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        name = re.match(r"- (\S+)", entry).group(1)
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        pins = []
        for port in re.split(r"\+ PORT", entry):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                box = [int(layer.group(i)) for i in range(2, 6)]
                pins.append((layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3]))
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][name] = {"net": net, "shapes": pins, "direction": direction.group(1) if direction else None}
    elif section == "NETS":
        name = re.match(r"- (\S+)", entry).group(1)
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
        if re.search(r"(ROUTED|NEW) met5 ", entry):
            design.setdefault("met5_nets", []).append(name)
    elif section == "BLOCKAGES":
        soft = "+ SOFT" in entry
        placement = entry.startswith("- PLACEMENT")
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append((placement, soft, tuple(int(n) for n in box)))


class Check:
    def __init__(self):
        self.failures = []
        self.figures = {}

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size is None or not component["master"].startswith("sky130_sram_"):
            continue
        units = design["units"]
        width, height = round(size[0] * units), round(size[1] * units)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def check_outline(check, design, settings, floorplan):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    ratio = float(scalar(settings, "die_ratio"))
    check.figures["die_um"] = [width, height]
    check.expect(abs(height / width - ratio) < 0.001,
                 f"die is {width:.2f} x {height:.2f} um, not {ratio}:1 with the long edge west")
    rows = design["rows"]
    if not check.expect(rows, "the layout has no rows"):
        return None
    site = round(float(scalar(settings, "site_width")) * units)
    row_height = round(float(scalar(settings, "row_height")) * units)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * site for r in rows), max(r[1] + row_height for r in rows))
    check.figures["core_um"] = [c / units for c in core]
    target = float(scalar(settings, "utilization"))
    start = float(floorplan.get("utilization", "nan"))
    check.figures["starting_utilization"] = start
    check.expect(abs(start - target) <= 0.01,
                 f"starting utilization {start:.3f} is not within one point of {target}")
    return core


def check_utilization(check, design, sizes, core):
    units = design["units"]
    area = 0.0
    missing = set()
    for component in design["components"].values():
        if re.search(r"__fill_\d+$", component["master"]):
            continue
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        area += size[0] * size[1]
    check.expect(not missing, f"no LEF size for {sorted(missing)[:5]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    check.figures["placed_utilization"] = area / core_area
    check.expect(area / core_area < 0.68, f"placed utilization {area / core_area:.3f} leaves too little room for routing")


def check_macros(check, design, sizes, settings, core):
    units = design["units"]
    boxes = macro_boxes(design, sizes)
    check.expect(len(boxes) == 8, f"{len(boxes)} macros in the layout, not 8")
    halo = round(float(scalar(settings, "macro_halo")) * units)
    grid = round(float(scalar(settings, "sram_grid")) * units)
    offset = round(float(scalar(settings, "sram_top_offset")) * units)
    row_height = round(float(scalar(settings, "row_height")) * units)
    for name, box in boxes.items():
        component = design["components"][name]
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        check.expect(component["orient"] in ORIENTATIONS, f"macro {name} is in {component['orient']}, not R0 or MX")
        check.expect(all(c % 5 == 0 for c in box), f"macro {name} is off the manufacturing grid")
        check.expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"macro {name} leaves the core")
        check.expect(abs((box[3] - offset) % grid) <= 20 or abs((box[3] - offset) % grid - grid) <= 20,
                     f"top edge of {name} is not {offset / units} um above a multiple of {grid / units} um")
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                check.expect(False, f"macros {name} and {other} overlap")

    # record column
    patterns = dict(zip(settings["record_macros"][0::2], settings["record_macros"][1::2]))
    column = {}
    for role, pattern in patterns.items():
        found = [n for n in boxes if fnmatch(n, pattern)]
        if check.expect(len(found) == 1, f"record macro {role} ({pattern}) matches {len(found)} macros"):
            column[role] = found[0]
    if len(column) != 6:
        return
    order = ["x_word2", "x_word1", "x_word0", "ka_word2", "ka_word1", "ka_word0"]
    bottoms = [boxes[column[role]][1] for role in order]
    check.expect(bottoms == sorted(bottoms), "the record column is not Ka1 to Ka3 then X1 to X3 from north to south")
    for role in order:
        box = boxes[column[role]]
        check.expect(box[2] == core[2], f"record macro {role} is not flush with the east edge of the core")
    end_gap = round(float(scalar(settings, "end_gap_least")) * units)
    grid = round(float(scalar(settings, "sram_grid")) * units)
    for gap, edge in ((core[3] - boxes[column["ka_word0"]][3], "north"), (boxes[column["x_word2"]][1] - core[1], "south")):
        check.expect(end_gap <= gap < end_gap + grid, f"the record column leaves {gap / units} um at the {edge} edge, "
                     f"not {end_gap / units} um to one SRAM grid step more")
    least = round(float(scalar(settings, "data_channel_least")) * units)
    channels = []
    for lower, upper in (("x_word2", "x_word1"), ("x_word0", "ka_word2"), ("ka_word1", "ka_word0")):
        low, high = design["components"][column[lower]], design["components"][column[upper]]
        check.expect(ORIENTATIONS.get(low["orient"]) == "MX" and ORIENTATIONS.get(high["orient"]) == "R0",
                     f"the data pins of {lower} and {upper} do not face their channel")
        gap = boxes[column[upper]][1] - boxes[column[lower]][3]
        channels.append((boxes[column[lower]][3], boxes[column[upper]][1]))
        check.expect(gap >= least, f"the channel between {lower} and {upper} is {gap / units:.1f} um")

    # filter stack
    history = [n for n in boxes if fnmatch(n, scalar(settings, "history_macro"))]
    state = [n for n in boxes if fnmatch(n, scalar(settings, "state_macro"))]
    if not (check.expect(len(history) == 1, "no single history macro") and check.expect(len(state) == 1, "no single state macro")):
        return
    history_box, state_box = boxes[history[0]], boxes[state[0]]
    check.expect(design["components"][history[0]]["orient"] == "N" and design["components"][state[0]]["orient"] == "FS",
                 "the data pins of the filter macros do not face their channel")
    check.expect((state_box[3], history_box[1]) == channels[1],
                 "the filter channel is not in line with the middle channel of the record column")
    setback = round(float(scalar(settings, "filter_setback")) * units)
    west_of_column = boxes[column["x_word0"]][0]
    check.expect(west_of_column - max(history_box[2], state_box[2]) >= setback,
                 "less than the set-back of standard cells between the filter macros and the record column")

    # keep-outs: every cell placed in the core and out of the halos, soft blockages over the channels
    for name, component in design["components"].items():
        if name in boxes or component["master"] not in sizes:
            continue
        if not check.expect(component["x"] is not None, f"cell {name} is not placed"):
            continue
        width, height = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))
        check.expect(core[0] <= cell[0] and core[1] <= cell[1] and cell[2] <= core[2] and cell[3] <= core[3],
                     f"cell {name} lies outside the core")
        for macro, box in boxes.items():
            if overlap(cell, (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)):
                check.expect(False, f"cell {name} lies in the halo of {macro}")
    soft = [box for placement, is_soft, box in design["blockages"] if placement and is_soft]
    for low, high in channels + [(state_box[3], history_box[1])]:
        check.expect(any(box[1] <= low and box[3] >= high for box in soft),
                     f"no soft blockage over the channel from {low / units:.1f} to {high / units:.1f} um")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def fnmatch(name, pattern):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    west = []
    for name, pin in design["pins"].items():
        if pin["net"] in SUPPLIES:
            for layer, px0, py0, px1, py1 in pin["shapes"]:
                check.expect(layer == "met5" and (px0 == x0 or px1 == x1), f"supply pin {name} is not on a met5 strap end at the west or east edge")
            continue
        if not check.expect(len(pin["shapes"]) == 1, f"port {name} has {len(pin['shapes'])} shapes"):
            continue
        layer, px0, py0, px1, py1 = pin["shapes"][0]
        check.expect(layer in SIGNAL_LAYERS, f"port {name} is on {layer}")
        clean = name.replace("\\", "")
        if re.match(NORTH, clean):
            check.expect(py1 == y1, f"exciter port {clean} is not on the north edge")
        elif re.match(SOUTH, clean):
            check.expect(py0 == y0 and px1 <= (x0 + x1) / 2, f"test port {clean} is not on the south edge, west half")
        else:
            group = [index for index, (_, pattern) in enumerate(WEST_ORDER) if re.match(pattern, clean)]
            if check.expect(group, f"port {clean} belongs to no interface"):
                check.expect(px0 == x0, f"port {clean} is not on the west edge")
                west.append((-(py0 + py1) / 2, group[0], clean))
    groups = [group for _, group, _ in sorted(west)]
    check.expect(groups == sorted(groups), "west edge pins are not in the order Ka lane, record stream, core clock and reset, register port, X lane")
    check.figures["west_pins"] = len(west)


def check_chains(check, design, chains_path):
    chains = {}
    with open(chains_path) as report:
        for line in report:
            words = line.split()
            if len(words) != 5:
                check.expect(False, f"unparsed scan chain line: {line.strip()}")
                continue
            index, domain, edge, first, name = words
            chains.setdefault(int(index), []).append((domain, edge, first == "1", name))
    domains = {index: {flop[0] for flop in flops} for index, flops in chains.items()}
    check.expect(sorted(chains) == list(range(10)), f"{len(chains)} scan chains, not 10")
    for index, flops in chains.items():
        check.expect(len(domains[index]) == 1, f"chain {index} crosses domains {sorted(domains[index])}")
        edges = [flop[1] for flop in flops]
        check.expect(edges == sorted(edges), f"chain {index} has a falling edge flop behind a rising edge one")
        check.expect(not flops[-1][2], f"chain {index} ends on the first stage of a synchronizer")
    core = [len(chains[i]) for i in chains if domains[i] == {"core"}]
    check.expect(len(core) == 8, f"{len(core)} core chains, not 8")
    check.expect(sorted(len(chains[i]) for i in chains if domains[i] != {"core"}) and
                 sorted(d for i in chains if domains[i] != {"core"} for d in domains[i]) == ["ka", "x"],
                 "not one chain in each lane domain")
    if core:
        check.expect(max(core) - min(core) <= 2, f"core chains are not balanced: {min(core)} to {max(core)} flops")
    check.figures["chain_lengths"] = [len(chains[i]) for i in sorted(chains)]

    # the layout wires each chain as the report lists it, through buffers that repair may have added
    net_of = {}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if pin in ("Q", "X", "Y") or (inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT"):
                driver[net] = (inst, pin)

    def source(net):
        inverted = False
        while net in driver:
            inst, pin = driver[net]
            master = design["components"].get(inst, {}).get("master", "")
            if inst != "PIN" and re.search(r"__(clk)?(buf|bufbuf|inv)_|__dlygate|__clkdlybuf|__dlymetal", master):
                inverted ^= "inv_" in master
                net = net_of.get((inst, "A"))
                continue
            return None if inverted else driver[net]
        return None

    for index, flops in chains.items():
        expected = ("PIN", f"scan_in[{index}]")
        for domain, edge, first, name in flops:
            found = source(net_of.get((name, "SCD")))
            if not check.expect(found == expected, f"chain {index}: the scan input of {name} does not come from {expected[0]} {expected[1]}"):
                break
            expected = (name, "Q")
        tail = source(net_of.get(("PIN", f"scan_out[{index}]")))
        check.expect(tail == expected, f"chain {index}: scan_out[{index}] is not driven by the last flop of the chain")


def check_routing_layers(check, design, settings):
    wired = design.get("met5_nets", [])
    check.expect(not wired, f"signal nets wired on met5: {wired[:5]}")
    for key in ("signal_layers", "clock_layers"):
        low, _, high = scalar(settings, key).partition("-")
        check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"{key} {scalar(settings, key)} leaves met1 to met4")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    floorplan = {}
    with open(arguments.floorplan) as report:
        for line in report:
            words = line.split()
            if len(words) == 2:
                floorplan[words[0]] = words[1]
    lefs = [scalar(settings, "tech_lef")] + settings["cell_lefs"] + [os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lef", m + ".lef")
        for m in (scalar(settings, "big_sram"), scalar(settings, "small_sram"))]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)

    check = Check()
    core = check_outline(check, design, settings, floorplan)
    if core:
        check_utilization(check, design, sizes, core)
        check_macros(check, design, sizes, settings, core)
    check_pins(check, design)
    check_chains(check, design, arguments.chains)
    check_routing_layers(check, design, settings)

    for name, value in check.figures.items():
        print(f"{name}: {json.dumps(value)}")
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump({"figures": check.figures, "failures": check.failures}, out, indent=1)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check:", "FAIL" if check.failures else "PASS")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
