#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df[xrsb]|s?edf|dlx|dlr)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, with escaped names made plain."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = plain(net)
        instances[plain(name)] = (master, connections)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("error: the netlist has assign statements, which this script does not follow")
    return instances


def index_nets(instances):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    sys.exit(f"error: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def read_settings(path):
    """Words of each 'set NAME {...}' or 'set NAME word' of a Tcl settings file."""
    settings = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for name, braced, word in re.findall(r"^set (\w+) (?:\{(.*?)\}|(\S+))", text, re.M | re.S):
        settings[name] = braced.split() if braced or not word else [word]
    for name in ("eco_new_register_patterns", "eco_changed_registers", "eco_driven_nets", "eco_prefix"):
        if name not in settings:
            sys.exit(f"error: {path} does not set {name}")
    return settings


def is_register(master):
    return bool(REGISTER.match(master))


def is_constant(net):
    return net in ("1'b0", "1'b1", "1'h0", "1'h1")


def cone_cells(instances, drivers, register):
    """Logic cells of a register's next state, back to registers and ports."""
    cells = set()
    stack = [net for pin, net in instances[register][1].items() if pin not in OUTPUT_PINS and pin not in CLOCK_PINS]
    while stack:
        driver = drivers.get(stack.pop())
        if driver is None or driver[0] in cells:
            continue
        master = instances[driver[0]][0]
        if is_register(master) or CLOCK_GATE.match(master):
            continue
        cells.add(driver[0])
        stack.extend(net for pin, net in instances[driver[0]][1].items() if pin not in OUTPUT_PINS)
    return cells


TRANSPARENT = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(path):
    """Output functions of the library's cells as Python expressions over a dict of pin values."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin in OUTPUT_PINS:
            text = match.group(1)
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", text)
            expression = expression.replace("!", "~")
            functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


class Simulation:
    """Values of nets under the same random register and port values in both designs, so that a
    net of the patched design can be found again in the release by its function. A net whose
    logic passes a register whose net is taken over is marked, since its function changes."""

    def __init__(self, instances, drivers, functions, taken_registers):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.taken = set(taken_registers)
        self.values = {}

    @staticmethod
    def leaf(name):
        return random.Random(name).getrandbits(PATTERNS)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if is_constant(current):
                self.values[current] = (MASK if current.endswith("1") else 0, False)
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = (self.leaf("port " + current), False)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.instances[name]
            if is_register(master) or CLOCK_GATE.match(master) or (master, pin) not in self.functions:
                value = self.leaf("register " + name)
                self.values[current] = ((~value & MASK) if pin == "Q_N" else value, name in self.taken)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[n][0] for p, n in inputs.items()}
            value = eval(self.functions[(master, pin)], {}, {"v": v}) & MASK
            self.values[current] = (value, any(self.values[n][1] for n in inputs.values()))
            stack.pop()
        return self.values[net]


def support(instances, drivers, net):
    """Registers and ports on which a net's logic depends, through buffers and gates."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or is_constant(current):
            continue
        seen.add(current)
        driver = drivers.get(current)
        if driver is None:
            leaves.add("port " + current)
            continue
        master, pins = instances[driver[0]]
        if is_register(master) or CLOCK_GATE.match(master):
            leaves.add("register " + driver[0])
            continue
        stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
    return leaves


def bus_bits(pattern, names):
    """Names of one bus (u_ka.formed_sample[3]) or of one net, in a stable order."""
    found = sorted(n for n in names if n == pattern or re.fullmatch(re.escape(pattern) + r"\[\d+\]", n))
    return found


def main():
    parser = argparse.ArgumentParser(description="cones of a functional ECO, from the netlist of the patched RTL, "
                                     "as Tcl lists for the layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="routed netlist of the release")
    parser.add_argument("--settings", required=True, help="the ECO's settings of the layout")
    parser.add_argument("--liberty", required=True, help="the library whose cell functions the matching evaluates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    arguments.new_registers = settings["eco_new_register_patterns"]
    arguments.changed = settings["eco_changed_registers"]
    arguments.driven = settings["eco_driven_nets"]
    arguments.prefix = settings["eco_prefix"][0]

    patched = read_netlist(arguments.patched)
    release = read_netlist(arguments.release)
    drivers, loads = index_nets(patched)
    release_drivers, _ = index_nets(release)

    # registers of both designs
    patched_registers = {n for n, (m, _) in patched.items() if is_register(m)}
    release_registers = {n for n, (m, _) in release.items() if is_register(m)}
    new_registers = sorted(patched_registers - release_registers)
    lost = sorted(release_registers - patched_registers)
    unexpected = [n for n in new_registers if not any(fnmatch.fnmatchcase(n, p) for p in arguments.new_registers)]
    errors = []
    if unexpected:
        errors.append("registers that no pattern of new registers names: " + " ".join(unexpected[:20]))
    if lost:
        errors.append("release registers missing from the patched netlist: " + " ".join(lost[:20]))
    for pattern in arguments.new_registers:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in new_registers):
            errors.append(f"no new register matches {pattern}")

    # roots: new registers, changed registers and the kept nets that drive release nets
    changed = []
    for net in arguments.changed:
        register = drivers.get(net)
        if register is None or not is_register(patched[register[0]][0]):
            errors.append(f"no register drives {net} in the patched netlist")
        elif register[0] not in release_registers:
            errors.append(f"the changed register {register[0]} is not in the release")
        else:
            changed.append(register[0])
    pairs = list(zip(arguments.driven[0::2], arguments.driven[1::2]))
    takeovers = []
    for kept, target in pairs:
        kept_bits = bus_bits(kept, drivers)
        target_bits = bus_bits(target, release_drivers)
        if not kept_bits or len(kept_bits) != len(target_bits):
            errors.append(f"{kept} ({len(kept_bits)} bits) does not pair with {target} ({len(target_bits)} bits)")
            continue
        for kept_bit, target_bit in zip(kept_bits, target_bits):
            register, pin = release_drivers[target_bit]
            if not is_register(release[register][0]):
                errors.append(f"{target_bit} is not a register output in the release")
                continue
            takeovers.append((kept_bit, register, pin))
    if errors:
        for error in errors:
            print("error:", error, file=sys.stderr)
        sys.exit(1)
    taken = {kept for kept, _, _ in takeovers}

    # Nets of the release that the patched cones can read as they are: any net whose logic does not
    # pass a register whose net is taken over, found by its values under random registers, and
    # preferably the one at the head of its buffers. Equivalence is proved at sign-off.
    functions = read_functions(arguments.liberty)
    taken_registers = {register for _, register, _ in takeovers}
    release_simulation = Simulation(release, release_drivers, functions, taken_registers)
    patched_simulation = Simulation(patched, drivers, functions, taken_registers)
    release_nets = {}
    for net, (name, pin) in sorted(release_drivers.items()):
        value, tainted = release_simulation.of(net)
        if tainted or value in (0, MASK):
            continue
        buffered = bool(TRANSPARENT.match(release[name][0]))
        if value not in release_nets or (release_nets[value][1] and not buffered):
            release_nets[value] = (net, buffered)

    # cones, back to registers, ports, constants and nets of the release
    copied = set()
    sources = {}
    aliases = {}
    stack = []
    for name in new_registers + changed:
        for pin, net in patched[name][1].items():
            if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                stack.append(net)
    roots = {patched[name][1]["D"] for name in changed}
    for kept in taken:
        driver = drivers[kept]
        copied.add(driver[0])
        stack.extend(net for pin, net in patched[driver[0]][1].items() if pin not in OUTPUT_PINS)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if is_constant(net):
            sources[net] = ("constant", net[-1])
            continue
        if net in taken:
            sources[net] = ("taken", net)
            continue
        driver = drivers.get(net)
        if driver is None:
            sources[net] = ("port", net)
            continue
        name, pin = driver
        master = patched[name][0]
        if CLOCK_GATE.match(master):
            sys.exit(f"error: the cone of {net} reaches the clock gate {name}")
        if is_register(master):
            if name in new_registers:
                sources[net] = ("new_register", name, pin)
            else:
                sources[net] = ("register", name, pin)
            continue
        value, tainted = patched_simulation.of(net)
        if not tainted and net not in roots and value in release_nets:
            release_net = release_nets[value][0]
            if support(patched, drivers, net) == support(release, release_drivers, release_net):
                sources[net] = ("release_net", release_net)
                continue
        inputs = [n for p, n in patched[name][1].items() if p not in OUTPUT_PINS]
        if TRANSPARENT.match(master) and len(inputs) == 1:
            aliases[net] = inputs[0]
            stack.append(inputs[0])
            continue
        copied.add(name)
        stack.extend(n for p, n in patched[name][1].items() if p not in OUTPUT_PINS)

    # Besides the new cones, a register whose net is taken over may be read only by the logic of
    # its own next state, as the hold of an enable register is, which keeps the register's value.
    for kept, register, pin in takeovers:
        target = release[register][1][pin]
        own_cone = cone_cells(patched, drivers, register)
        for reader, _ in loads.get(target, []):
            if reader not in copied and reader not in new_registers and reader not in own_cone:
                print(f"error: {reader} reads {target} in the patched netlist outside the new cones", file=sys.stderr)
                sys.exit(1)

    # the buffers of the patched netlist are left out, since their loads in the layout are few
    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    def resolved(pins):
        return {pin: (net if pin in OUTPUT_PINS else resolve(net)) for pin, net in pins.items()}

    # the Tcl lists
    def quote(text):
        return "{" + text + "}"

    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_patch.py from the patched and the release netlists\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = patched[name]
            pins = resolved(pins)
            out.write(f"    {{{quote(name)} {master} {{{' '.join(f'{p} {quote(n)}' for p, n in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            master, pins = patched[name]
            inputs = {p: resolve(n) for p, n in pins.items() if p not in OUTPUT_PINS and p not in CLOCK_PINS}
            out.write(f"    {{{quote(name)} {{{' '.join(f'{p} {quote(n)}' for p, n in sorted(inputs.items()))}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            master, pins = patched[name]
            pins = resolved(pins)
            out.write(f"    {{{quote(arguments.prefix + name)} {master} {{{' '.join(f'{p} {quote(n)}' for p, n in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
        out.write("set eco_sources {\n")
        for net, source in sorted(sources.items()):
            if net in aliases:
                continue
            out.write(f"    {quote(net)} {{{' '.join(quote(s) for s in source)}}}\n")
        out.write("}\n")
        out.write("set eco_takeovers {\n")
        for kept, register, pin in takeovers:
            out.write(f"    {{{quote(kept)} {quote(register)} {pin}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        counts = {}
        for name in copied:
            counts[patched[name][0]] = counts.get(patched[name][0], 0) + 1
        report.write(f"new registers {len(new_registers)}\n")
        report.write(f"changed registers {len(changed)}\n")
        report.write(f"kept nets taking over release nets {len(takeovers)}\n")
        report.write(f"copied cells {len(copied)}\n")
        kinds = {}
        for source in sources.values():
            kinds[source[0]] = kinds.get(source[0], 0) + 1
        report.write("cone inputs " + " ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + "\n")
        for master, count in sorted(counts.items()):
            report.write(f"  {master} {count}\n")
        for name in new_registers:
            report.write(f"new register {name} {patched[name][0]}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
