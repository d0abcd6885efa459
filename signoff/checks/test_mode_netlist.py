# Test-mode gate-level check

import argparse
import json
import pathlib
import re

from own_check import CheckFailure, finish, kit_netlist, require, run_tool, say

CHECK = "test-mode-netlist"
RUN = "+test=loading"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*$", re.M)
RELEASE = re.compile(r"^bench: sample_ready high within (\d+) cycles of the reset release in test mode$", re.M)


def first_clock_period(design_file):
    try:
        return float(json.loads(require(design_file, "design description").read_text())["clocks"][0]["period_ns"])
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckFailure(f"cannot read the first clock's period from {design_file}: {error}")


def split_pairs(entries, what):
    pairs = []
    for entry in entries:
        name, separator, value = entry.partition("=")
        if not separator or not name:
            raise CheckFailure(f"the {what} '{entry}' is not NAME=VALUE")
        pairs.append((name, value))
    return pairs


def simulate(design, files, arguments, period, work):
    """Run the loading run on one netlist from every start, and name the starts that failed"""
    faults = []
    for start, options in split_pairs(arguments.starts, "start"):
        log_path = work / f"{design}_{start}.log"
        simulator = " ".join([arguments.simulator, *options.split(",")])
        status = run_tool(CHECK, simulator, [*files, RUN, f"+period_ns={period}"], log_path, arguments.timeout)
        log = log_path.read_text()
        verdicts = VERDICT.findall(log)
        lines = VERDICT.finditer(log)
        first_failure = next((line.group(0) for line in lines if line.group(1) == "FAIL"), None)
        release = RELEASE.search(log)
        if status != 0 and not verdicts:
            raise CheckFailure(f"the {design} run from {start} ended with status {status} and no verdict, see {log_path}")
        if verdicts == ["PASS"] and status == 0 and release:
            say(CHECK, f"{design} from {start}: core out of reset within {release.group(1)} cycles, BENCH PASS")
        else:
            reason = first_failure or f"status {status}, verdicts {verdicts}, release line {'found' if release else 'missing'}"
            say(CHECK, f"{design} from {start}: {reason}")
            faults.append(f"{design} from {start}")
    return faults


def check(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench = require(arguments.testbench, "testbench")
    macros = [require(model, "macro model") for model in arguments.macros]
    period = first_clock_period(arguments.design)

    # Simulate each netlist with the kit's cell models
    faults = []
    netlists = split_pairs(arguments.netlists, "netlist")
    for design, path in netlists:
        netlist_copy = work / f"{design}.v"
        cells = kit_netlist(require(path, "netlist"), netlist_copy)
        say(CHECK, f"{design} netlist {path} of {cells} cells")
        faults += simulate(design, [*macros, netlist_copy, testbench], arguments, period, work)

    runs = len(netlists) * len(arguments.starts)
    if faults:
        return False, f"{len(faults)} of {runs} loading runs failed ({', '.join(faults)})"
    return True, f"{runs} loading runs with test_mode high from the start passed ({', '.join(name for name, _ in netlists)})"


def main():
    parser = argparse.ArgumentParser(description="Run the bench's loading run on the netlists, with test_mode high from the start")
    parser.add_argument("--netlists", nargs="+", required=True, help="NAME=PATH of each netlist")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="design.json, for the first clock's period")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--starts", nargs="+", required=True, help="NAME=OPTIONS of each start, options split at commas")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
