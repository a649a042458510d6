#!/usr/bin/env python3

import argparse
import math
import os
import sys
import tomllib

CORNERS = ("slow", "fast")
LANES = ("ka", "x")
LANE_CLOCKS = ("ka_lane_clk", "x_lane_clk")
LANE_FLOPS = 12
GRAY_BUSES = ("u_ka_fifo.write_gray", "u_ka_fifo.read_gray", "u_x_fifo.write_gray", "u_x_fifo.read_gray")
GRAY_BITS = 5
LIMITS = ("core_clock_skew", "core_clock_insertion", "lane_clock_insertion", "lane_spread", "gray_bus_delay",
          "gray_bus_skew", "outline_ratio", "outline_ratio_tolerance", "starting_utilization",
          "starting_utilization_tolerance")
OUTLINE_KEYS = ("die_width_um", "die_height_um", "die_area_um2", "die_ratio", "core_width_um", "core_height_um",
                "core_area_um2", "cell_area_um2", "macro_area_um2", "starting_utilization")

# Figures are printed to 1 ps, so a figure worked out from others may differ by a few rounding steps.
ROUNDING = 0.0025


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


def agree(stated, worked_out, where, what):
    if abs(stated - worked_out) > ROUNDING:
        raise ReportError(f"{where}: {what} is {stated:.3f}, but its rows give {worked_out:.3f}")


def read_report(folder, name, timed=True):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    lines = []
    corners = {}
    with open(path) as report:
        for index, line in enumerate(report, 1):
            words = line.split()
            where = f"{name}:{index}"
            if not words or words[0] == "note":
                continue
            if words[0] == "corner" and timed:
                if len(words) != 3 or words[1] not in CORNERS or words[1] in corners:
                    raise ReportError(f"{where}: unparsed corner line: {line.strip()}")
                corners[words[1]] = words[2]
                continue
            lines.append((where, words))
    for corner in CORNERS if timed else ():
        if corner not in corners:
            raise ReportError(f"{name}: no line names the {corner} corner")
    return lines


def read_clock_trees(folder):
    header = ["clock", "corner", "edge", "sinks", "earliest", "latest", "skew", "spread", "earliest_pin", "latest_pin"]
    rows = {}
    seen_header = False
    for where, words in read_report(folder, "clock_trees.rpt"):
        if words == header and not seen_header:
            seen_header = True
            continue
        if not seen_header or len(words) != len(header) or words[1] not in CORNERS or words[2] not in ("rise", "fall"):
            raise ReportError(f"{where}: unparsed line: {' '.join(words)}")
        clock, corner, edge = words[:3]
        if (clock, corner, edge) in rows:
            raise ReportError(f"{where}: {clock} {edge} at {corner} given twice")
        if not words[3].isdigit() or int(words[3]) == 0:
            raise ReportError(f"{where}: {clock} has no sinks")
        earliest, latest, skew, spread = (number(word, where) for word in words[4:8])
        agree(skew, latest - earliest, where, "skew")
        if earliest > latest or spread < 0 or spread > skew + ROUNDING:
            raise ReportError(f"{where}: arrivals out of order: {' '.join(words)}")
        rows[(clock, corner, edge)] = {"latest": latest, "skew": skew}
    wanted = [("core_clk", corner, "rise") for corner in CORNERS]
    wanted += [(clock, corner, edge) for clock in LANE_CLOCKS for corner in CORNERS for edge in ("rise", "fall")]
    for key in wanted:
        if key not in rows:
            raise ReportError(f"clock_trees.rpt: no section for {key[0]} {key[2]} at {key[1]}")
    return rows


def read_sections(folder, name, opening, header, row_length, closing_length):
    sections = {}
    section = None
    for where, words in read_report(folder, name):
        if section is None:
            if len(words) != len(opening) or any(word != key for word, key in zip(words[0::2], opening[0::2])):
                raise ReportError(f"{where}: unparsed line outside a section: {' '.join(words)}")
            key = tuple(words[1::2])
            if key in sections:
                raise ReportError(f"{where}: section {' '.join(words)} given twice")
            section = {"key": key, "opening": words, "rows": [], "header": False}
        elif not section["header"]:
            if words != header:
                raise ReportError(f"{where}: expected the column line '{' '.join(header)}'")
            section["header"] = True
        elif len(words) == row_length:
            section["rows"].append((where, words))
        elif len(words) == closing_length:
            section["closing"] = (where, words)
            sections[section["key"]] = section
            section = None
        else:
            raise ReportError(f"{where}: unparsed line: {' '.join(words)}")
    if section is not None:
        raise ReportError(f"{name}: section {' '.join(section['opening'])} has no closing line")
    return sections


