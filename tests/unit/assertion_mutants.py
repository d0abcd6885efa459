#!/usr/bin/env python3
# Survivors of the mutant draws against the RTL assertions

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Each mutant is a list of (file, text, replacement), and each text must occur exactly once.
# They copy survivors of the sign-off mutant draws, named after their draw and number, one
# instance at a time. The hold mutants add a parameter so that one instance changes. Each must
# fail a run on a clock rule, unless CAUGHT_BY names another assertion for it.
HOLD_PARAMETER = ("rtl/activity_hold.sv",
                  "  parameter int HOLD = 3\n",
                  "  parameter int HOLD = 3,\n  parameter bit MUTANT = 1'b0\n")


def on_instance(name):
    return ("rtl/hurley_ssbi.sv",
            f"    .HOLD(3)\n  ) {name} (",
            f"    .HOLD(3),\n    .MUTANT(1'b1)\n  ) {name} (")


MUTANTS = {
    "default_16_egress_gate_enable_stuck_1": [
        ("rtl/hurley_ssbi.sv",
         "    .enable      (egress_enable),\n",
         "    .enable      (1'b1),\n"),
    ],
    "default_18_egress_hold_count_condition_stuck_1": [
        HOLD_PARAMETER,
        ("rtl/activity_hold.sv",
         "end else if (remaining != 4'd0) begin",
         "end else if ((remaining != 4'd0) | MUTANT) begin"),
        on_instance("u_egress_hold"),
    ],
    "default_91_canceller_hold_count_by_zero": [
        HOLD_PARAMETER,
        ("rtl/activity_hold.sv",
         "remaining <= remaining - 4'd1;",
         "remaining <= remaining - (MUTANT ? 4'd0 : 4'd1);"),
        on_instance("u_canceller_hold"),
    ],
    "default_98_canceller_active_inverted_after_stage_2": [
        ("rtl/bank_addressing.sv",
         "canceller_active = canceller_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_SLICE));",
         "canceller_active = (canceller_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_SLICE))) ^ (i == 2);"),
    ],
    "default_102_transform_active_stage_0_valid_inverted": [
        ("rtl/bank_addressing.sv",
         "transform_active = transform_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_TRANSFORM));",
         "transform_active = transform_active | ((delay_line[i].valid ^ (i == 0)) & (delay_line[i].kind == TYPE_TRANSFORM));"),
    ],
    "seed2_16_egress_hold_count_condition_inverted": [
        HOLD_PARAMETER,
        ("rtl/activity_hold.sv",
         "end else if (remaining != 4'd0) begin",
         "end else if ((remaining != 4'd0) ^ MUTANT) begin"),
        on_instance("u_egress_hold"),
    ],
    "seed2_26_stage_9_kind_bit_0_stuck_0": [
        ("rtl/bank_addressing.sv",
         "delay_line[i].kind <= delay_line[i - 1].kind;",
         "delay_line[i].kind <= delay_line[i - 1].kind & ((i == 9) ? 2'b10 : 2'b11);"),
    ],
    "seed2_90_egress_activity_label_stuck_1": [
        ("rtl/hurley_ssbi.sv",
         ".activity(final_issue | label_valid | egress_valid | symbol_sent),",
         ".activity(final_issue | 1'b1 | egress_valid | symbol_sent),"),
    ],
    "seed3_90_canceller_active_stage_2_kind_inverted": [
        ("rtl/bank_addressing.sv",
         "canceller_active = canceller_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_SLICE));",
         "canceller_active = canceller_active | (delay_line[i].valid & ((delay_line[i].kind == TYPE_SLICE) ^ (i == 2)));"),
    ],
    "seed3_94_egress_hold_count_bit_1_stuck_1": [
        HOLD_PARAMETER,
        ("rtl/activity_hold.sv",
         "    end else if (remaining != 4'd0) begin\n      remaining <= remaining - 4'd1;\n    end",
         "    end else begin\n      remaining <= ((remaining != 4'd0) ? remaining - 4'd1 : remaining) | (MUTANT ? 4'd2 : 4'd0);\n    end"),
        on_instance("u_egress_hold"),
    ],
    "seed2_93_spectrum_0_read_for_both_slots": [
        ("rtl/canceller.sv",
         "assign spectrum_read[s] = issue_valid & (issue_slot == 1'(s)) & ~issue_first;",
         "assign spectrum_read[s] = issue_valid & ((s == 0) ? 1'b1 : (issue_slot == 1'(s))) & ~issue_first;"),
    ],
}

CLOCK_RULE = re.compile(r"(ingress|transform|squarer|canceller|egress) clock (?:stopped|ran) [^\n]*")
CAUGHT_BY = {
    "seed2_93_spectrum_0_read_for_both_slots": re.compile(r"spectrum_check\[\d\][^\n]*"),
}

RUN_TIMEOUT_S = 120
BUILD_TIMEOUT_S = 900


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the bench")
    parser.add_argument("--build", required=True, help="simulator build command with the bench's options")
    parser.add_argument("--only", nargs="*", default=None, help="mutants to run, default all")
    return parser.parse_args()


