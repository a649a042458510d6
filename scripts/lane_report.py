#!/usr/bin/env python3

import argparse
import math
import os
import sys
import tomllib

CORNERS = ("slow", "fast")
LANES = ("ka", "x")
HALVES = ("rise_half", "fall_half")
LANE_PINS = 6
GRAY_BUSES = ("u_ka_fifo.write_gray", "u_ka_fifo.read_gray", "u_x_fifo.write_gray", "u_x_fifo.read_gray")
GRAY_BITS = 5
VALID_WINDOW = 1.5


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def fields(words, names, where):
    if len(words) != 2 * len(names) or words[0::2] != list(names):
        raise ReportError(f"{where}: unparsed line")
    return [number(value, where) for value in words[1::2]]


def read_corner(folder, corner):
    name = f"lane_{corner}.rpt"
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing, so the {corner} corner has no report")
    with open(path) as report:
        lines = [line.split() for line in report]
    if not lines or len(lines[0]) != 3 or lines[0][:2] != ["corner", corner]:
        raise ReportError(f"{name}:1: the first line must name the {corner} corner")
    if lines[-1] != ["end"]:
        raise ReportError(f"{name}: the report has no end line and may be cut short")
    view = lines[0][2]
    flops = {}
    gray = {}
    for index, words in enumerate(lines[1:-1], 2):
        where = f"{name}:{index}"
        if len(words) == 13 and words[0] == "flop":
            lane, half, flop, pin = words[1:5]
            if lane not in LANES or half not in HALVES or not pin.startswith(f"{lane}_lane_data["):
                raise ReportError(f"{where}: unparsed line")
            data, clock, setup, hold = fields(words[5:], ("d", "L", "setup", "hold"), where)
            key = (lane, half, pin)
            if key in flops:
                raise ReportError(f"{where}: {half} of {pin} given twice")
            flops[key] = dict(flop=flop, pin=pin, half=half, data=data, clock=clock, setup=setup, hold=hold)
        elif len(words) == 13 and words[0] == "gray":
            bus, bit = words[1], words[2]
            if bus not in GRAY_BUSES or not bit.isdigit():
                raise ReportError(f"{where}: unparsed line")
            launch_latency, delay, capture_latency, slack = fields(
                words[5:], ("launch_latency", "delay", "capture_latency", "slack"), where)
            key = (bus, int(bit))
            if key in gray:
                raise ReportError(f"{where}: bit {bit} of {bus} given twice")
            gray[key] = dict(launch=words[3], capture=words[4], delay=delay, slack=slack,
                             arrival=launch_latency + delay - capture_latency)
        else:
            raise ReportError(f"{where}: unparsed line")
    for lane in LANES:
        for half in HALVES:
            for bit in range(LANE_PINS):
                if (lane, half, f"{lane}_lane_data[{bit}]") not in flops:
                    raise ReportError(f"{name}: no {half} capture flop of {lane}_lane_data[{bit}]")
    for bus in GRAY_BUSES:
        for bit in range(GRAY_BITS):
            if (bus, bit) not in gray:
                raise ReportError(f"{name}: no bit {bit} of {bus}")
    if len(gray) != len(GRAY_BUSES) * GRAY_BITS:
        raise ReportError(f"{name}: more Gray bus bits than the {GRAY_BITS} of each pointer")
    return view, flops, gray


def verdict(value, limit):
    return "pass" if value <= limit else "MISS"


def write(corners, limits, out):
    misses = 0
    lines = []
    lines.append("Lane capture and Gray pointer buses, from the hand-off SPEF of each corner and the functional constraints")
    lines.append("")
    lines.append("d is the delay from the lane pin to the D pin of the capture flop, L the clock arrival at its clock pin,")
    lines.append("both from the setup check (late data, early clock, 5% derates). The window is what remains of the")
    lines.append(f"{VALID_WINDOW} ns that the data is valid before (setup) and after (hold) each edge at the pins.")
    lines.append("A Gray bit's delay runs from the clock pin of its flop to the D pin of the first synchronizer stage,")
    lines.append("and its arrival adds the launch clock latency and takes off the capture clock latency. The skew is")
    lines.append("the largest minus the smallest arrival over the bits of a bus.")
    for lane in LANES:
        for corner, (view, flops, _) in corners.items():
            lines.append("")
            lines.append(f"lane {lane}, {corner} corner ({view})")
            row = "{:<38} {:<18} {:>7} {:>7} {:>7} {:>7} {:>7}"
            lines.append(row.format("flop", "pin", "d", "L", "d-L", "setup", "hold"))
            offsets = []
            rows = [flops[(lane, half, f"{lane}_lane_data[{bit}]")] for half in HALVES for bit in range(LANE_PINS)]
            for flop in rows:
                offset = flop["data"] - flop["clock"]
                offsets.append(offset)
                lines.append(row.format(flop["flop"], flop["pin"], f"{flop['data']:.3f}", f"{flop['clock']:.3f}",
                                        f"{offset:.3f}", f"{flop['setup']:.3f}", f"{flop['hold']:.3f}"))
            setup = min(flop["setup"] for flop in rows)
            hold = min(flop["hold"] for flop in rows)
            spread = max(offsets) - min(offsets)
            misses += verdict(spread, limits["lane_spread"]) != "pass"
            misses += setup < 0 or hold < 0
            lines.append(f"window {lane} {corner} setup {setup:.3f} hold {hold:.3f} ns "
                         f"{'pass' if setup >= 0 and hold >= 0 else 'MISS'}")
            lines.append(f"spread {lane} {corner} {spread:.3f} ns, limit {limits['lane_spread']:.3f} "
                         f"{verdict(spread, limits['lane_spread'])}")
    for bus in GRAY_BUSES:
        for corner, (view, _, gray) in corners.items():
            lines.append("")
            lines.append(f"bus {bus}, {corner} corner ({view})")
            row = "{:>3} {:>7} {:>7} {:>7}  {}"
            lines.append(row.format("bit", "delay", "arrival", "slack", "first stage"))
            bits = [gray[(bus, bit)] for bit in range(GRAY_BITS)]
            for bit, entry in enumerate(bits):
                lines.append(row.format(bit, f"{entry['delay']:.3f}", f"{entry['arrival']:.3f}",
                                        f"{entry['slack']:.3f}", entry["capture"]))
            delay = max(entry["delay"] for entry in bits)
            arrivals = [entry["arrival"] for entry in bits]
            skew = max(arrivals) - min(arrivals)
            misses += verdict(delay, limits["gray_bus_delay"]) != "pass"
            misses += verdict(skew, limits["gray_bus_skew"]) != "pass"
            lines.append(f"result {bus} {corner} delay {delay:.3f} ns, limit {limits['gray_bus_delay']:.3f} "
                         f"{verdict(delay, limits['gray_bus_delay'])}, skew {skew:.3f} ns, "
                         f"limit {limits['gray_bus_skew']:.3f} {verdict(skew, limits['gray_bus_skew'])}")
    with open(out, "w") as report:
        report.write("\n".join(lines) + "\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description="per-lane capture and Gray bus report of the hand-off views")
    parser.add_argument("--reports", required=True, help="folder with lane_slow.rpt and lane_fast.rpt")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.limits, "rb") as file:
            limits = tomllib.load(file)
        for key in ("lane_spread", "gray_bus_delay", "gray_bus_skew"):
            if key not in limits:
                raise ReportError(f"{args.limits} has no {key}")
        corners = {corner: read_corner(args.reports, corner) for corner in CORNERS}
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    misses = write(corners, limits, args.out)
    print(f"{args.out}: {misses} miss{'es' if misses != 1 else ''}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