def read_lanes(folder):
    header = ["flop", "pin", "d", "L", "d-L", "setup", "hold"]
    sections = read_sections(folder, "lane_report.rpt", ["lane", "", "corner", ""], header, 7, 4)
    spreads = {}
    for lane in LANES:
        for corner in CORNERS:
            section = sections.pop((lane, corner), None)
            if section is None:
                raise ReportError(f"lane_report.rpt: no section for the {lane} lane at {corner}")
            offsets = []
            flops = set()
            for where, words in section["rows"]:
                flop, pin = words[:2]
                if not flop.startswith(f"u_{lane}_capture.") or not pin.startswith(f"{lane}_lane_data[") or flop in flops:
                    raise ReportError(f"{where}: unexpected flop or pin: {flop} {pin}")
                flops.add(flop)
                data, clock, offset, _, _ = (number(word, where) for word in words[2:])
                agree(offset, data - clock, where, "d-L")
                offsets.append(offset)
            where, words = section["closing"]
            if len(offsets) != LANE_FLOPS:
                raise ReportError(f"{where}: the {lane} lane at {corner} has {len(offsets)} capture flops, not {LANE_FLOPS}")
            if words[:3] != ["spread", lane, corner]:
                raise ReportError(f"{where}: unparsed line: {' '.join(words)}")
            spread = number(words[3], where)
            agree(spread, max(offsets) - min(offsets), where, "spread")
            spreads[(lane, corner)] = spread
    if sections:
        raise ReportError(f"lane_report.rpt: unexpected sections {sorted(sections)}")
    return spreads


def read_gray(folder):
    header = ["bit", "launch_latency", "delay", "capture_latency", "arrival", "slack", "launch_flop", "capture_flop"]
    opening = ["bus", "", "corner", "", "launch", "", "capture", ""]
    sections = read_sections(folder, "gray_bus.rpt", opening, header, 8, 7)
    buses = {}
    for bus in GRAY_BUSES:
        for corner in CORNERS:
            found = [key for key in sections if key[:2] == (bus, corner)]
            if not found:
                raise ReportError(f"gray_bus.rpt: no section for {bus} at {corner}")
            section = sections.pop(found[0])
            delays = []
            arrivals = []
            for where, words in section["rows"]:
                if words[0] != str(len(delays)):
                    raise ReportError(f"{where}: bit {words[0]} out of order")
                launch, delay, capture, arrival, _ = (number(word, where) for word in words[1:6])
                agree(arrival, launch + delay - capture, where, "arrival")
                delays.append(delay)
                arrivals.append(arrival)
            where, words = section["closing"]
            if len(delays) != GRAY_BITS:
                raise ReportError(f"{where}: {bus} at {corner} has {len(delays)} bits, not {GRAY_BITS}")
            if words[:3] != ["result", bus, corner] or words[3] != "delay" or words[5] != "skew":
                raise ReportError(f"{where}: unparsed line: {' '.join(words)}")
            delay = number(words[4], where)
            skew = number(words[6], where)
            agree(delay, max(delays), where, "delay")
            agree(skew, max(arrivals) - min(arrivals), where, "skew")
            buses[(bus, corner)] = {"delay": delay, "skew": skew}
    if sections:
        raise ReportError(f"gray_bus.rpt: unexpected sections {sorted(sections)}")
    return buses


