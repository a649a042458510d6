#!/usr/bin/env python3

import argparse
import json
import sys

WRAPPERS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": "sram_512x32",
    "sky130_sram_1kbyte_1rw1r_32x256_8": "sram_256x32",
}
EXPECTED = {"sram_512x32": 7, "sram_256x32": 1}
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_"
GATE_PINS = {"CLK": "clk", "GATE": "enable", "SCE": "test_enable", "GCLK": "clk_gated"}

parser = argparse.ArgumentParser(description="every SRAM macro of the design behind the port 0 clock gate of its wrapper")
parser.add_argument("netlist", help="the elaborated RTL as JSON, with its hierarchy kept")
parser.add_argument("--top", default="cittern_nav")
arguments = parser.parse_args()

modules = json.load(open(arguments.netlist))["modules"]
if arguments.top not in modules:
    sys.exit(f"error: {arguments.netlist} has no module {arguments.top}")


def base(name):
    return name.split("$")[0]


def port_bits(module, port):
    return modules[module]["ports"][port]["bits"] if port in modules[module]["ports"] else None


# a gate module must be the kit's gate cell alone, wired to its own ports, which the latch model stands for
def gate_faults(module):
    cells = list(modules[module]["cells"].values())
    if len(cells) != 1 or not cells[0]["type"].startswith(GATE_CELL):
        return [f"{module} holds {', '.join(cell['type'] for cell in cells) or 'no cell'}, not one {GATE_CELL}* cell"]
    return [f"{module}: {pin} of the gate cell is not on port {port}"
            for pin, port in GATE_PINS.items() if cells[0]["connections"][pin] != port_bits(module, port)]


# the wrapper's macro must take clk0 from the gate, and the gate its clock from the wrapper's clk
def wrapper_faults(path, module, macro):
    cells = modules[module]["cells"]
    gate = cells.get("macro_gate")
    if gate is None or base(gate["type"]) != "clock_gate":
        return [f"{path}: no clock_gate named macro_gate"]
    faults = []
    if macro["connections"]["clk0"] != gate["connections"]["clk_gated"]:
        faults.append(f"{path}: clk0 of the macro is not the output of macro_gate")
    if gate["connections"]["clk"] != port_bits(module, "clk"):
        faults.append(f"{path}: macro_gate is not clocked by the wrapper's clk")
    return faults + gate_faults(gate["type"])


rows = []
faults = []


def walk(module, path):
    for name, cell in modules[module]["cells"].items():
        instance = f"{path}.{name}" if path else name
        if cell["type"] in WRAPPERS:
            wrapper = base(module)
            rows.append((path, wrapper, cell["type"]))
            if name != "macro" or wrapper != WRAPPERS[cell["type"]]:
                faults.append(f"{instance}: {cell['type']} sits in {wrapper}, not as macro in {WRAPPERS[cell['type']]}")
            else:
                faults.extend(wrapper_faults(path, module, cell))
        elif cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
            walk(cell["type"], instance)


walk(arguments.top, "")

print(f"{'instance':36} {'wrapper':12} macro")
for path, wrapper, macro in sorted(rows):
    print(f"{path:36} {wrapper:12} {macro}")

counts = {wrapper: sum(1 for row in rows if row[1] == wrapper) for wrapper in EXPECTED}
if counts != EXPECTED:
    faults.append(f"wrapper instances {counts}, expected {EXPECTED}")

for fault in faults:
    print(f"error: {fault}")
if faults:
    sys.exit(1)
print(f"{len(rows)} macros, each clocked through the macro_gate of its own wrapper")
