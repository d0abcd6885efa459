# Functional slack to scan_out check

import argparse
import re

from own_check import CheckFailure, finish, read_setup_paths, register_of, say

CHECK = "scan-out-slack"


def check(arguments):
    paths = read_setup_paths(arguments.paths)

    # Take the path to each scan output
    ends = {}
    for slack, endpoint, startpoint in paths:
        match = re.fullmatch(r"scan_out\[(\d+)\]", endpoint.replace("\\", ""))
        if match:
            ends[int(match.group(1))] = (slack, register_of(startpoint))
    missing = sorted(set(range(arguments.chains)) - set(ends))
    if missing:
        raise CheckFailure(f"{arguments.paths} has no setup path to scan_out{missing}")
    for index in sorted(ends):
        slack, register = ends[index]
        say(CHECK, f"scan_out[{index}]: {slack:.1f} ps from {register}")

    index = min(ends, key=lambda chain: ends[chain][0])
    worst = ends[index][0]
    return worst >= 0.0, f"worst func-mode setup slack to scan_out at SS {worst:.1f} ps (scan_out[{index}]), limit 0"


def main():
    parser = argparse.ArgumentParser(description="Hold the functional setup slack to every scan output non-negative")
    parser.add_argument("--paths", required=True)
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
