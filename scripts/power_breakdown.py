#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

CLASSES = ("clock", "sequential", "combinational", "macro")
FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")
CHANNEL_PARENTS = ("u_ka", "u_x", "u_filter")
LOW_CHANGE = 0.10
ENABLED = re.compile(r"\$_(AL|S)?DFF(SR)?C?E_")
TREE_PARTS = (
    (r"core_clock_(trunk|spine)", "trunk"),
    (r"core_clock_tap_", "taps"),
    (r"core_clock_leaf_", "leaves"),
)
TOP_GROUPS = 30
PHYSICAL_ONLY = r"FILLER_|TAP_|DECAP_|PHY_"

FLOW_CELLS = (
    (r"FILLER_", "fill"),
    (r"TAP_", "well taps"),
    (r"ANTENNA_|antbuf\d|antload\d", "antenna diodes and buffers"),
    (r"rebuffer\d", "buffers of timing repair"),
    (r"hold\d", "hold cells"),
    (r"load_slew\d|max_cap\d|max_length\d|wire\d", "slew, load and length buffers"),
    (r"remap\d", "logic remapped by timing repair"),
    (r".*_input\d+$|.*_output\d+$|scan_out_buffer_", "port buffers"),
    (r".*_scan_clock_delay_", "lane scan clock delays"),
)


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return open(path)


# sign-off figures

def read_figures(run):
    path = os.path.join(run, "report.json")
    with opened(path) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise InputError(f"{path}: the report has no power check")
    figures = {}
    for name in FIGURES:
        entry = check.get("figures", {}).get(name)
        if not isinstance(entry, dict) or "value" not in entry:
            raise InputError(f"{path}: the power check has no figure {name} (status {check.get('status')})")
        figures[name] = number(str(entry["value"]), f"{path}: {name}")
    workload = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    return figures, check.get("status"), workload


def read_macro_power(limits):
    with opened(limits) as file:
        try:
            settings = tomllib.loads(file.read())
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{limits}: {error}")
    fixed = settings.get("power", {}).get("macro_mw", {})
    return {cell: number(str(value), f"{limits}: power.macro_mw.{cell}") for cell, value in fixed.items()}


# per-instance power and the sign-off classes

def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with opened(path) as file:
        for index, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            where = f"{path}:{index}"
            if index == 1:
                if words != header:
                    raise InputError(f"{where}: the header must be {' '.join(header)}")
                continue
            if len(words) != len(header) or not words[0] or not words[1]:
                raise InputError(f"{where}: unparsed line")
            internal, switching, leakage, total = (number(word, where) for word in words[2:])
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-18:
                raise InputError(f"{where}: the total is not the sum of its parts")
            if words[0] in instances:
                raise InputError(f"{where}: {words[0]} is listed twice")
            instances[words[0]] = (words[1], total)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_groups(run):
    path = os.path.join(run, "power", "clocks.log")
    groups = {}
    clocks = {}
    finished = False
    with opened(path) as file:
        for index, line in enumerate(file, 1):
            if line.startswith("GROUP "):
                words = line.split()
                if len(words) != 3 or words[1] not in ("sequential", "clock"):
                    raise InputError(f"{path}:{index}: unparsed line")
                groups[words[2]] = words[1]
            elif line.startswith("CLOCK "):
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"{path}:{index}: unparsed line")
                clocks[words[1]] = number(words[2], f"{path}:{index}")
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished or not groups:
        raise InputError(f"{path}: the timer's class listing did not finish")
    return groups, clocks


# cell library

class Cell:
    def __init__(self):
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.gate = False


def read_library(path, cells):
    cell = None
    pin = None
    with opened(path) as file:
        for line in file:
            text = line.strip()
            if found := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text):
                cell = cells.setdefault(found[1], Cell())
                pin = None
            elif cell is None:
                continue
            elif found := re.match(r'(pin|bus)\s*\(\s*"?([\w]+)', text):
                pin = found[2]
            elif found := re.match(r'direction\s*:\s*"?(\w+)', text):
                if pin is not None and found[1] in ("input", "output", "inout"):
                    cell.directions.setdefault(pin, found[1])
            elif re.match(r'clock\s*:\s*"?true', text):
                if pin is not None:
                    cell.clocks.add(pin)
            elif found := re.match(r'function\s*:\s*"([^"]*)"', text):
                if pin is not None:
                    cell.functions.setdefault(pin, found[1].replace(" ", ""))
            elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                cell.sequential = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell.gate = True


