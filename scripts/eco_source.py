#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="a patched copy of the RTL, model, testbench and tests, with its design.json")
parser.add_argument("--out", required=True, help="folder of the copy")
parser.add_argument("--name", required=True, help="the same folder as named from the repository root")
parser.add_argument("--patches", nargs="+", required=True)
arguments = parser.parse_args()

root = Path.cwd()
out = Path(arguments.out)
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
for folder in ("rtl", "model", "tb", "tests"):
    shutil.copytree(root / folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))
shutil.copy(root / "design.json", out / "design.json")

# every patch must apply whole, with no offset left to chance
for patch in arguments.patches:
    result = subprocess.run(["patch", "-p1", "-d", str(out), "-i", str(root / patch), "--no-backup-if-mismatch",
                             "--forward", "--fuzz=0", "-s"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: {patch} does not apply\n{result.stdout}{result.stderr}")

# the patched model writes the cases of the patched testbench into the copy
result = subprocess.run([sys.executable, "-m", "model.cases"], cwd=out, capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"error: the patched model did not write its cases\n{result.stdout}{result.stderr}")

# paths of the copy as the sign-off command reads them, from the repository root
name = arguments.name.rstrip("/")
design = json.loads((out / "design.json").read_text())
design["files"] = [f"{name}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{name}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{name}/{path}" for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [text.replace("@SOURCE@", name) for text in design["bench"]["plusargs"]]
for key in ("spec", "model"):
    if design.get(key) and not design[key].startswith("doc/"):
        design[key] = f"{name}/{design[key]}"
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"{out}: {len(arguments.patches)} patches applied")
