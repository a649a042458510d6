#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
KINDS = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}
UNITS = {"slew": "ns", "capacitance": "fF", "fanout": ""}
DESIGN_LIMITS = {"slew": "set_max_transition", "capacitance": "set_max_capacitance", "fanout": "set_max_fanout"}
CHECKS = ("setup", "hold")

LIMIT_ROW = re.compile(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s+\((MET|VIOLATED)\)")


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


def macro_pin_patterns(path, root):
    """The pin patterns of every [[timing.macro_pin]] entry of a sign-off configuration and its includes."""
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    patterns = []
    for entry in config.get("timing", {}).get("macro_pin", []):
        if not entry.get("name"):
            raise ReportError(f"{path}: a [[timing.macro_pin]] entry names no pin")
        patterns += entry["name"]
    for include in [includes] if isinstance(includes, str) else includes:
        patterns += macro_pin_patterns(os.path.join(root, include), root)
    return patterns


def matches(pattern, name):
    """A star stands for any text, and a bus for each of its bits."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))) + r"(\[\d+\])*", name) is not None


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as report:
        return report.read().splitlines()


def read_session(folder, mode, corner):
    name = f"{mode}_{corner}.rpt"
    lines = [line.split() for line in read_lines(os.path.join(folder, name))]
    if not lines or len(lines[0]) != 5 or lines[0][:3] != ["session", mode, corner]:
        raise ReportError(f"{name}:1: the first line must name the {mode} mode and the {corner} corner")
    if lines[-1] != ["end"]:
        raise ReportError(f"{name}: the report has no end line and may be cut short")
    session = dict(label=f"{mode}/{lines[0][3]}", database=lines[0][4], macro_pins=set(), pins={}, paths={})
    for index, words in enumerate(lines[1:-1], 2):
        where = f"{name}:{index}"
        if words[0] == "parasitics" and len(words) == 5 and words[1::2] == ["unannotated", "partial"]:
            session["unannotated"] = int(number(words[2], where))
            session["partial"] = int(number(words[4], where))
        elif words[0] == "macro_pin" and len(words) == 2:
            session["macro_pins"].add(words[1])
        elif words[0] == "pin" and len(words) == 5 and words[3] in ("0", "1"):
            session["pins"][words[1]] = dict(net=words[2], macro=words[3] == "1", diodes=int(number(words[4], where)))
        elif words[0] in CHECKS and words == [words[0], "none"]:
            raise ReportError(f"{where}: no path is timed for {words[0]}")
        elif words[0] in CHECKS and len(words) == 8:
            slack, ends, failing, total = (number(word, where) for word in words[1:5])
            session["paths"][words[0]] = dict(slack=slack, ends=int(ends), failing=int(failing), total=total,
                                              role=words[5], start=words[6], end=words[7])
        else:
            raise ReportError(f"{where}: unparsed line")
    for key in ("unannotated", "partial"):
        if key not in session:
            raise ReportError(f"{name}: no count of {key} drivers")
    for check in CHECKS:
        if check not in session["paths"]:
            raise ReportError(f"{name}: no worst {check} path")
    if not session["macro_pins"]:
        raise ReportError(f"{name}: no macro pin is listed")
    return session


def read_limits(folder, mode, corner):
    """{kind: {pin: (limit, value, slack)}}: the worst rows of each limit and every violator."""
    name = f"{mode}_{corner}_limits.rpt"
    rows = {kind: {} for kind in KINDS.values()}
    kind = None
    for index, line in enumerate(read_lines(os.path.join(folder, name)), 1):
        where = f"{name}:{index}"
        text = line.strip()
        if text in KINDS:
            kind = KINDS[text]
        elif not text or text.startswith("Pin ") or set(text) == {"-"}:
            continue
        elif (match := LIMIT_ROW.fullmatch(text)) and kind:
            limit, value = number(match[2], where), number(match[3], where)
            slack = number(match[4], where) if match[4] else limit - value
            if match[5] == "VIOLATED":
                slack = min(slack, -1e-6)
            row = (limit, value, slack)
            rows[kind][match[1]] = min(row, rows[kind].get(match[1], row), key=lambda one: one[2])
        else:
            raise ReportError(f"{where}: unparsed line")
    for kind, found in rows.items():
        if not found:
            raise ReportError(f"{name}: no {kind} limit is reported")
    return rows


def design_limits(folder, mode, corner):
    """The least limit of each kind that the constraints set on the whole design, or None."""
    name = f"{mode}_{corner}.sdc"
    found = {kind: [] for kind in DESIGN_LIMITS}
    lines = read_lines(os.path.join(folder, name))
    if not any(line.startswith("create_clock") for line in lines):
        raise ReportError(f"{name}: the constraints create no clock")
    for index, line in enumerate(lines, 1):
        for kind, command in DESIGN_LIMITS.items():
            if match := re.fullmatch(rf"{command}\s+(\S+)\s+\[current_design\]\s*", line):
                found[kind].append(number(match[1], f"{name}:{index}"))
    return {kind: min(values) if values else None for kind, values in found.items()}


def judge(folder, mode, corner, patterns):
    """Rows of the final report for one session: (item, label, value, limit, verdict, where)."""
    session = read_session(folder, mode, corner)
    limits = read_limits(folder, mode, corner)
    design = design_limits(folder, mode, corner)
    relaxed = set()
    for pattern in patterns:
        hits = {pin for pin in session["macro_pins"] if matches(pattern, pin)}
        if not hits:
            raise ReportError(f"the macro pin pattern {pattern} matches no macro pin of the layout")
        relaxed |= hits
    label = session["label"]
    rows = []

    missing = session["unannotated"] + session["partial"]
    rows.append(("parasitics", label, f"{missing} drivers", "0", "pass" if missing == 0 else "MISS",
                 f"{session['unannotated']} loaded nets without parasitics, {session['partial']} partly annotated"))

    for kind, found in limits.items():
        own = design[kind]
        judged = {}
        for pin, (limit, value, slack) in found.items():
            if pin not in session["pins"]:
                raise ReportError(f"{mode}_{corner}.rpt: no net is given for {pin}")
            if own is not None and pin in relaxed:
                limit, slack = own, own - value
            if kind == "fanout":
                value -= session["pins"][pin]["diodes"]
                slack = limit - value
            judged[pin] = (limit, value, slack)
        over = sorted((pin for pin in judged if judged[pin][2] < 0), key=lambda pin: judged[pin][2])
        worst = over[0] if over else min(judged, key=lambda pin: judged[pin][2])
        limit, value, slack = judged[worst]
        unit = UNITS[kind]
        count = f"{len(over)} pin{'' if len(over) == 1 else 's'} over"
        rows.append((kind, label, f"{value:.4g}{' ' + unit if unit else ''}", f"{limit:.4g}", "MISS" if over else "pass",
                     f"{worst} on {session['pins'][worst]['net']}, {count}"))

    for check in CHECKS:
        path = session["paths"][check]
        rows.append((check, label, f"{path['slack']:.4f} ns", "0", "MISS" if path["slack"] < 0 else "pass",
                     f"{path['start']} to {path['end']} ({path['role']}), {path['failing']} of {path['ends']} "
                     f"ends miss, {path['total']:.4f} ns in all"))
    return session["database"], rows


def main():
    parser = argparse.ArgumentParser(description="slew, load, fanout, setup and hold of a repaired layout as sign-off judges them")
    parser.add_argument("--reports", required=True, help="folder with the session reports of both modes at both corners")
    parser.add_argument("--config", required=True, help="sign-off configuration of the release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        patterns = macro_pin_patterns(args.config, os.getcwd())
        databases = set()
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                database, found = judge(args.reports, mode, corner, patterns)
                databases.add(database)
                rows += found
        if len(databases) != 1:
            raise ReportError(f"the sessions timed different databases: {', '.join(sorted(databases))}")
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    misses = sum(row[4] == "MISS" for row in rows)
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = [f"Repair check of {databases.pop()} with the limits of {args.config}", ""]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row[:5], widths)) + "  " + row[5])
    lines.append("")
    lines.append(f"result {'MISS' if misses else 'pass'}: {misses} of {len(rows)} items over their limits")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
