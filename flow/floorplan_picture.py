#!/usr/bin/env python3
"""Floorplan picture of the levels"""

import argparse
import glob
import os
import struct
import sys
import time
import zlib

SCALE = 2.0
MARGIN = 8
GAP = 24
PIN_LENGTH = 4
WASH_TILE = 4
LINE_HEIGHT = 11

WHITE = (255, 255, 255)
INK = (30, 30, 30)
DIE_FILL = (236, 236, 236)
MACRO_FILL = (62, 74, 112)
MACRO_EDGE = (28, 34, 58)
STRIP_FILL = (196, 186, 172)
STRIP_HATCH = (120, 104, 88)
PIN_COLOUR = (20, 60, 170)
STRAP_COLOUR = (200, 40, 40)
SPARE_COLOUR = (20, 20, 20)
BAND_COLOURS = [
    (196, 220, 246),
    (206, 236, 198),
    (248, 236, 186),
    (250, 212, 186),
    (226, 210, 242),
]

SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")

FONT = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|####.|#...#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#....|.###.",
    "d": "....#|....#|.####|#...#|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#...|###..|.#...|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|####.|#...#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#",
    "n": ".....|.....|####.|#...#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.####|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "-": ".....|.....|.....|.###.|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
    " ": ".....",
}
GLYPHS = {char: rows.split("|") for char, rows in FONT.items()}


class InputError(Exception):
    pass


def say(message):
    print(f"floorplan-picture: {message}", flush=True)


def um_text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# LEF reading

def read_sizes(platform_dir):
    """Return the size of every MACRO and SITE in the platform LEFs, in um"""
    paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {os.path.join(platform_dir, 'lef')}")
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                    sizes.setdefault(name, (float(words[1]), float(words[3])))
                    name = None
    return sizes


# DEF reading

def points(words):
    """Return the ( x y ) pairs of a statement, with * repeating the previous value"""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            last = found[-1] if found else (0, 0)
            found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index += 4
        else:
            index += 1
    return found


def statements(lines):
    """Yield the statements of a section, each as a list of words, up to its END line"""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and not words:
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise InputError("file ends inside a section")


