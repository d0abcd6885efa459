#!/usr/bin/env python3
"""Outline, pins and blockages of two abstracts of one block."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--cell", default="hurley_ssbi")
args = parser.parse_args()


def read_abstract(path):
    """Return the size, each pin's direction and shapes, and the blockage shapes of the cell"""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {args.cell}\s*$(.*?)^END {args.cell}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"compare-lef: no MACRO {args.cell} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare-lef: {path} gives no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+)", pin_body)
        pins[name] = (direction.group(1) if direction else None, shapes(pin_body))
    blockage = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return size.groups(), pins, shapes(blockage.group(1)) if blockage else []


def shapes(text):
    """Each rectangle with its layer, in order"""
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(words[1:5])))
    return sorted(found)


released_size, released_pins, released_blockages = read_abstract(args.released)
new_size, new_pins, new_blockages = read_abstract(args.new)
differences = []
if released_size != new_size:
    differences.append(f"outline {' x '.join(released_size)} um became {' x '.join(new_size)} um")
for name in sorted(set(released_pins) | set(new_pins)):
    if name not in new_pins:
        differences.append(f"pin {name} is gone")
    elif name not in released_pins:
        differences.append(f"pin {name} is new")
    elif released_pins[name] != new_pins[name]:
        differences.append(f"pin {name} changed its direction or shapes")
if released_blockages != new_blockages:
    differences.append(f"blockages changed: {len(released_blockages)} shapes before, {len(new_blockages)} after")

shape_count = sum(len(shapes) for _, shapes in released_pins.values())
print(f"compare-lef: {args.released} has outline {' x '.join(released_size)} um, {len(released_pins)} pins "
      f"with {shape_count} shapes and {len(released_blockages)} blockage shapes")
for difference in differences:
    print(f"compare-lef: {difference}")
if differences:
    sys.exit(f"compare-lef FAIL: {args.new} differs from {args.released} in {len(differences)} ways")
print(f"compare-lef PASS: {args.new} has the same outline, pins and blockages")
