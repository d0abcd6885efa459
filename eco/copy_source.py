#!/usr/bin/env python3
"""Patched copy of the frozen sources for a functional ECO."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--patches", nargs="*", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("folders", nargs="+")
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copy the frozen folders and design.json
for folder in args.folders:
    shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
shutil.copy("design.json", out / "design.json")
print(f"eco-source: copied {' '.join(args.folders)} and design.json to {out}")

# Apply each patch, stopping at the first that does not apply cleanly
for patch in args.patches:
    result = subprocess.run(
        ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--reject-file=-", "-d", str(out), "-i", str(Path(patch).resolve())],
        capture_output=True,
        text=True,
    )
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco-source: {patch} does not apply")
    print(f"eco-source: applied {patch}")

# Point the copy's design file at the copied sources, relative to the project's root
design = json.loads((out / "design.json").read_text())
prefix = out.as_posix() + "/"


def moved(path):
    if not (out / path).exists():
        sys.exit(f"eco-source: design.json names {path}, which the copy lacks")
    return prefix + path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco-source: {out / 'design.json'} names {len(design['files'])} RTL files")
