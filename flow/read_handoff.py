"""Integrator's read of the hand-off views, one fresh timing session per view, mode and corner."""

import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys

SESSIONS = [(mode, corner) for mode, corners in (("func", ("SS", "TT", "FF")), ("shift", ("SS", "FF"))) for corner in corners]
VIEWS = ("block", "cell")
FIGURES = ("input_setup", "input_hold", "output_setup", "output_hold")
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)$")
PORT = re.compile(r"^read: port (\S+) (in|out) (setup|hold) (\S+) (\S+)$", re.MULTILINE)
PORT_DELAY = re.compile(r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max)\b.*\[get_ports \{([^}]+)\}\]$")
LATENCY_FREE_BOUND = re.compile(r"^set_max_delay -ignore_clock_latency -from \[get_ports \{([^}]+)\}\] [-0-9.]+$")

# A constraint that matches nothing leaves a path untimed, and a pin that the abstract and the view do not
# share can't be joined, so these warnings fail the read
UNMATCHED = re.compile(r"not found|keeps nothing|matches nothing|no such|missing from", re.IGNORECASE)

# Steps between a view and the block that a timing view can't avoid, with the reason that the read prints.
# The cell budgets hold each reference register's arrival in the delay numbers, since that register lies inside
# the cell, and set_max_delay -ignore_clock_latency can take off a latency but not part of a number.
RULES = {
    "folded-latency": "a port-to-port path under set_max_delay -ignore_clock_latency, which the view reads later "
                      "by the reference register's arrival that the cell budgets fold into the output's -max delay. "
                      "The block drops that latency, and its figure is the one to meet.",
}

