#!/usr/bin/env python3
# Routed wire length by layer

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_length(path):
    units = None
    lengths = collections.Counter()
    in_nets = False
    ended = False
    statement = []
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    measure(" ".join(statement), lengths)
                    statement = []
    if units is None:
        sys.exit(f"wire-length: {path} has no UNITS DISTANCE MICRONS line")
    if not ended:
        sys.exit(f"wire-length: {path} ends before END DESIGN")
    if not lengths:
        sys.exit(f"wire-length: {path} has no routed signal wires")
    return {layer: length / units for layer, length in lengths.items()}


def measure(text, lengths):
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        body = piece.split("RECT")[0]
        points = POINT.findall(body)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else float(px)
            ny = y if py == "*" else float(py)
            if x is not None:
                lengths[layer] += abs(nx - x) + abs(ny - y)
            x, y = nx, ny


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LABEL=DEF of a routed layout")
    arguments = parser.parse_args()
    tables = {}
    for entry in arguments.defs:
        label, path = entry.split("=", 1)
        print(f"wire-length: reading {path}", flush=True)
        tables[label] = wire_length(path)
    layers = sorted({layer for table in tables.values() for layer in table}, key=lambda name: (len(name), name))
    width = max(12, *(len(label) + 2 for label in tables))
    print(f"{'layer':8}" + "".join(f"{label:>{width}}" for label in tables))
    for layer in layers + ["total"]:
        row = [sum(table.values()) if layer == "total" else table.get(layer, 0.0) for table in tables.values()]
        print(f"{layer:8}" + "".join(f"{value:{width}.1f}" for value in row))


if __name__ == "__main__":
    main()
