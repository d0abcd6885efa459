#!/usr/bin/env python3
"""Design rule windows that an ECO touched: those holding a new cell or a wire of a rerouted net."""

import argparse
import math
import re
import sys
from pathlib import Path

# The own window check's grid: the die cut into columns and rows of at most this size
WINDOW_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the start database")
parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
parser.add_argument("--nets", required=True, help="names of the rerouted nets, one a line")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the cell sizes
sizes = {}
for path in args.lef:
    master = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))


def sections(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS") : text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS") : text.index("END NETS")]
    return units, die, components, nets


def placements(components, units):
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) [^\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        cells[name] = (master, float(x) / units, float(y) / units)
    return cells


start_units, _, start_components, _ = sections(args.start)
units, die, components, nets = sections(args.final)
start_cells = placements(start_components, start_units)
final_cells = placements(components, units)
columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
width = (die[2] - die[0]) / columns
height = (die[3] - die[1]) / rows
windows = set()


def mark(x_low, y_low, x_high, y_high):
    first_column = max(0, int((x_low - die[0]) // width))
    last_column = min(columns - 1, int((x_high - die[0]) // width))
    first_row = max(0, int((y_low - die[1]) // height))
    last_row = min(rows - 1, int((y_high - die[1]) // height))
    for column in range(first_column, last_column + 1):
        for row in range(first_row, last_row + 1):
            windows.add((column, row))


# Windows of the new cells, fill aside, which the final stage places anew in every row
new_cells = 0
for name, (master, x, y) in final_cells.items():
    if name in start_cells or master.startswith("FILLER"):
        continue
    if master not in sizes:
        sys.exit(f"eco-windows: no LEF size for {master} of {name}")
    cell_width, cell_height = sizes[master]
    mark(x, y, x + cell_width, y + cell_height)
    new_cells += 1

# Windows of every routed point of the rerouted nets
wanted = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
found = 0
for block in re.split(r"\n\s*- ", nets)[1:]:
    name = block.split(None, 1)[0]
    if name not in wanted:
        continue
    found += 1
    for segment in re.findall(r"(?:ROUTED|NEW) \S+(.*?)(?=\n\s*(?:\+|NEW|;)|;)", block, re.S):
        x = y = None
        points = []
        for point_x, point_y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            x = x if point_x == "*" else float(point_x) / units
            y = y if point_y == "*" else float(point_y) / units
            points.append((x, y))
        if points:
            mark(min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
missing = len(wanted) - found
if missing:
    sys.exit(f"eco-windows: {missing} rerouted nets are not in {args.final}")

Path(args.out).write_text(" ".join(f"{column},{row}" for column, row in sorted(windows)) + "\n")
print(f"eco-windows: {new_cells} new cells and {found} rerouted nets touch {len(windows)} of {columns * rows} windows")