def oriented(width, height, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def read_def(path, sizes, macro_masters):
    """Return the die, core, macros, pins, soft blockages, M9 straps and placed cells, in um"""
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")

    # Check the tail first, because the reader stops at SPECIALNETS and would miss a cut in NETS.
    with open(path, "rb") as raw:
        raw.seek(0, os.SEEK_END)
        raw.seek(max(0, raw.tell() - 256))
        if b"END DESIGN" not in raw.read():
            raise InputError(f"{path}: no END DESIGN, the file is truncated or not a DEF")

    design = {
        "units": None, "die": None, "rows": [], "macros": [], "pins": [],
        "blockages": [], "straps": [], "cells": [], "unknown": set(),
    }

    # read the sections up to the supply nets
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "UNITS":
                    design["units"] = float(words[3])
                elif keyword == "DIEAREA":
                    design["die"] = points(words)
                elif keyword == "ROW":
                    design["rows"].append(words)
                elif keyword == "COMPONENTS":
                    read_components(lines, design, sizes, macro_masters)
                elif keyword == "PINS":
                    read_pins(lines, design)
                elif keyword == "BLOCKAGES":
                    for statement in statements(lines):
                        if "PLACEMENT" in statement and "SOFT" in statement:
                            design["blockages"].append(points(statement))
                elif keyword == "SPECIALNETS":
                    read_straps(lines, design)
                    break
            except (IndexError, ValueError, InputError) as error:
                raise InputError(f"{path}: cannot read {keyword}: {error}")

    # check and convert to um
    units = design["units"]
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not design["die"] or len(design["die"]) != 2:
        raise InputError(f"{path}: no rectangular DIEAREA")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW lines")
    if design["unknown"]:
        names = ", ".join(sorted(design["unknown"])[:5])
        raise InputError(f"{path}: no LEF size for {names}")
    (die_x0, die_y0), (die_x1, die_y1) = design["die"]
    die = (die_x0 / units, die_y0 / units, die_x1 / units, die_y1 / units)
    core = core_box(design["rows"], units, sizes, path)
    macros = [(x / units, y / units, x / units + width, y / units + height)
              for x, y, width, height in design["macros"]]
    blockages = [(a[0] / units, a[1] / units, b[0] / units, b[1] / units) for a, b in design["blockages"]]
    pins = [(x / units, y / units) for x, y in design["pins"]]
    straps = [(a[0] / units, a[1] / units, b[0] / units, b[1] / units) for a, b in design["straps"]]
    cells = [(x / units, y / units, area) for x, y, area in design["cells"]]
    if not macros:
        raise InputError(f"{path}: no macros of {', '.join(macro_masters)} in COMPONENTS")
    say(f"  die {um_text(die[2] - die[0])} x {um_text(die[3] - die[1])} um, {len(macros)} macros, "
        f"{len(cells)} cells, {len(pins)} pins, {len(blockages)} soft blockages, {len(straps)} M9 straps")
    return {"die": die, "core": core, "macros": macros, "blockages": blockages,
            "pins": pins, "straps": straps, "cells": cells}


def read_components(lines, design, sizes, macro_masters):
    for statement in statements(lines):
        if statement[0] != "-" or len(statement) < 3:
            continue
        master = statement[2]
        if master.startswith(SKIPPED_MASTERS):
            continue
        status = next((word for word in statement if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            continue
        where = statement.index(status)
        x, y = int(statement[where + 2]), int(statement[where + 3])
        orientation = statement[where + 5]
        if master not in sizes:
            design["unknown"].add(master)
            continue
        width, height = oriented(*sizes[master], orientation)
        if master in macro_masters:
            design["macros"].append((x, y, width, height))
        else:
            design["cells"].append((x, y, width * height))


def read_pins(lines, design):
    for statement in statements(lines):
        if "SPECIAL" in statement:
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                where = statement.index(status)
                design["pins"].append((int(statement[where + 2]), int(statement[where + 3])))
                break


def read_straps(lines, design):
    for statement in statements(lines):
        layer = None
        shape = []
        for word in statement + ["NEW"]:
            if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", ";"):
                if layer == "M9":
                    found = points(shape)
                    if len(found) == 2:
                        design["straps"].append(found)
                layer = None
                shape = []
                continue
            if not shape:
                layer = word
            shape.append(word)


def core_box(rows, units, sizes, path):
    """Return the box that the placement rows cover"""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for words in rows:
        try:
            site = words[2]
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
        except (IndexError, ValueError):
            raise InputError(f"{path}: cannot read ROW line: {' '.join(words)}")
        if site not in sizes:
            raise InputError(f"{path}: no LEF size for site {site}")
        site_width, site_height = sizes[site]
        x0, y0 = min(x0, x / units), min(y0, y / units)
        x1 = max(x1, x / units + max(count_x * step_x / units, site_width))
        y1 = max(y1, y / units + count_y * site_height)
    return x0, y0, x1, y1


# Text tables

def read_bands(path):
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    bands = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0] == "band":
                continue
            try:
                if len(words) != 6:
                    raise ValueError
                bands.append((words[0], float(words[1]), float(words[2])))
            except ValueError:
                raise InputError(f"{path}:{number}: expected band bottom top cells_um2 macros_um2 density")
    if not bands:
        raise InputError(f"{path}: no bands")
    say(f"  {len(bands)} bands: {' '.join(band[0] for band in bands)}")
    return bands


def read_spares(path, sizes):
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    groups = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0] == "instance":
                continue
            try:
                group = int(words[0].split("_")[1])
                x, y = float(words[2]), float(words[3])
                width, height = oriented(*sizes[words[1]], words[4])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: expected spare_NN_... master x_um y_um orientation")
            except KeyError:
                raise InputError(f"{path}:{number}: no LEF size for {words[1]}")
            box = groups.get(group, (x, y, x + width, y + height))
            groups[group] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
    if not groups:
        raise InputError(f"{path}: no spare cells")
    say(f"  {len(groups)} spare groups")
    return [groups[group] for group in sorted(groups)]


# Drawing

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def blend(self, x, y, colour, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            for channel in range(3):
                old = self.pixels[offset + channel]
                self.pixels[offset + channel] = round(old + (colour[channel] - old) * alpha)

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if alpha >= 1.0:
            for y in range(y0, y1):
                start = 3 * (y * self.width + x0)
                self.pixels[start:start + 3 * (x1 - x0)] = bytes(colour) * (x1 - x0)
            return
        for y in range(y0, y1):
            for x in range(x0, x1):
                self.blend(x, y, colour, alpha)

    def outline(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def hatch(self, x0, y0, x1, y1, background, line):
        self.fill(x0, y0, x1, y1, background)
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                if (x + y) % 4 == 0:
                    self.blend(x, y, line)

    def text(self, x, y, string, colour, halo=None):
        if halo:
            for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (1, 1), (-1, 1), (1, -1)):
                self.text(x + dx, y + dy, string, halo)
        for index, char in enumerate(string.lower()):
            for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "])):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.blend(x + 6 * index + column, y + row, colour)

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def text_width(string):
    return 6 * len(string) - 1


def text_height(string):
    return 9 if any(len(GLYPHS.get(char, "")) > 7 for char in string.lower()) else 7


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Strip:
    """Map um in one level's DEF to pixels, with y pointing down"""

    def __init__(self, left, base):
        self.left = left
        self.base = base

    def x(self, value):
        return self.left + round(value * SCALE)

    def y(self, value):
        return self.base - round(value * SCALE)

    def box(self, x0, y0, x1, y1, minimum=1):
        left, right = self.x(x0), self.x(x1)
        top, bottom = self.y(y1), self.y(y0)
        right = max(right, left + minimum)
        bottom = max(bottom, top + minimum)
        return left, top, right, bottom


def draw_level(canvas, strip, level):
    design = level["design"]
    die_box = strip.box(*design["die"])
    core = design["core"]

    # fill the die and bands
    canvas.fill(*die_box, DIE_FILL)
    band_boxes = []
    for index, (name, bottom, top) in enumerate(level["bands"]):
        colour = BAND_COLOURS[index % len(BAND_COLOURS)]
        box = strip.box(core[0], bottom, core[2], top)
        canvas.fill(*box, colour)
        band_boxes.append((name, box, colour))

    # darken by cell density
    tiles = {}
    for x, y, area in design["cells"]:
        key = (strip.x(x) // WASH_TILE, strip.y(y) // WASH_TILE)
        tiles[key] = tiles.get(key, 0.0) + area
    tile_area = (WASH_TILE / SCALE) ** 2
    for (column, row), area in tiles.items():
        left, top = column * WASH_TILE, row * WASH_TILE
        canvas.fill(left, top, left + WASH_TILE, top + WASH_TILE, (60, 60, 60), 0.35 * min(1.0, area / tile_area))

    # draw hold-buffer strips and macros
    obstacles = []
    for blockage in design["blockages"]:
        box = strip.box(*blockage)
        canvas.hatch(*box, STRIP_FILL, STRIP_HATCH)
        obstacles.append(box)
    for rect in design["macros"]:
        box = strip.box(*rect)
        canvas.fill(*box, MACRO_FILL)
        canvas.outline(*box, MACRO_EDGE)
        obstacles.append(box)

    # mark spare groups
    for rect in level["spares"]:
        box = strip.box(*rect, minimum=3)
        canvas.fill(*box, SPARE_COLOUR)
        obstacles.append(box)

    # draw supply straps
    for x0, y0, x1, y1 in design["straps"]:
        box = strip.box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        canvas.fill(*box, STRAP_COLOUR, 0.6)

    # draw outlines and pin ticks
    canvas.outline(*strip.box(*core), (150, 150, 150))
    canvas.outline(*die_box, INK)
    middle = (design["die"][1] + design["die"][3]) / 2
    for x, y in design["pins"]:
        if y < middle:
            canvas.fill(strip.x(x), die_box[3], strip.x(x) + 1, die_box[3] + PIN_LENGTH, PIN_COLOUR)
        else:
            canvas.fill(strip.x(x), die_box[1] - PIN_LENGTH, strip.x(x) + 1, die_box[1], PIN_COLOUR)

    # place band names off the macros where they fit
    for name, box, colour in band_boxes:
        width, height = text_width(name), text_height(name)
        centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        best = None
        for top in range(box[1] + 1, box[3] - height):
            for left in range(box[0] + 1, box[2] - width):
                label = (left - 1, top - 1, left + width + 1, top + height + 1)
                if any(overlaps(label, other) for other in obstacles):
                    continue
                cost = abs(top + height // 2 - centre_y) + abs(left + width // 2 - centre_x)
                if best is None or cost < best[0]:
                    best = (cost, left, top)
        _, left, top = best or (0, centre_x - width // 2, centre_y - height // 2)
        canvas.text(left, top, name, INK, halo=colour)

    # write level name and size
    die = design["die"]
    lines = [level["name"], f"{um_text(die[2] - die[0])} x {um_text(die[3] - die[1])} um"]
    for index, line in enumerate(lines):
        left = (level["column"][0] + level["column"][1] - text_width(line)) // 2
        canvas.text(left, strip.base + PIN_LENGTH + 6 + index * LINE_HEIGHT, line, INK)


def draw_legend(canvas, left, top):
    entries = [
        ("macro", lambda box: (canvas.fill(*box, MACRO_FILL), canvas.outline(*box, MACRO_EDGE))),
        ("hold buffers", lambda box: canvas.hatch(*box, STRIP_FILL, STRIP_HATCH)),
        ("spare group", lambda box: canvas.fill(box[0], box[1] + 2, box[2], box[3] - 2, SPARE_COLOUR)),
        ("m9 strap", lambda box: canvas.fill(box[0] + 5, box[1], box[0] + 6, box[3], STRAP_COLOUR, 0.6)),
        ("signal pins", lambda box: [canvas.fill(x, box[1] + 1, x + 1, box[3] - 1, PIN_COLOUR)
                                     for x in range(box[0], box[2], 2)]),
    ]
    for index, (name, draw) in enumerate(entries):
        y = top + index * LINE_HEIGHT
        draw((left, y, left + 10, y + 8))
        canvas.text(left + 14, y, name, INK)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="platform folder holding lef/*.lef")
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        metavar="NAME DEF BANDS [SPARES]", help="one level to draw, left to right")
    parser.add_argument("--macro", action="append", help="macro master, fakeregfile_64x64 and fakeram7_64x28 by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # read inputs
    sizes = read_sizes(args.platform)
    macros = set(args.macro or ["fakeregfile_64x64", "fakeram7_64x28"])
    levels = []
    for words in args.level:
        if len(words) not in (3, 4):
            raise InputError(f"--level takes NAME DEF BANDS [SPARES], not {' '.join(words)}")
        levels.append({
            "name": words[0],
            "design": read_def(words[1], sizes, macros),
            "bands": read_bands(words[2]),
            "spares": read_spares(words[3], sizes) if len(words) == 4 else [],
        })

    # stack the columns on one scale and one bottom edge
    tallest = max(round((level["design"]["die"][3] - level["design"]["die"][1]) * SCALE) for level in levels)
    base = MARGIN + PIN_LENGTH + tallest
    left = MARGIN
    for level in levels:
        die = level["design"]["die"]
        strip_width = round((die[2] - die[0]) * SCALE)
        label_width = max(text_width(level["name"]), text_width("000.000 x 000.000 um"))
        column_width = max(strip_width, label_width)
        strip_left = left + (column_width - strip_width) // 2 - round(die[0] * SCALE)
        level["strip"] = Strip(strip_left, base + round(die[1] * SCALE))
        level["column"] = (left, left + column_width)
        left += column_width + GAP
    width = left - GAP // 2 + 14 + text_width("hold buffers") + MARGIN
    height = base + PIN_LENGTH + 6 + 2 * LINE_HEIGHT + MARGIN

    # draw levels and legend
    canvas = Canvas(width, height)
    for level in levels:
        say(f"drawing {level['name']}")
        draw_level(canvas, level["strip"], level)
    draw_legend(canvas, left - GAP // 2, base - 5 * LINE_HEIGHT)

    # write the PNG
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.save(args.out)
    say(f"wrote {args.out} ({width} x {height} px) in {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"floorplan-picture: error: {error}")
