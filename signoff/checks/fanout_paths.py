# Fan-out register check

import argparse
import fnmatch
import re

from own_check import CheckFailure, finish, netlist_instances, read_setup_paths, register_of, require, say

CHECK = "fanout-paths"
REGISTER_MASTER = re.compile(r"^(ASYNC_)?(S?DFF|SDF)")


def read_patterns(path):
    patterns = []
    for line in require(path, "pattern list").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise CheckFailure(f"cannot read the pattern line '{line}' in {path}")
        patterns.append(line)
    if not patterns:
        raise CheckFailure(f"{path} names no register")
    return patterns


def check(arguments):
    patterns = read_patterns(arguments.patterns)

    # Find the registers that the patterns name, so that a renamed register cannot slip out of the list
    registers = [name for master, name in netlist_instances(require(arguments.netlist, "netlist"))
                 if REGISTER_MASTER.match(master)]
    named = {}
    for pattern in patterns:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise CheckFailure(f"the pattern {pattern} matches no register of {arguments.netlist}")
        named.update((name, pattern) for name in matched)
    say(CHECK, f"{len(patterns)} patterns name {len(named)} of the {len(registers)} registers in {arguments.netlist}")

    # Take the worst setup paths
    paths = read_setup_paths(arguments.paths)
    worst = paths[:arguments.count]
    say(CHECK, f"{len(paths)} endpoints in {arguments.paths}, the {len(worst)} worst from "
               f"{worst[0][0]:.1f} to {worst[-1][0]:.1f} ps")

    # Look for a named register at the start of each
    offenders = []
    for rank, (slack, endpoint, startpoint) in enumerate(worst, 1):
        register = register_of(startpoint)
        if register in named:
            offenders.append(register)
            say(CHECK, f"path {rank} ({slack:.1f} ps) starts at {register}, named by {named[register]}, "
                       f"and ends at {register_of(endpoint)}")

    if offenders:
        distinct = sorted(set(offenders))
        return False, (f"{len(offenders)} of the {len(worst)} worst setup paths start at fan-out registers: "
                       f"{', '.join(distinct[:4])}")
    return True, (f"none of the {len(worst)} worst setup paths (down to {worst[-1][0]:.1f} ps) "
                  f"starts at one of the {len(named)} fan-out registers")


def main():
    parser = argparse.ArgumentParser(description="Look for fan-out registers at the start of the worst setup paths")
    parser.add_argument("--paths", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, default=100)
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
