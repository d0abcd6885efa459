"""Integrator's read of the hand-off views, one fresh timing session per view, mode and corner."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

SESSIONS = [(mode, corner) for mode, corners in (("func", ("SS", "TT", "FF")), ("shift", ("SS", "FF"))) for corner in corners]
VIEWS = ("block", "cell")
FIGURES = ("input_setup", "input_hold", "output_setup", "output_hold")
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)$")

# A constraint that matches nothing leaves a path untimed, and a pin that the abstract and the view do not
# share can't be joined, so these warnings fail the read
UNMATCHED = re.compile(r"not found|keeps nothing|matches nothing|no such|missing from", re.IGNORECASE)

parser = argparse.ArgumentParser()
parser.add_argument("--reader", required=True, help="command line of the timing session, taking -log FILE SCRIPT")
parser.add_argument("--script", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--tolerance", type=float, default=2.0, help="ps that the cell view's port slack may lie from the block's")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
messages = collections.Counter()
message_sessions = collections.defaultdict(set)
figures = {}
failures = []

# Run every session and collect its figures and messages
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
        print(f"read-handoff: {name}: status {status}, {count} messages, "
              + ", ".join(f"{figure} {session_figures.get(figure, '?')}" for figure in FIGURES), flush=True)

# Print every warning and error with its count
print("read-handoff: messages, by count over all sessions")
if not messages:
    print("  none")
for (level, code, text), count in sorted(messages.items(), key=lambda item: (item[0][0] != "ERROR", -item[1], item[0][1])):
    sessions = sorted(message_sessions[(level, code, text)])
    print(f"  {count:5d} {level} {code} {text} ({len(sessions)} sessions)")

# Print the port slack of the cell view against the block's own timing
lines = ["mode  corner check          block_ps   cell_ps  cell-block_ps"]
for mode, corner in SESSIONS:
    for figure in FIGURES:
        block = figures[("block", mode, corner)].get(figure, "?")
        cell = figures[("cell", mode, corner)].get(figure, "?")
        try:
            difference = f"{float(cell) - float(block):+.1f}"
        except ValueError:
            difference = "-"
            failures.append(f"{mode} {corner}: no {figure} to compare")
        else:
            if abs(float(cell) - float(block)) > args.tolerance:
                failures.append(f"{mode} {corner}: the cell view's {figure} lies {difference} ps from the block's")
        lines.append(f"{mode:5s} {corner:6s} {figure:14s} {block:>8s} {cell:>9s} {difference:>14s}")
summary = "\n".join(lines)
print(summary)
with open(os.path.join(args.work, "port_slack.txt"), "w") as file:
    file.write(summary + "\n")

for failure in failures:
    print(f"read-handoff FAIL: {failure}")
if failures:
    print(f"read-handoff: {len(failures)} failures")
    sys.exit(1)
print(f"read-handoff PASS: {len(SESSIONS) * len(VIEWS)} sessions, {sum(messages.values())} warnings, no error")