def read_outline(folder):
    figures = {}
    for where, words in read_report(folder, "outline.rpt", timed=False):
        if len(words) != 2 or words[0] not in OUTLINE_KEYS or words[0] in figures:
            raise ReportError(f"{where}: unparsed line: {' '.join(words)}")
        figures[words[0]] = number(words[1], where)
    for key in OUTLINE_KEYS:
        if key not in figures:
            raise ReportError(f"outline.rpt: no {key}")
    width, height = figures["die_width_um"], figures["die_height_um"]
    core = figures["core_width_um"] * figures["core_height_um"]
    if abs(figures["die_area_um2"] - width * height) > 1.0 or abs(figures["core_area_um2"] - core) > 1.0:
        raise ReportError("outline.rpt: an area is not the product of its width and height")
    if abs(figures["die_ratio"] - height / width) > 0.0001:
        raise ReportError("outline.rpt: die_ratio is not the die height over its width")
    used = (figures["cell_area_um2"] + figures["macro_area_um2"]) / figures["core_area_um2"]
    if abs(figures["starting_utilization"] - used) > 0.0001:
        raise ReportError("outline.rpt: starting_utilization is not the cell and macro area over the core area")
    return figures


def read_limits(path):
    try:
        with open(path, "rb") as text:
            limits = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as fault:
        raise ReportError(f"limits: {fault}")
    if sorted(limits) != sorted(LIMITS):
        raise ReportError(f"limits: {path} must hold exactly {', '.join(LIMITS)}")
    for key, value in limits.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ReportError(f"limits: {key} is not a number")
    return limits


def judge(folder, limits):
    trees = read_clock_trees(folder)
    spreads = read_lanes(folder)
    buses = read_gray(folder)
    outline = read_outline(folder)
    results = []

    def at_most(key, figure, where, unit=" ns"):
        results.append((key, f"{figure:.3f}{unit}", f"at most {limits[key]}{unit}", where, figure <= limits[key]))

    core = trees[("core_clk", "slow", "rise")]
    at_most("core_clock_skew", core["skew"], "core_clk rising edge at slow")
    at_most("core_clock_insertion", core["latest"], "core_clk rising edge at slow")
    lanes = [(row["latest"], key) for key, row in trees.items() if key[0] in LANE_CLOCKS]
    latest, (clock, corner, edge) = max(lanes)
    at_most("lane_clock_insertion", latest, f"{clock} {edge} edge at {corner}")
    spread, (lane, corner) = max((value, key) for key, value in spreads.items())
    at_most("lane_spread", spread, f"{lane} lane at {corner}")
    delay, (bus, corner) = max((row["delay"], key) for key, row in buses.items())
    at_most("gray_bus_delay", delay, f"{bus} at {corner}")
    skew, (bus, corner) = max((row["skew"], key) for key, row in buses.items())
    at_most("gray_bus_skew", skew, f"{bus} at {corner}")

    width, height = outline["die_width_um"], outline["die_height_um"]
    ratio = height / width
    target = limits["outline_ratio"]
    tolerance = limits["outline_ratio_tolerance"]
    results.append(("outline_ratio", f"{ratio:.4f}", f"{target} within {tolerance:.1%}",
                    f"die {width:.2f} x {height:.2f} um, long edge west",
                    height > width and abs(ratio - target) <= tolerance * target))
    used = outline["starting_utilization"]
    target = limits["starting_utilization"]
    tolerance = limits["starting_utilization_tolerance"]
    results.append(("starting_utilization", f"{used:.4f}", f"{target} within {tolerance}",
                    f"core {outline['core_area_um2']:.0f} um2", abs(used - target) <= tolerance))

    lines = [f"{key:22s} {figure:10s} {limit:22s} {where:44s} {'PASS' if ok else 'MISS'}"
             for key, figure, limit, where, ok in results]
    fast = trees[("core_clk", "fast", "rise")]
    lines.append(f"core_clk rising edge at fast: insertion {fast['latest']:.3f} ns, skew {fast['skew']:.3f} ns "
                 "(reported, the limits hold at slow)")
    misses = sum(not ok for *_, ok in results)
    lines.append(f"targets: {misses} of {len(results)} missed" if misses else f"targets: all {len(results)} met")
    return lines, 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--summary")
    arguments = parser.parse_args()
    summary = arguments.summary or os.path.join(arguments.reports, "summary.txt")

    try:
        lines, status = judge(arguments.reports, read_limits(arguments.limits))
    except ReportError as fault:
        lines, status = [f"error: {fault}", "targets: not judged"], 2
    except Exception as fault:
        lines, status = [f"error: the reports could not be judged: {fault!r}", "targets: not judged"], 2
    for line in lines:
        print(line)
    os.makedirs(os.path.dirname(os.path.abspath(summary)), exist_ok=True)
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
