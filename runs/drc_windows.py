#!/usr/bin/env python3
"""Design rule windows covered by sign-off runs

Reads the window layouts that each run of the drc check left in its drc folder,
places each on the die's grid of windows (the die cut into columns and rows of at
most 10 um, a window's cells kept whole), and prints the windows that each run
covered, the markers it judged and the windows that no run covered.
"""

import argparse
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, column_width, row_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        # Skip the die boundary and layers that span the die, such as rails
        if box.empty() or box.width() > 2 * column_width or box.height() > 2 * row_height:
            continue
        center = box.center()
        votes[(int(center.x // column_width), int(center.y // row_height))] += top.shapes(index).size()
    if not votes:
        raise ValueError(f"{path}: no layer lies within one window")
    return votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run that holds drc/")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    rows = math.ceil(args.height / WINDOW_UM)
    column_width = args.width / columns
    row_height = args.height / rows
    covered = {}
    for entry in args.runs:
        label, folder = entry.split("=", 1)
        report = json.load(open(os.path.join(folder, "report.json")))
        drc = report["checks"].get("drc")
        if drc is None:
            sys.exit(f"{label}: no drc check in {folder}/report.json")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{label}: no window layouts in {folder}/drc")
        windows = sorted({window_of(path, column_width, row_height) for path in paths})
        if len(windows) != len(paths):
            sys.exit(f"{label}: {len(paths)} window layouts fall on {len(windows)} windows")
        for window in windows:
            covered.setdefault(window, []).append(label)
        violations = drc["figures"]["drc_violations"]["value"]
        print(f"{label}: {drc['status']}, {len(windows)} windows, {violations} violations")
        print("  " + " ".join(f"{column},{row}" for column, row in windows))

    missed = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered]
    print(f"{len(covered)} of {columns * rows} windows covered; missed: "
          + (" ".join(f"{column},{row}" for column, row in missed) or "none"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