def copy_design(root, folder, design):
    for name in design["files"] + design["bench"]["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / name, target)


def apply_mutant(folder, edits):
    for file_name, text, replacement in edits:
        path = folder / file_name
        source = path.read_text()
        count = source.count(text)
        if count != 1:
            raise RuntimeError(f"{file_name}: the text to change occurs {count} times, not once: {text.strip()!r}")
        path.write_text(source.replace(text, replacement))


def build_bench(folder, design, models, build_command):
    files = [str(Path(m).resolve()) for m in models]
    files += [str(folder / name) for name in design["files"] + design["bench"]["files"]]
    command = f"{build_command} --Mdir {folder / 'obj'} -o bench {' '.join(files)}"
    log = folder / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=BUILD_TIMEOUT_S).returncode
    if status != 0:
        raise RuntimeError(f"bench build failed with status {status}, see {log}")
    return folder / "obj" / "bench"


def run_bench(binary, folder, design, expected):
    period = design["clocks"][0]["period_ns"]
    results = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        log = folder / f"run.{name}.log"
        command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=RUN_TIMEOUT_S).returncode
            text = log.read_text(errors="replace")
        except subprocess.TimeoutExpired:
            status = "timeout"
            text = log.read_text(errors="replace") + "\nrun timed out\n"
        lines = text.strip().splitlines()
        verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
        passed = status == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in text \
            and "%Error" not in text
        rule = expected.search(text)
        error = next((line for line in lines if "%Error" in line or line.startswith("BENCH FAIL")), "")
        results.append({"run": name, "passed": passed, "rule": rule.group(0) if rule else "",
                        "error": error, "log": log})
    return results


def count_failures(binary, folder, design, run, expected):
    """Rerun one run past its first error and count the failed assertions"""
    period = design["clocks"][0]["period_ns"]
    plusargs = next(entry for entry in design["bench"]["plusargs"] if entry.lstrip("+").replace(" +", ",") == run)
    log = folder / f"count.{run}.log"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}", "+verilator+error+limit+10000000"]
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    counts = {}
    for match in expected.finditer(log.read_text(errors="replace")):
        key = " ".join(match.group(0).split()[:3])
        counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{key} {count}" for key, count in sorted(counts.items()))


def main():
    arguments = parse_arguments()
    root = Path.cwd()
    design = json.loads((root / "design.json").read_text())
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    names = arguments.only if arguments.only else list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        print(f"assertion-mutants FAIL: unknown mutants {', '.join(unknown)}")
        return 1

    passed = 0
    failed = 0
    rows = []

    # Run the copy without a mutant, which must pass every run
    for name in ["none"] + names:
        folder = work / name
        start = time.time()
        print(f"assertion-mutants: {name}, building", flush=True)
        try:
            copy_design(root, folder, design)
            if name != "none":
                apply_mutant(folder, MUTANTS[name])
            binary = build_bench(folder, design, arguments.models, arguments.build)
            print(f"assertion-mutants: {name}, running {len(design['bench']['plusargs'])} runs", flush=True)
            results = run_bench(binary, folder, design, CAUGHT_BY.get(name, CLOCK_RULE))
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as problem:
            print(f"assertion-mutants: {name} could not run: {problem}")
            failed += 1
            rows.append((name, "-", "-", f"not run: {problem}"))
            continue

        seconds = time.time() - start
        failing = [result for result in results if not result["passed"]]
        if name == "none":
            if failing:
                for result in failing:
                    print(f"assertion-mutants: without a mutant, {result['run']} fails: {result['error']}")
                failed += 1
                rows.append((name, f"{len(failing)} of {len(results)}", failing[0]["run"], "runs fail without a mutant"))
            else:
                passed += 1
                rows.append((name, f"0 of {len(results)}", "-", "every run passes"))
            print(f"assertion-mutants: {name}, {len(failing)} of {len(results)} runs fail, {seconds:.1f} s", flush=True)
            continue

        caught = [result for result in failing if result["rule"]]
        if caught:
            passed += 1
            first = caught[0]
            rows.append((name, f"{len(caught)} of {len(results)}", first["run"], first["rule"]))
            print(f"assertion-mutants: {name} caught by {first['run']}: {first['rule']}, {seconds:.1f} s", flush=True)
            counts = count_failures(binary, folder, design, first["run"], CAUGHT_BY.get(name, CLOCK_RULE))
            print(f"assertion-mutants: {name}, failed cycles over the whole of {first['run']}: {counts}", flush=True)
        else:
            failed += 1
            other = failing[0]["error"] if failing else "no run fails"
            rows.append((name, f"0 of {len(results)}", "-", f"not caught by its assertion ({other})"))
            print(f"assertion-mutants: {name} NOT caught by its assertion: {other}", flush=True)

    # Summarize
    print()
    print(f"{'mutant':52} {'runs caught':12} {'first run':22} assertion")
    for row in rows:
        print(f"{row[0]:52} {row[1]:12} {row[2]:22} {row[3]}")
    print(f"assertion-mutants: logs in {work}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
