# Transform loop latency check

import argparse
import re

from own_check import CheckFailure, finish, require, say

CHECK = "loop-latency"


def check(arguments):
    # Take the latency that the RTL is built for
    source = require(arguments.rtl, "RTL top").read_text()
    declared = re.findall(r"^\s*localparam\s+int\s+LOOP_LATENCY\s*=\s*(\d+)\s*;", source, re.M)
    if len(declared) != 1:
        raise CheckFailure(f"{arguments.rtl} declares LOOP_LATENCY {len(declared)} times")
    design = int(declared[0])
    say(CHECK, f"LOOP_LATENCY = {design} in {arguments.rtl}")

    # Take the latency that the integration test measured at the banks
    measured = []
    for log_path in arguments.logs:
        for line in require(log_path, "integration log").read_text().splitlines():
            if line.startswith("FIGURE loop_latency_cycles"):
                match = re.fullmatch(r"FIGURE loop_latency_cycles (\d+)", line.strip())
                if not match:
                    raise CheckFailure(f"cannot read '{line}' in {log_path}")
                measured.append(int(match.group(1)))
        if not measured:
            raise CheckFailure(f"{log_path} has no loop latency figure")
        say(CHECK, f"measured {measured[-1]} cycles in {log_path}")

    worst = max(design, *measured)
    figure = f"{design} cycles in the RTL, {max(measured)} measured, limit {arguments.limit}"
    return worst <= arguments.limit, figure


def main():
    parser = argparse.ArgumentParser(description="Hold the transform loop latency to its limit")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=11)
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
