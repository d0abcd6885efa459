# Four-state reset check

import argparse
import pathlib
import re

from own_check import CheckFailure, finish, kit_netlist, require, run_tool, say

CHECK = "reset-unknown"
RESET_CASES = ["core", "fabric", "both"]
VERDICT = re.compile(r"^RESET (PASS|FAIL) (\w+): ", re.M)
PASS_LINE = re.compile(r"^RESET PASS (\w+): (\d+) core_clk and (\d+) fab_clk edges with every control output known, "
                       r"(\d+) symbols out$", re.M)


def simulate(design, simulator, files, work, timeout):
    """Run the three reset cases on one design, and count the edges checked and the cases that failed"""
    edges = 0
    faults = []
    for reset_case in RESET_CASES:
        log_path = work / f"{design}_{reset_case}.log"
        status = run_tool(CHECK, simulator, [*files, f"+reset={reset_case}"], log_path, timeout)
        log = log_path.read_text()
        verdicts = VERDICT.findall(log)
        passed = PASS_LINE.search(log)
        if status != 0 or len(verdicts) != 1 or verdicts[0][1] != reset_case:
            raise CheckFailure(f"the {design} run of the {reset_case} reset ended with status {status} "
                               f"and {len(verdicts)} verdicts, see {log_path}")
        verdict_line = next(line for line in log.splitlines() if VERDICT.match(line))
        say(CHECK, f"{design}, reset {reset_case}: {verdict_line}")
        if passed:
            edges += int(passed.group(2)) + int(passed.group(3))
        else:
            faults.append(f"{design} {reset_case}")
    return edges, faults


def check(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench = require(arguments.testbench, "testbench")
    macros = [require(model, "macro model") for model in arguments.macros]

    # Simulate the RTL
    rtl = [require(source, "RTL file") for source in arguments.rtl + arguments.cells]
    say(CHECK, f"RTL of {len(arguments.rtl)} files")
    edges, faults = simulate("rtl", arguments.simulator, [testbench, *macros, *rtl], work, arguments.timeout)
    designs = ["RTL"]

    # Simulate the netlist with the kit's cell models
    if arguments.netlist:
        netlist_copy = work / "netlist.v"
        cells = kit_netlist(require(arguments.netlist, "netlist"), netlist_copy)
        say(CHECK, f"netlist {arguments.netlist} of {cells} cells")
        netlist_edges, netlist_faults = simulate("netlist", arguments.netlist_simulator,
                                                 [testbench, *macros, netlist_copy], work, arguments.timeout)
        edges += netlist_edges
        faults += netlist_faults
        designs.append("netlist")

    runs = len(designs) * len(RESET_CASES)
    if faults:
        return False, f"{len(faults)} of {runs} runs left a control output unknown or lost a symbol ({', '.join(faults)})"
    return True, (f"{runs} runs ({' and '.join(designs)}, resets {', '.join(RESET_CASES)}), "
                  f"no control output unknown over {edges} clock edges")


def main():
    parser = argparse.ArgumentParser(description="Simulate each reset in four states and look for unknown control outputs")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="models of the cells that the RTL instantiates")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist-simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.netlist_simulator:
        parser.error("--netlist needs --netlist-simulator")
    finish(CHECK, lambda: check(arguments))


if __name__ == "__main__":
    main()
