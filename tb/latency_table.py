#!/usr/bin/env python3
"""Latency table from the testbench logs"""

import json
import re
import sys
from pathlib import Path

FIGURES = [
    ("symbol_interval_iterations_1", "symbol interval, one iteration"),
    ("symbol_interval_iterations_2", "symbol interval, two iterations"),
    ("symbol_interval_iterations_3", "symbol interval, three iterations"),
    ("symbol_latency_iterations_1", "lone symbol, last input beat to last decision beat, one iteration"),
    ("symbol_latency_iterations_2", "lone symbol, last input beat to last decision beat, two iterations"),
    ("symbol_latency_iterations_3", "lone symbol, last input beat to last decision beat, three iterations"),
    ("first_beat_latency_iterations_2", "lone symbol, first input beat to first decision beat, two iterations"),
    ("register_read_wait_states_least", "register read, fewest wait states"),
    ("register_read_wait_states_most", "register read, most wait states"),
    ("register_write_wait_states_least", "register write, fewest wait states"),
    ("register_write_wait_states_most", "register write, most wait states"),
    ("table_read_wait_states_least", "table read, fewest wait states"),
    ("table_read_wait_states_most", "table read, most wait states"),
    ("table_write_wait_states_least", "table write, fewest wait states"),
    ("table_write_wait_states_most", "table write, most wait states"),
    ("core_reset_to_sample_beat", "core_rst_n release to first sample beat"),
    ("core_reset_to_decision_beat", "core_rst_n release to first decision beat"),
    ("core_reset_to_ahb_transfer", "core_rst_n release to first AHB-Lite transfer"),
    ("fabric_reset_to_sample_beat", "fab_rst_n release to first sample beat"),
    ("fabric_reset_to_decision_beat", "fab_rst_n release to first decision beat"),
    ("fabric_reset_to_ahb_transfer", "fab_rst_n release to first AHB-Lite transfer"),
]

UNITS = {"core_clk_cycles": "core_clk cycles", "fab_clk_cycles": "fab_clk cycles"}

MEASURE_LINE = re.compile(r"^MEASURE (\S+) (\d+(?:\.\d+)?) (\S+) (-|<=\d+)$")


def fail(message):
    print(f"latency-table FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run_names():
    design = json.loads(Path("design.json").read_text())
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        fail("design.json lists no bench runs")
    return [re.sub(r" \+", ",", entry.lstrip("+")) for entry in plusargs]


def read_log(path, run):
    lines = path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"run {run} did not pass, see {path}")
    measures = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("MEASURE"):
            continue
        match = MEASURE_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        name, value, unit, bound = match.groups()
        if unit not in UNITS:
            fail(f"{path}:{number}: unknown unit {unit}")
        measures.append((name, float(value), value, unit, bound))
    return measures


def combine(entries, name):
    # Take the extreme over the runs for least and most, and a single run's figure otherwise
    if name.endswith("_least"):
        chosen = min(entries, key=lambda entry: entry[1])
    elif name.endswith("_most"):
        chosen = max(entries, key=lambda entry: entry[1])
    else:
        if len(entries) != 1:
            fail(f"{name} is printed by {len(entries)} runs: {', '.join(entry[0] for entry in entries)}")
        chosen = entries[0]
    if len({(entry[3], entry[4]) for entry in entries}) != 1:
        fail(f"{name} has different units or bounds in different runs")
    return chosen


def value_text(text):
    if "." in text:
        return f"{float(text):,.2f}"
    return f"{int(text):,}"


def bound_text(bound):
    if bound == "-":
        return ""
    return f"at most {int(bound[2:]):,}"


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: tb/latency_table.py LOG_FOLDER [OUTPUT]")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        fail(f"no log folder {folder}")

    # Read every run of design.json
    found = {}
    for run in run_names():
        path = folder / f"run.{run}.log"
        if not path.is_file():
            fail(f"no log of run {run} in {folder}")
        measures = read_log(path, run)
        print(f"latency-table: {run}, {len(measures)} figures", file=sys.stderr)
        for name, value, text, unit, bound in measures:
            found.setdefault(name, []).append((run, value, text, unit, bound))

    # Check the figures against the list
    known = {name for name, _ in FIGURES}
    unknown = sorted(set(found) - known)
    if unknown:
        fail(f"figures not in the table: {', '.join(unknown)}")
    missing = [name for name, _ in FIGURES if name not in found]
    if missing:
        fail(f"no run printed {', '.join(missing)}")

    # Write the table
    rows = []
    for name, description in FIGURES:
        run, value, text, unit, bound = combine(found[name], name)
        if bound != "-" and value > int(bound[2:]):
            fail(f"{name} is {text}, above its bound {bound[2:]}")
        rows.append((description, value_text(text), UNITS[unit], bound_text(bound), f"``{run}``"))
    table = [".. list-table::", "   :header-rows: 1", ""]
    for row in [("Figure", "Measured", "Unit", "Bound", "Run")] + rows:
        table.append(f"   * - {row[0]}")
        table.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    text = "\n".join(table) + "\n"
    if len(sys.argv) == 3:
        Path(sys.argv[2]).write_text(text)
        print(f"latency-table: {len(rows)} figures written to {sys.argv[2]}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
