# Design rule windows outside sign-off's draw

import argparse
import collections
import concurrent.futures
import math
import pathlib
import re

import klayout.db as db
import klayout.rdb as rdb

from own_check import CheckFailure, finish, require, run_tool, say

CHECK = "window-drc"
WINDOW_UM = 10.0
MARGIN_UM = 1.0
RULE = re.compile(r"^[A-Z][A-Z0-9]*(\.[A-Z0-9-]+)+$")


def rule_name(category):
    """Name a marker's rule, also where the deck gives it a blank or doubled name"""
    name = category.name().split(" : ")[0].strip()
    if not name:
        name = category.description.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not RULE.match(name):
        raise CheckFailure(f"cannot read a rule name from the category '{category.name()}'")
    return name


def parse_window(text):
    try:
        column, row = (int(part) for part in text.split(","))
    except ValueError:
        raise CheckFailure(f"the window '{text}' is not COLUMN,ROW")
    return column, row


def cut_window(gds, window, grid, path, margin):
    """Write the window and a margin around it, flat, with cells kept whole and wires cut at the margin"""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    column_width, row_height = grid
    column, row = window
    box = db.DBox(column * column_width - margin, row * row_height - margin,
                  (column + 1) * column_width + margin, (row + 1) * row_height + margin)
    area = box.to_itype(layout.dbu)
    cut = layout.create_cell("window_cut")
    for index in layout.layer_indexes():
        polygons = [shape.polygon for shape in top.shapes(index).each_overlapping(area) if shape.polygon is not None]
        cut.shapes(index).insert(db.Region(polygons) & db.Region(area))
    for instance in top.each_overlapping_inst(area):
        cut.insert(instance.cell_inst)
    name = top.name
    layout.prune_cell(top.cell_index(), -1)
    for other in list(layout.top_cells()):
        if other.cell_index() != cut.cell_index():
            layout.prune_cell(other.cell_index(), -1)
    cut.name = name

    # Flatten, so that every marker comes back in the window's own coordinates
    layout.flatten(cut.cell_index(), -1, True)
    layout.write(str(path))


