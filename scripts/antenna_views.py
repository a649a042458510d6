#!/usr/bin/env python3
"""Run-time LEF views with the gate areas that the antenna checks need.

cells: the kit's cell LEF without a gate area on the pins of antenna cells. The kit gives the
diode's pin a gate area equal to its diffusion area, which the router's checker adds to the gate
area of every net that carries a diode.

macro: an SRAM LEF with ANTENNAGATEAREA on each input pin, the sum of width times length times
multiplier of every transistor gate that the pin reaches in the kit's SPICE netlist of the macro.
"""

import argparse
import re
import sys


def read_cards(path):
    cards = []
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip("\n")
            if line.startswith("+") and cards:
                cards[-1] += " " + line[1:]
            elif line.strip() and not line.lstrip().startswith("*"):
                cards.append(line)
    return cards


def read_subcircuits(path):
    subcircuits = {}
    name = None
    for card in read_cards(path):
        words = card.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1].lower()
            ports = [word.lower() for word in words[2:] if "=" not in word]
            subcircuits[name] = {"ports": ports, "devices": []}
        elif keyword == ".ends":
            name = None
        elif name is not None and keyword[0] in "xm":
            subcircuits[name]["devices"].append(words)
    return subcircuits


def parameters(words):
    found = {}
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            found[key.lower()] = float(value)
    return found


def is_transistor(model):
    return model.startswith("sky130_fd_pr__") and ("fet" in model)


# gate area seen from each port of a subcircuit, in um2
def port_gate_areas(name, subcircuits, known):
    if name in known:
        return known[name]
    areas = {}
    for words in subcircuits[name]["devices"]:
        nodes = [word.lower() for word in words[1:] if "=" not in word]
        model = nodes[-1]
        nodes = nodes[:-1]
        if is_transistor(model):
            values = parameters(words)
            area = values["w"] * values["l"] * values.get("m", 1.0)
            areas[nodes[1]] = areas.get(nodes[1], 0.0) + area
        elif model in subcircuits:
            inner = port_gate_areas(model, subcircuits, known)
            for port, node in zip(subcircuits[model]["ports"], nodes):
                if port in inner:
                    areas[node] = areas.get(node, 0.0) + inner[port]
        else:
            raise SystemExit(f"{name}: unknown device model {model}")
    known[name] = {port: areas[port] for port in subcircuits[name]["ports"] if port in areas}
    return known[name]


def write_cells(source, target):
    antenna_cell = False
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                antenna_cell = False
            elif words[:1] == ["CLASS"] and "ANTENNACELL" in words:
                antenna_cell = True
            if antenna_cell and words[:1] == ["ANTENNAGATEAREA"]:
                continue
            out.write(line)


def write_macro(source, spice, target, report):
    with open(source) as lef:
        lines = lef.readlines()
    macro = next(line.split()[1] for line in lines if line.split()[:1] == ["MACRO"])
    subcircuits = read_subcircuits(spice)
    if macro.lower() not in subcircuits:
        raise SystemExit(f"{spice} has no subcircuit {macro}")
    areas = port_gate_areas(macro.lower(), subcircuits, {})

    pin = None
    missing = []
    written = []
    with open(target, "w") as out:
        for line in lines:
            words = line.split()
            out.write(line)
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"]:
                area = areas.get(pin.lower())
                if not area:
                    missing.append(pin)
                    continue
                indent = re.match(r"\s*", line).group(0)
                out.write(f"{indent}ANTENNAGATEAREA {area:.4f} ;\n")
                written.append((pin, area))
    if missing:
        raise SystemExit(f"{macro}: no transistor gate behind input pins {' '.join(missing)}")
    with open(report, "w") as out:
        for pin, area in written:
            out.write(f"{pin} {area:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    views = parser.add_subparsers(dest="view", required=True)
    cells = views.add_parser("cells")
    cells.add_argument("lef")
    cells.add_argument("out")
    macro = views.add_parser("macro")
    macro.add_argument("lef")
    macro.add_argument("spice")
    macro.add_argument("out")
    macro.add_argument("--report", required=True, help="pin and gate area, one a line")
    arguments = parser.parse_args()
    if arguments.view == "cells":
        write_cells(arguments.lef, arguments.out)
    else:
        write_macro(arguments.lef, arguments.spice, arguments.out, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
