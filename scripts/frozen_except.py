#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the cells that an ECO's patch removes, against the except list of its "
                                 "sign-off configuration")
parser.add_argument("--report", required=True, help="the cell report of the patch stage")
parser.add_argument("--config", required=True, help="the sign-off configuration of the ECO")
parser.add_argument("--write", action="store_true", help="write the list into the configuration")
arguments = parser.parse_args()

removed = []
for line in open(arguments.report):
    words = line.split()
    if words and words[0] == "removed":
        removed.append(words[1].replace("\\", ""))
if not removed:
    sys.exit(f"error: {arguments.report} names no removed cell")
removed.sort()

text = open(arguments.config).read()
begin = "    # swept by the patch, written by scripts/frozen_except.py from the patch stage's cell report\n"
match = re.search(re.escape(begin) + r"((?:    \"[^\"]*\",\n)*)", text)
if not match:
    sys.exit(f"error: {arguments.config} has no list of swept cells")
listed = re.findall(r'"([^"]*)"', match.group(1))

if arguments.write:
    block = "".join(f'    "{name}",\n' for name in removed)
    open(arguments.config, "w").write(text[:match.start(1)] + block + text[match.end(1):])
    print(f"{arguments.config}: {len(removed)} swept cells listed")
elif listed != removed:
    gone = sorted(set(listed) - set(removed))
    new = sorted(set(removed) - set(listed))
    print(f"error: the swept cells differ from {arguments.config}: {len(new)} not listed ({' '.join(new[:8])}), "
          f"{len(gone)} listed but kept ({' '.join(gone[:8])}); run make frozen-except", file=sys.stderr)
    sys.exit(1)
else:
    print(f"{len(removed)} swept cells, as {arguments.config} lists them")