def read_libraries(run):
    path = os.path.join(run, "power", "power.tcl")
    with opened(path) as file:
        found = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", file.read())
    if not found:
        raise InputError(f"{path}: no list of libraries")
    cells = {}
    for library in re.findall(r'"([^"]+)"', found[1]):
        read_library(library, cells)
    return cells


# netlist

class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with opened(path) as file:
        text = file.read()
    instances = {}
    ports = {}
    start = 0
    for statement in text.split(";"):
        body = statement.strip()
        where = start
        start += len(statement) + 1
        if not body or body == "endmodule":
            continue
        keyword = body.split(None, 1)[0]
        if keyword in ("module", "wire", "endmodule"):
            continue
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"\[\d+:\d+\]", " ", body.split(None, 1)[1]).split(","):
                ports[plain(name)] = keyword
            continue
        found = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", body, re.S)
        if not found or keyword == "assign":
            raise InputError(f"{path}:{text.count(chr(10), 0, where) + 1}: unparsed statement '{body[:60]}'")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", found[3]):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [plain(net) for net in nets.strip("{}").split(",")]
            elif nets:
                pins[pin] = [plain(nets)]
        name = plain(found[2])
        instances[name] = Instance(name, found[1], pins)
    if not instances:
        raise InputError(f"{path}: no cell instances")
    return instances, ports


# toggle rates

def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    rates = {}
    setter = False
    with opened(path) as file:
        for index, line in enumerate(file, 1):
            if setter:
                continue
            if found := re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\n?', line):
                name = re.sub(r"\\(.)", r"\1", found[1])
                rate = number(found[2], f"{path}:{index}")
                duty = number(found[3], f"{path}:{index}")
                rates[name] = (rate, duty)
            elif line.startswith("foreach "):
                setter = True
            else:
                raise InputError(f"{path}:{index}: unparsed line")
    if not rates:
        raise InputError(f"{path}: no toggle rates")
    return rates


# design units

def unit_of(name):
    words = name.split(".")
    if len(words) < 2:
        return None
    if words[0] in CHANNEL_PARENTS and len(words) > 2:
        unit = f"{words[0]}.{words[1]}"
        return words[0] if words[1].endswith("_gate") else unit
    return words[0]


def flow_row(name):
    for pattern, label in FLOW_CELLS:
        if re.match(pattern, name):
            return f"flow: {label}"
    return None


class Design:
    def __init__(self, instances, ports, cells, power, groups, clocks):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.power = power
        self.groups = groups
        self.clocks = clocks
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise InputError(f"no library cell {instance.cell} (instance {instance.name})")
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise InputError(f"{instance.cell} has no pin {pin} (instance {instance.name})")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def cell(self, instance):
        return self.cells[instance.cell]

    def is_macro(self, instance):
        return instance.cell.startswith("sky130_sram_")

    def is_register(self, instance):
        cell = self.cell(instance)
        return cell.sequential and not cell.gate and not self.is_macro(instance)

    def output_nets(self, instance):
        cell = self.cell(instance)
        return [net for pin, nets in instance.pins.items() if cell.directions[pin] == "output" for net in nets]

    def input_nets(self, instance):
        cell = self.cell(instance)
        return [net for pin, nets in instance.pins.items() if cell.directions[pin] != "output" for net in nets]

    def is_buffer(self, instance):
        cell = self.cell(instance)
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        return cell.functions.get(outputs[0], "").strip("()") in (inputs[0], f"!{inputs[0]}")

    def watts(self, instance):
        return self.power[instance.name][1]

    def group(self, name):
        if name in self.instances and self.is_macro(self.instances[name]):
            return "macro"
        return self.groups.get(name, "combinational")


# clock tracing

def gate_name(instance):
    return re.sub(r"_copy_\d+$", "", instance.name)


