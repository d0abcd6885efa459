# Scan shift check

import argparse
import fnmatch
import pathlib
import re

from own_check import CheckFailure, finish, kit_netlist, netlist_instances, require, run_tool, say

CHECK = "scan-shift"
CHAIN_COUNT = 8

# Extra shift cycles past the longest chain, over which each output is compared
COMPARED_CYCLES = 256


def read_chains(path):
    chains = {}
    for line in require(path, "chain report").read_text().splitlines():
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckFailure(f"cannot read the chain line '{line}' in {path}")
        index = int(words[0])
        if index in chains:
            raise CheckFailure(f"chain {index} is listed twice in {path}")
        chains[index] = (words[1], int(words[2]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckFailure(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def read_trace(path, cycles):
    inputs = [[] for _ in range(CHAIN_COUNT)]
    outputs = [[] for _ in range(CHAIN_COUNT)]
    for number, line in enumerate(require(path, "shift trace").read_text().splitlines()):
        words = line.split()
        if len(words) != 3 or words[0] != str(number) or not all(re.fullmatch(r"[01xz]{8}", word) for word in words[1:]):
            raise CheckFailure(f"cannot read the trace line '{line}' in {path}")
        for chain in range(CHAIN_COUNT):
            outputs[chain].append(words[1][CHAIN_COUNT - 1 - chain])
            inputs[chain].append(words[2][CHAIN_COUNT - 1 - chain])
    if len(outputs[0]) != cycles:
        raise CheckFailure(f"{path} holds {len(outputs[0])} of {cycles} cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def find_delays(pattern, response):
    """Give every delay and inversion at which the response repeats the pattern to its end"""
    inverted = pattern.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, len(response) - COMPARED_CYCLES // 2):
        if response[delay:] == pattern[:len(response) - delay]:
            found.append((delay, False))
        if response[delay:] == inverted[:len(response) - delay]:
            found.append((delay, True))
    return found


def check(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains that the stitch reported
    chains = read_chains(arguments.chains)
    lengths = [chains[index][1] for index in range(CHAIN_COUNT)]
    say(CHECK, f"{CHAIN_COUNT} chains of {', '.join(map(str, lengths))} flops in {arguments.chains}")

    # Count the scan flops of the netlist
    instances = netlist_instances(require(arguments.netlist, "netlist"))
    spares = sum(master.startswith("SDF") and fnmatch.fnmatchcase(name, arguments.spares)
                 for master, name in instances) if arguments.spares else 0
    scan_flops = sum(master.startswith("SDF") for master, _ in instances) - spares
    say(CHECK, f"{scan_flops} scan flops among {len(instances)} instances of {arguments.netlist}"
               + (f", {spares} spare scan flops left out" if arguments.spares else ""))
    if scan_flops != sum(lengths):
        raise CheckFailure(f"the chains hold {sum(lengths)} flops, the netlist {scan_flops} scan flops")

    # Simulate the shift from unknown flop values
    netlist_copy = work / "netlist.v"
    kit_netlist(arguments.netlist, netlist_copy)
    cycles = max(lengths) + COMPARED_CYCLES
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    models = [require(model, "macro model") for model in arguments.models]
    status = run_tool(CHECK, arguments.simulator,
                      [require(arguments.testbench, "testbench"), *models, netlist_copy,
                       f"+cycles={cycles}", f"+trace={trace}"],
                      work / "simulation.log", arguments.timeout)
    log = (work / "simulation.log").read_text()
    if status != 0 or f"SCAN DONE {cycles} cycles" not in log:
        raise CheckFailure(f"the simulation ended with status {status} before its last cycle, see {work / 'simulation.log'}")
    say(CHECK, f"shifted {cycles} cycles in each chain")

    # Find where each chain's pattern comes back
    inputs, outputs = read_trace(trace, cycles)
    faults = []
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        found = find_delays(inputs[chain], outputs[chain])
        first_known = next((cycle for cycle, bit in enumerate(outputs[chain]) if bit in "01"), None)

        # Each SDFH stage inverts, so an odd chain returns the pattern inverted
        expected = [(length, length % 2 == 1)]
        described = ", ".join(f"{delay} edges{' inverted' if inverted else ''}" for delay, inverted in found) or "never"
        say(CHECK, f"chain {chain} ({chains[chain][0]}, {length} flops): pattern returned after {described}, "
                   f"first known output after {first_known} edges")
        if found != expected:
            faults.append(f"chain {chain}")

    if faults:
        return False, f"{len(faults)} of {CHAIN_COUNT} chains did not return the pattern after exactly their length ({', '.join(faults)})"
    return True, (f"{CHAIN_COUNT} chains, {sum(lengths)} flops, each returned the pattern after exactly its length "
                  f"({min(lengths)} to {max(lengths)} edges)")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--spares", help="name pattern of spare cells, whose flops stand on no chain")
    arguments = parser.parse_args()
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
