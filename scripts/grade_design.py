#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="the design file of the 90 MHz grade, from that of release 1.2")
parser.add_argument("--release", required=True, help="design.json of the patched sources of release 1.2")
parser.add_argument("--out", required=True)
parser.add_argument("--table", help="also write the two run lists side by side, as reStructuredText")
arguments = parser.parse_args()

CORE_NS = "11.111"
FUNC_SDC = "constraints/cittern_nav_90mhz_func.sdc"

# Every clock of the functional mode is 1.2 times faster. A run that drove the lanes at 96% of the
# core rate (13.888 ns against 13.333 ns) keeps that ratio at 11.574 ns.
LANE_NS = {"16.666": "13.888", "13.888": "11.574"}
CLOCK_NS = {"core_clk": 11.111, "ka_lane_clk": 13.888, "x_lane_clk": 13.888}


def grade_run(text):
    words = text.split()
    lanes = {}
    kept = []
    for word in words:
        if word.startswith("+period_ns="):
            sys.exit(f"error: release run '{text}' already sets the core period")
        if word.startswith(("+ka_ns=", "+x_ns=")):
            name, value = word[1:].split("=")
            lanes[name] = value
        else:
            kept.append(word)
    release_lane = set(lanes.values()) or {"16.666"}
    if len(release_lane) != 1 or next(iter(release_lane)) not in LANE_NS:
        sys.exit(f"error: no grade period for the lanes of release run '{text}'")
    lane = LANE_NS[next(iter(release_lane))]
    return " ".join([kept[0], f"+period_ns={CORE_NS}", f"+ka_ns={lane}", f"+x_ns={lane}"] + kept[1:])


design = json.loads(Path(arguments.release).read_text())
release_runs = design["bench"]["plusargs"]
grade_runs = [grade_run(text) for text in release_runs]
if len(grade_runs) != len(release_runs) or not all(text.startswith("+test=") for text in grade_runs):
    sys.exit("error: the grade's run list does not match release 1.2's run for run")

design["bench"]["plusargs"] = grade_runs
for clock in design["clocks"]:
    if clock["port"] in CLOCK_NS:
        clock["period_ns"] = CLOCK_NS[clock["port"]]
        clock["target_ns"] = CLOCK_NS[clock["port"]]
design["flow"]["sdc"] = [FUNC_SDC]
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"{arguments.out}: {len(grade_runs)} runs at {CORE_NS} ns")

if arguments.table:
    rows = [(f"``{old}``", f"``{new}``") for old, new in zip(release_runs, grade_runs)]
    width = [max(len(row[column]) for row in rows + [("release 1.2", "90 MHz grade")]) for column in (0, 1)]
    rule = "=" * width[0] + "  " + "=" * width[1]
    lines = [rule, "release 1.2".ljust(width[0]) + "  " + "90 MHz grade", rule]
    lines += [old.ljust(width[0]) + "  " + new for old, new in rows]
    lines.append(rule)
    Path(arguments.table).write_text("\n".join(lines) + "\n")