parser = argparse.ArgumentParser()
parser.add_argument("--reader", required=True, help="command line of the timing session, taking -log FILE SCRIPT")
parser.add_argument("--script", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--tolerance", type=float, default=1.0, help="ps that a port's slack in a view may lie from the block's")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
messages = collections.Counter()
message_sessions = collections.defaultdict(set)
figures = {}
port_slack = {}
failures = []

# Check that the sessions cover every view of the hand-off
views_found = set()
for path in glob.glob(os.path.join(args.handoff, "lib", "hurley_ssbi_*.lib")):
    match = re.match(r"hurley_ssbi_(?:(\w+)_)?([A-Z]+)\.lib$", os.path.basename(path))
    views_found.add((match.group(1) or "func", match.group(2)) if match else (os.path.basename(path), "?"))
for mode, corner in sorted(views_found - set(SESSIONS)):
    failures.append(f"the hand-off holds a view that no session reads: {mode} {corner}")
print(f"read-handoff: {len(views_found)} views in {args.handoff}/lib, {len(SESSIONS)} sessions of each reading", flush=True)

# Run every session and collect its figures, port slack and messages
for mode, corner in SESSIONS:
    for view in VIEWS:
        name = f"{view} {mode} {corner}"
        log = os.path.join(args.work, f"{view}_{mode}_{corner}.log")
        if os.path.exists(log):
            os.remove(log)
        env = dict(os.environ, HANDOFF_DIR=args.handoff, READ_WORK_DIR=os.path.join(args.work, f"{view}_{mode}_{corner}"),
                   PLATFORM_DIR=args.platform, READ_MODE=mode, READ_CORNER=corner, READ_VIEW=view)
        command = shlex.split(args.reader) + ["-log", log, args.script]
        try:
            status = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timed out"
        text = open(log).read() if os.path.exists(log) else ""
        session_figures = dict(re.findall(r"^read: figure (\w+) (\S+)$", text, re.MULTILINE))
        figures[(view, mode, corner)] = session_figures
        ports = {(port, direction, check): (slack, far) for port, direction, check, slack, far in PORT.findall(text)}
        port_slack[(view, mode, corner)] = ports
        count = 0
        for line in text.splitlines():
            match = MESSAGE.match(line)
            if match:
                key = (match.group(1), match.group(2), match.group(3))
                messages[key] += 1
                message_sessions[key].add(name)
                count += 1
                if match.group(1) == "ERROR" or UNMATCHED.search(match.group(3)):
                    failures.append(f"{name}: {line}")
        done = "read: done" in text
        if status != 0 or not done:
            tail = [line for line in text.splitlines() if line.startswith(("read:", "Error", "[ERROR"))][-3:]
            failures.append(f"{name}: session ended with status {status}: " + " | ".join(tail))
        missing = [figure for figure in FIGURES if figure not in session_figures]
        if missing:
            failures.append(f"{name}: no figure for {', '.join(missing)}")
        if not ports:
            failures.append(f"{name}: no port slack")
        print(f"read-handoff: {name}: status {status}, {count} messages, {len(ports) // 2} ports, "
              + ", ".join(f"{figure} {session_figures.get(figure, '?')}" for figure in FIGURES), flush=True)

# Print every warning and error with its count
print("read-handoff: messages, by count over all sessions")
if not messages:
    print("  none")
for (level, code, text), count in sorted(messages.items(), key=lambda item: (item[0][0] != "ERROR", -item[1], item[0][1])):
    sessions = sorted(message_sessions[(level, code, text)])
    print(f"  {count:5d} {level} {code} {text} ({len(sessions)} sessions)")

# Print the worst port slack of each kind, block and cell
lines = ["mode  corner check          block_ps   cell_ps  cell-block_ps"]
for mode, corner in SESSIONS:
    for figure in FIGURES:
        block = figures[("block", mode, corner)].get(figure, "?")
        cell = figures[("cell", mode, corner)].get(figure, "?")
        try:
            difference = f"{float(cell) - float(block):+.1f}"
        except ValueError:
            difference = "-"
        lines.append(f"{mode:5s} {corner:6s} {figure:14s} {block:>8s} {cell:>9s} {difference:>14s}")
kinds = "\n".join(lines)
print("read-handoff: worst port slack of each kind")
print(kinds)


# Read a session's port delays and latency-free port bounds, as its timer held them
def session_constraints(view, mode, corner):
    delays = {}
    latency_free = set()
    path = os.path.join(args.work, f"{view}_{mode}_{corner}", "constraints.sdc")
    if not os.path.exists(path):
        failures.append(f"{view} {mode} {corner}: no constraints written")
        return delays, latency_free
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    for line in text.splitlines():
        match = PORT_DELAY.match(line)
        if match:
            direction, delay, clock, side, port = match.groups()
            delays[(port, clock, side)] = float(delay)
        match = LATENCY_FREE_BOUND.match(line)
        if match:
            latency_free.add(match.group(1))
    return delays, latency_free


# Give the cause of a step by rule folded-latency, or None where the step differs from the folded arrival
def folded_latency(port, direction, check, block_far, cell_far, step, block_delays, cell_delays, latency_free):
    source, output = (port, block_far) if direction == "in" else (block_far, port)
    if check != "setup" or source not in latency_free or block_far != cell_far:
        return None
    for key, block_delay in block_delays.items():
        if key[0] == output and key[2] == "max" and key in cell_delays:
            offset = block_delay - cell_delays[key]
            if abs(step - offset) <= args.tolerance:
                return f"from {source} to {output}, whose -max delay holds {offset:.1f} ps of {key[1]} arrival"
    return None


# Order bus bits by number
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Hold every port of every view to the block, setup and hold, and find a cause for each step past the tolerance
rows = collections.defaultdict(dict)
explained = collections.Counter()
causes = []
for mode, corner in SESSIONS:
    block_slack = port_slack[("block", mode, corner)]
    cell_slack = port_slack[("cell", mode, corner)]
    block_delays, _ = session_constraints("block", mode, corner)
    cell_delays, latency_free = session_constraints("cell", mode, corner)
    for key in set(block_slack) | set(cell_slack):
        port, direction, check = key
        block, block_far = block_slack.get(key, ("?", "-"))
        cell, cell_far = cell_slack.get(key, ("?", "-"))
        label = f"{mode} {corner} {port} {direction} {check}"
        if block == cell == "-":
            rows[key][(mode, corner)] = ("-", "", "")
            continue
        if "-" in (block, cell) or "?" in (block, cell):
            rows[key][(mode, corner)] = (block, "?", "FAIL")
            failures.append(f"{label}: block {block} ps, view {cell} ps, timed in one reading only")
            continue
        step = float(cell) - float(block)
        mark = ""
        if abs(step) > args.tolerance:
            cause = folded_latency(port, direction, check, block_far, cell_far, step, block_delays, cell_delays, latency_free)
            if cause:
                mark = "folded-latency"
                explained[mark] += 1
                causes.append(f"{label}: view {step:+.1f} ps, folded-latency {cause}")
            else:
                mark = "FAIL"
                failures.append(f"{label}: the view lies {step:+.1f} ps from the block ({block} ps, "
                                f"{'to' if direction == 'in' else 'from'} {block_far}), and no rule explains it")
        rows[key][(mode, corner)] = (f"{float(block):.1f}", f"{step:+.1f}", mark)

# Print every port: the block's slack and the view's step in each mode and corner
lines = [f"{'port':18s} {'dir':3s} {'check':5s}" + "".join(f" {mode + ' ' + corner:>15s}" for mode, corner in SESSIONS),
         f"{'':28s}" + "    block   step" * len(SESSIONS)]
for (port, direction, check), sessions in sorted(rows.items(), key=lambda item: (item[0][1], natural(item[0][0]), item[0][2])):
    cells = ""
    marks = set()
    for session in SESSIONS:
        block, step, mark = sessions.get(session, ("?", "?", "FAIL"))
        cells += f" {block:>8s} {step:>6s}"
        marks.update([mark] if mark else [])
    lines.append((f"{port:18s} {direction:3s} {check:5s}{cells}" + (f"  {', '.join(sorted(marks))}" if marks else "")).rstrip())
table = "\n".join(lines)
print(f"read-handoff: every port, block slack and view minus block in ps, {args.tolerance:.1f} ps allowed")
print(table)
with open(os.path.join(args.work, "port_slack.txt"), "w") as file:
    file.write(kinds + "\n\n" + table + "\n")

# Print the steps that a rule explains, with the rule
print(f"read-handoff: {len(causes)} steps past {args.tolerance:.1f} ps explained by a rule")
for cause in sorted(causes):
    print(f"  {cause}")
for rule, count in sorted(explained.items()):
    print(f"  rule {rule}, {count} steps: {RULES[rule]}")

for failure in failures:
    print(f"read-handoff FAIL: {failure}")
if failures:
    print(f"read-handoff: {len(failures)} failures")
    sys.exit(1)
print(f"read-handoff PASS: {len(SESSIONS) * len(VIEWS)} sessions, {sum(messages.values())} warnings, no error, "
      f"{len({key[0] for key in rows})} ports within {args.tolerance:.1f} ps of the block"
      + "".join(f", {count} steps by rule {rule}" for rule, count in sorted(explained.items())))