class Tracer:
    def __init__(self, design):
        self.design = design
        self.known = {}

    def root_label(self, instance):
        for net in self.design.input_nets(instance):
            if self.design.ports.get(net) == "input" and self.design.clocks.get(net, 0) > 0:
                return net
        return instance.name

    def trace(self, net):
        design = self.design
        path = []
        seen = []
        while net not in self.known:
            seen.append((net, len(path)))
            driver = design.driver.get(net)
            if driver is None:
                self.known[net] = (net if design.ports.get(net) == "input" else f"undriven net {net}", [])
                seen.pop()
                break
            instance = driver[0]
            if design.cell(instance).gate:
                path.append(instance)
                net = instance.pins["CLK"][0]
            elif design.is_buffer(instance):
                path.append(instance)
                net = design.input_nets(instance)[0]
            else:
                self.known[net] = (self.root_label(instance), [instance])
                seen.pop()
                break
        root, upper = self.known[net]
        path += upper
        for first, depth in seen:
            self.known[first] = (root, path[depth:])
        gate = next((instance for instance in path if self.design.cell(instance).gate), None)
        return root, gate, path


# attribution of unnamed logic

class Attributor:
    def __init__(self, design, unit_of_instance):
        self.design = design
        self.unit_of_instance = unit_of_instance
        self.forward = {}
        self.backward = {}

    def endpoint_unit(self, instance):
        if self.design.is_register(instance) or self.design.is_macro(instance) or self.design.cell(instance).gate:
            return self.unit_of_instance.get(instance.name)
        return None

    def cone(self, net, memo, step):
        # iterative, since adder chains and buffer trees run deeper than the recursion limit
        stack = [(net, None)]
        while stack:
            current, found = stack.pop()
            if found is None:
                if current in memo:
                    continue
                memo[current] = frozenset()
                found = step(current)
                stack.append((current, found))
                stack.extend((other, None) for other in found[0] if other not in memo)
                continue
            neighbours, direct = found
            units = set(direct)
            for other in neighbours:
                units |= memo[other]
            memo[current] = frozenset(units)
        return memo[net]

    def forward_step(self, net):
        neighbours = []
        direct = set()
        if self.design.ports.get(net) == "output":
            direct.add("top")
        for instance, _ in self.design.loads.get(net, []):
            unit = self.endpoint_unit(instance)
            if unit is not None:
                direct.add(unit)
            elif not (self.design.is_register(instance) or self.design.is_macro(instance) or self.design.cell(instance).gate):
                neighbours += self.design.output_nets(instance)
        return neighbours, direct

    def backward_step(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return [], ({"top"} if self.design.ports.get(net) == "input" else set())
        instance = driver[0]
        unit = self.endpoint_unit(instance)
        if unit is not None:
            return [], {unit}
        if self.design.is_register(instance) or self.design.is_macro(instance) or self.design.cell(instance).gate:
            return [], set()
        return self.design.input_nets(instance), set()

    def attribute(self, instance):
        for net in self.design.output_nets(instance):
            unit = unit_of(net)
            if unit is not None and not re.match(r"core_clock_|clknet_", net):
                return unit, "output net name"
        forward = set()
        for net in self.design.output_nets(instance):
            forward |= self.cone(net, self.forward, self.forward_step)
        if len(forward) > 1:
            forward.discard("top")
        if len(forward) == 1:
            return next(iter(forward)), "registers driven"
        backward = set()
        for net in self.design.input_nets(instance):
            backward |= self.cone(net, self.backward, self.backward_step)
        if len(backward) > 1:
            backward.discard("top")
        if len(backward) == 1:
            return next(iter(backward)), "registers driving it"
        return None, "unattributed"


# tables

def table(title, headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    for index, row in enumerate(cells):
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    print("\n".join(lines))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def fraction(value):
    return "n/a" if value is None else f"{value:.3f}"


def class_of(name, cell, groups):
    return "macro" if cell.startswith("sky130_sram_") else groups.get(name, "combinational")


def rate_of(rates, pin):
    if pin not in rates:
        raise InputError(f"the activity has no toggle rate on {pin}")
    return rates[pin]


def class_table(figures, status, workload, power, groups, fixed):
    by_class = defaultdict(float)
    macros = defaultdict(int)
    for name, (cell, watts) in power.items():
        by_class[class_of(name, cell, groups)] += watts
        macros[cell] += cell in fixed
    fixed_watts = sum(fixed[cell] * count for cell, count in macros.items() if cell in fixed) / 1e3
    summed = {f"{group}_power_mw": by_class[group] for group in CLASSES}
    summed["macro_power_mw"] += fixed_watts
    summed["power_mw"] = sum(by_class.values()) + fixed_watts
    rows = [[name, f"{figures[name]:.3f}", mw(summed[name]), f"{figures[name] - summed[name] * 1e3:+.3f}"] for name in FIGURES]
    standard = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    reported = sum(figures[name] for name in standard)
    cells = sum(summed[name] for name in standard)
    rows.append(["standard cells (clock, sequential, combinational)", f"{reported:.3f}", mw(cells), f"{reported - cells * 1e3:+.3f}"])
    print(f"Power check {status}: {workload}.\n")
    table("Power by class", ["Figure", "Report, mW", "Per-instance file, mW", "Difference, mW"], rows)
    print(f"The per-instance sums take each instance's class from the timer's listing in power/clocks.log, as the "
          f"sign-off does, and add the fixed figure of the limits to each macro ({mw(fixed_watts)} mW for "
          f"{sum(count for cell, count in macros.items() if cell in fixed)} macros).\n")
    return by_class


def unit_table(design, power, groups, physical, by_class, tracer):
    unit_of_instance = {}
    row_of = {}
    for name, instance in design.instances.items():
        cell = design.cell(instance)
        if cell.gate:
            row_of[name] = f"clock gate: {gate_name(instance)}"
            unit_of_instance[name] = unit_of(name)
        elif flow := flow_row(name):
            row_of[name] = flow
        elif unit := unit_of(name):
            row_of[name] = unit_of_instance[name] = unit
        elif design.group(name) == "clock":
            root = tracer.trace(design.input_nets(instance)[0])[0]
            part = next((label for pattern, label in TREE_PARTS if re.match(pattern, name)), "local trees")
            row_of[name] = f"clock tree: {root}, {part}"
        elif design.is_register(instance):
            row_of[name] = unit_of_instance[name] = "top"

    attributor = Attributor(design, unit_of_instance)
    rules = defaultdict(lambda: [0, 0.0])
    for name, instance in design.instances.items():
        if name not in row_of:
            unit, rule = attributor.attribute(instance)
            rules[rule][0] += 1
            rules[rule][1] += design.watts(instance)
            row_of[name] = unit or "unattributed (several units on both sides)"
    for name in physical:
        row_of[name] = flow_row(name)

    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, (cell, watts) in power.items():
        units[row_of[name]][class_of(name, cell, groups)] += watts
        counts[row_of[name]] += 1
    ordered = sorted(units, key=lambda row: (row.startswith(("clock", "flow", "unattributed")), -sum(units[row].values())))
    rows = [[row, counts[row]] + [mw(units[row][group]) for group in CLASSES] + [mw(sum(units[row].values()))] for row in ordered]
    rows.append(["total", sum(counts.values())] + [mw(by_class[group]) for group in CLASSES] + [mw(sum(by_class.values()))])
    table("Power by unit", ["Unit or row", "Cells", "Clock, mW", "Sequential, mW", "Combinational, mW", "Macro, mW", "Total, mW"], rows)
    print("Macro power is the per-instance figure here, without the fixed figure of the limits. A unit with sub-units "
          "(u_ka, u_x, u_filter) has a row of its own logic under its own name.\n")

    rows = [[rule, count, mw(watts)] for rule, (count, watts) in sorted(rules.items(), key=lambda item: -item[1][1])]
    table("Unnamed logic cells by rule of attribution", ["Rule", "Cells", "Power, mW"], rows)
    print("Rules are tried in this order: a hierarchical name of the cell's output net, then the unit of the registers, "
          "gates and macros that the cell drives through logic, when that is one unit, then the unit of the registers that "
          "drive it. Output ports count as the top level only where no unit is found.\n")
    return unit_of_instance


def gate_table(design, rates, tracer):
    sinks = defaultdict(lambda: dict(registers=0, macro_pins=0, watts=0.0, drivers=set(), pulses=[]))
    ungated = []
    for name, instance in design.instances.items():
        register = design.is_register(instance)
        if not (register or design.is_macro(instance)):
            continue
        for pin in sorted(design.cell(instance).clocks):
            if pin not in instance.pins:
                continue
            root, gate, path = tracer.trace(instance.pins[pin][0])
            if path and path[-1].cell.startswith("sky130_fd_sc_hd__conb_"):
                # a clock pin held by a tie cell, such as an unused macro port, has no clock at all
                entry = sinks[("tie cell", None)]
                entry["macro_pins" if not register else "registers"] += 1
                continue
            entry = sinks[(root, gate_name(gate) if gate else None)]
            if register:
                entry["registers"] += 1
                entry["watts"] += design.watts(instance)
                if gate is None:
                    ungated.append((instance, pin, root))
            else:
                entry["macro_pins"] += 1
            entry["drivers"].update(path[: path.index(gate) + 1] if gate else path[:1])
            if rate_of(rates, root)[0] > 0:
                entry["pulses"].append(rate_of(rates, f"{name}.{pin}")[0] / rate_of(rates, root)[0])
    rows = []
    for (root, gate), entry in sorted(sinks.items(), key=lambda item: (item[0][1] is not None, item[0][0], item[0][1] or "")):
        pulses = entry["pulses"]
        label = "tied, no clock" if root == "tie cell" else gate or f"ungated {root}"
        rows.append([label, root, entry["registers"], entry["macro_pins"], mw(entry["watts"]),
                     len(entry["drivers"]), mw(sum(design.watts(driver) for driver in entry["drivers"])),
                     fraction(sum(pulses) / len(pulses) if pulses else None)])
    table("Power by clock gate", ["Gate or clock", "Root", "Registers", "Macro clock pins", "Register power, mW",
                                  "Gate or leaf cells", "Their power, mW", "Pulses per root cycle"], rows)
    print("A gate's cells are the copies of its RTL gate and any buffers below them. An ungated clock's cells are the leaf "
          "cells that drive its sinks directly. Pulses per root cycle is the mean over the sinks' clock pins, against the "
          "clock at the root.\n")
    return ungated


def activity_table(design, rates):
    core_rate = rate_of(rates, "core_clk")[0]
    if core_rate <= 0:
        raise InputError("the activity gives core_clk no toggles")
    copies = defaultdict(list)
    for instance in design.instances.values():
        if design.cell(instance).gate:
            copies[gate_name(instance)].append(instance)
    rows = []
    for gate, members in sorted(copies.items()):
        pulses = [rate_of(rates, f"{member.name}.GCLK")[0] / core_rate for member in members]
        clocks = [rate_of(rates, f"{member.name}.CLK")[0] / core_rate for member in members]
        enables = [rate_of(rates, f"{member.name}.GATE")[1] for member in members]
        rows.append([gate, len(members), fraction(min(clocks)), fraction(min(pulses)), fraction(sum(pulses) / len(pulses)),
                     fraction(max(pulses)), fraction(sum(enables) / len(enables))])
    table("Clock gate activity in the workload", ["Gate", "Copies", "Input pulses per core cycle, least",
                                                  "Output pulses per core cycle, least", "mean", "most",
                                                  "Enable high, share of time"], rows)
    print(f"core_clk toggles {core_rate:.6g} times a second in the activity ({core_rate / 2e6:.3f} MHz). "
          "Output pulses are the toggle rate of each copy's GCLK pin over the core clock's.\n")


def ungated_tables(design, rates, ungated, unit_of_instance, top_groups):
    per_unit = defaultdict(lambda: dict(count=0, enabled=0, watts=0.0, changes=[], low=0, low_watts=0.0))
    register_groups = defaultdict(lambda: dict(root="", bits=0, enabled=0, watts=0.0, changes=[]))
    for instance, pin, root in ungated:
        clock = rate_of(rates, f"{instance.name}.{pin}")[0]
        outputs = [f"{instance.name}.{name}" for name in ("Q", "Q_N") if name in instance.pins]
        if not outputs:
            raise InputError(f"the register {instance.name} has no output connected")
        change = min(1.0, 2 * rate_of(rates, outputs[0])[0] / clock) if clock > 0 else 0.0
        enabled = bool(ENABLED.search(instance.name))
        entry = per_unit[(unit_of_instance.get(instance.name, "top"), root)]
        entry["count"] += 1
        entry["enabled"] += enabled
        entry["watts"] += design.watts(instance)
        entry["changes"].append(change)
        if change < LOW_CHANGE:
            entry["low"] += 1
            entry["low_watts"] += design.watts(instance)
        member = register_groups[re.sub(r"(\[\d+\])*(\$_\w+)?$", "", instance.name)]
        member["root"] = root
        member["bits"] += 1
        member["enabled"] += enabled
        member["watts"] += design.watts(instance)
        member["changes"].append(change)

    rows = []
    for (unit, root), entry in sorted(per_unit.items(), key=lambda item: -item[1]["watts"]):
        rows.append([unit, root, entry["count"], entry["enabled"], mw(entry["watts"]),
                     fraction(sum(entry["changes"]) / len(entry["changes"])), entry["low"], mw(entry["low_watts"])])
    totals = per_unit.values()
    rows.append(["total", "", sum(entry["count"] for entry in totals), sum(entry["enabled"] for entry in totals),
                 mw(sum(entry["watts"] for entry in totals)), "", sum(entry["low"] for entry in totals),
                 mw(sum(entry["low_watts"] for entry in totals))])
    table("Ungated registers by unit", ["Unit", "Clock", "Registers", "With an enable", "Register power, mW",
                                       "Mean change per cycle", f"Changing in under {LOW_CHANGE:.0%} of cycles",
                                       "Their power, mW"], rows)
    print("A register's change per cycle is its Q toggle rate over its clock pin's, the share of its clock edges at "
          "which D differs from Q, so an enable that loads it must be high at least that often. A register has an "
          "enable where synthesis typed it as a flop with enable ($_DFFE_ and the like). The scan flop has no enable "
          "pin, so the enable net is not identified and its own rate is not given.\n")

    candidates = [(base, entry) for base, entry in register_groups.items()
                  if entry["root"] == "core_clk" and max(entry["changes"]) < LOW_CHANGE]
    rows = []
    for base, entry in sorted(candidates, key=lambda item: -item[1]["watts"])[:top_groups]:
        changes = entry["changes"]
        rows.append([base, entry["bits"], f"{entry['enabled']}/{entry['bits']}", mw(entry["watts"]),
                     fraction(max(changes)), fraction(min(1.0, sum(changes)))])
    table(f"Ungated core register groups with every bit changing in under {LOW_CHANGE:.0%} of cycles, by power",
          ["Register group", "Bits", "With an enable", "Power, mW", "Any bit changes, at least", "at most"], rows)
    print(f"{len(candidates)} such groups hold {sum(entry['bits'] for _, entry in candidates)} registers and "
          f"{mw(sum(entry['watts'] for _, entry in candidates))} mW. The share of cycles in which any bit of a group "
          "changes lies between the largest share of one bit and the sum over its bits.")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and clock gate.")
    parser.add_argument("run", help="output folder of the sign-off run")
    parser.add_argument("netlist", help="final netlist of the layout")
    parser.add_argument("--limits", required=True, help="limits file with the fixed power of each macro")
    parser.add_argument("--top-groups", type=int, default=TOP_GROUPS)
    arguments = parser.parse_args()

    figures, status, workload = read_figures(arguments.run)
    fixed = read_macro_power(arguments.limits)
    power = read_instances(arguments.run)
    groups, clocks = read_groups(arguments.run)
    cells = read_libraries(arguments.run)
    instances, ports = read_netlist(arguments.netlist)
    rates = read_activity(arguments.run)

    missing = [name for name in instances if name not in power]
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
    physical = [name for name in power if name not in instances]
    stray = [name for name in physical if not re.match(PHYSICAL_ONLY, name)]
    if stray:
        raise InputError(f"{len(stray)} instances with power are not in the netlist, such as {stray[0]}")
    design = Design(instances, ports, cells, power, groups, clocks)
    tracer = Tracer(design)

    by_class = class_table(figures, status, workload, power, groups, fixed)
    unit_of_instance = unit_table(design, power, groups, physical, by_class, tracer)
    ungated = gate_table(design, rates, tracer)
    activity_table(design, rates)
    ungated_tables(design, rates, ungated, unit_of_instance, arguments.top_groups)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(2)