def markers_inside(report_path, window, grid):
    """Count the markers of each rule that lie inside the window itself, not in its margin"""
    column_width, row_height = grid
    column, row = window
    inside = db.DBox(column * column_width, row * row_height, (column + 1) * column_width, (row + 1) * row_height)
    report = rdb.ReportDatabase("")
    report.load(str(report_path))
    counts = collections.Counter()
    for item in report.each_item():
        boxes = [value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() else value.edge().bbox()
                 if value.is_edge() else value.edge_pair().bbox() if value.is_edge_pair() else None
                 for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            raise CheckFailure(f"{report_path}: a marker has no shape that this check can read")
        if any(inside.contains(box.center()) for box in boxes):
            counts[rule_name(report.category_by_id(item.category_id()))] += 1
    return counts


def run_deck(arguments, gds, window, grid, work):
    name = f"window_{window[0]}_{window[1]}"
    window_gds = work / f"{name}.gds"
    report_path = work / f"{name}.lyrdb"
    cut_window(gds, window, grid, window_gds, arguments.margin)
    status = run_tool(CHECK, arguments.klayout, ["-r", arguments.deck, "-rd", f"in_gds={window_gds}",
                                                 "-rd", f"report_file={report_path}"],
                      work / f"{name}.log", arguments.timeout)
    if status != 0 or not report_path.is_file():
        raise CheckFailure(f"the deck did not finish on window {window[0]},{window[1]}, see {work / name}.log")
    return markers_inside(report_path, window, grid)


def drawn_window(path, grid):
    """Place a window layout that sign-off's drc check left on the grid, by the layers that lie within one window"""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    column_width, row_height = grid
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * column_width or box.height() > 2 * row_height:
            continue
        centre = box.center()
        votes[(int(centre.x // column_width), int(centre.y // row_height))] += top.shapes(index).size()
    if not votes:
        raise CheckFailure(f"{path}: no layer lies within one window")
    return votes.most_common(1)[0][0]


def undrawn_windows(folder, die, grid):
    """List every window of the die that sign-off's drc check did not draw"""
    if not folder.is_dir():
        raise CheckFailure(f"sign-off drc folder {folder} is missing")
    paths = sorted(folder.glob("window*.gds"))
    if not paths:
        raise CheckFailure(f"no window layouts in {folder}")
    drawn = {drawn_window(path, grid) for path in paths}
    if len(drawn) != len(paths):
        raise CheckFailure(f"{len(paths)} window layouts in {folder} fall on {len(drawn)} windows")
    columns = round(die.width() / grid[0])
    rows = round(die.height() / grid[1])
    say(CHECK, f"sign-off drew {len(drawn)} of the {columns * rows} windows ({columns} columns by {rows} rows)")
    return [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]


def check(arguments):
    gds = require(arguments.gds, "layout").resolve()
    require(arguments.deck, "deck")
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(str(gds))
    die = layout.top_cell().dbbox()
    grid = (die.width() / math.ceil(die.width() / WINDOW_UM), die.height() / math.ceil(die.height() / WINDOW_UM))
    windows = [parse_window(text) for text in arguments.windows]
    if arguments.undrawn and arguments.undrawn_only:
        undrawn = set(undrawn_windows(pathlib.Path(arguments.undrawn), die, grid))
        say(CHECK, f"{len(windows)} windows given, {len(set(windows) & undrawn)} of them left out of sign-off's draw")
        windows = sorted(set(windows) & undrawn)
    elif arguments.undrawn:
        windows = sorted(set(windows) | set(undrawn_windows(pathlib.Path(arguments.undrawn), die, grid)))
    if not windows and arguments.undrawn_only:
        say(CHECK, "every given window was drawn by sign-off, so none is left to check")
        return
    if not windows:
        raise CheckFailure("no window to check")

    # Take the rules that sign-off lists in its own windows without judging them as the stock ones
    stock = set()
    for path in arguments.stock:
        for line in require(path, "sign-off marker list").read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                raise CheckFailure(f"cannot read the marker line '{line}' in {path}")
            stock.add(fields[0])
    say(CHECK, f"stock rules listed by sign-off: {', '.join(sorted(stock)) or 'none'}")
    say(CHECK, f"windows cut with {arguments.margin:g} um of layout around them")

    faults = collections.Counter()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda window: run_deck(arguments, gds, window, grid, work), windows))

    # Cut again, with a wider margin, each window whose only new markers are of the rules that a narrow cut makes,
    # such as a latch-up rule that wants a tap which lies outside the cut, and judge that cut alone
    retried = [window for window, counts in zip(windows, results)
               if {rule for rule in counts if rule not in stock} and
               {rule for rule in counts if rule not in stock} <= set(arguments.retry_rules)]
    if retried:
        say(CHECK, f"{len(retried)} windows show only {', '.join(arguments.retry_rules)} beyond the stock rules, "
                   f"cut again with {arguments.retry_margin:g} um")
        wide = argparse.Namespace(**{**vars(arguments), "margin": arguments.retry_margin})
        retry_work = work / "wide"
        retry_work.mkdir(exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            wide_results = dict(zip(retried, pool.map(lambda window: run_deck(wide, gds, window, grid, retry_work), retried)))
        results = [wide_results.get(window, counts) for window, counts in zip(windows, results)]
    for window, counts in zip(windows, results):
        new = {rule: count for rule, count in counts.items() if rule not in stock}
        cut = f" ({arguments.retry_margin:g} um cut)" if window in retried else ""
        say(CHECK, f"window {window[0]},{window[1]}{cut}: {sum(counts.values())} markers, "
                   f"{sum(new.values())} outside the stock rules {sorted(new) if new else ''}".rstrip())
        faults.update(new)
    if faults:
        return False, f"{sum(faults.values())} markers in {len(faults)} rules outside the stock ones: " + \
            ", ".join(f"{rule} ({count})" for rule, count in sorted(faults.items()))
    return True, f"{len(windows)} windows outside sign-off's draw, no marker beyond the {len(stock)} stock rules"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--klayout", required=True, help="command that runs a KLayout deck in batch")
    parser.add_argument("--windows", nargs="*", default=[], help="COLUMN,ROW of each window to check")
    parser.add_argument("--undrawn", help="sign-off's drc folder: check every window that it did not draw as well")
    parser.add_argument("--undrawn-only", action="store_true", help="check only the given windows that sign-off did not draw")
    parser.add_argument("--stock", nargs="+", required=True, help="sign-off's marker lists of the windows that it drew")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--retry-margin", type=float, default=10.0, help="um of layout around a window cut again")
    parser.add_argument("--retry-rules", nargs="*", default=["ACTIVE.LUP.1"],
                        help="rules whose markers alone send a window to the wider cut")
    parser.add_argument("--margin", type=float, default=MARGIN_UM,
                        help="um of layout kept around each window; a window needs a tap within it to be judged for latch-up")
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
