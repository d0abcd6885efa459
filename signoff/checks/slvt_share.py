# SLVT share check

import argparse
import collections

from own_check import finish, netlist_instances, require, say

CHECK = "slvt-share"

# Fill, decap and tap cells hold no logic, so they are left out of the count
PHYSICAL_ONLY = ("TAPCELL_", "FILLER", "DECAP")


def check(arguments):
    instances = netlist_instances(require(arguments.netlist, "netlist"))
    say(CHECK, f"{len(instances)} instances in {arguments.netlist}")

    # Sort the instances by threshold voltage
    counts = collections.Counter()
    for master, _ in instances:
        if "_ASAP7_75t_" not in master:
            counts["macro"] += 1
        elif master.startswith(PHYSICAL_ONLY):
            counts["physical"] += 1
        elif master.endswith("_SL"):
            counts["SLVT"] += 1
        else:
            counts[master.rsplit("_", 1)[1] + "VT"] += 1
    say(CHECK, ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Share of SLVT among the logic cells
    cells = sum(count for kind, count in counts.items() if kind not in ("macro", "physical"))
    share = 100.0 * counts["SLVT"] / cells
    figure = f"{share:.2f}% SLVT ({counts['SLVT']} of {cells} cells), limit {arguments.limit:g}%"
    return share <= arguments.limit, figure


def main():
    parser = argparse.ArgumentParser(description="Measure the share of SLVT cells in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
