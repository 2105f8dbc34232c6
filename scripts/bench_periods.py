#!/usr/bin/env python3
"""Testbench runs at one core period, and the comparison of two sets of run logs.

run:     every run of a configuration's bench and of the reset-skew bench in RTL simulation with +period_ns,
         one log a run, and summary.tsv with each run's result and figures
compare: the logs of two such sets line by line, without the period line and the simulator's warnings
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

RESET_SKEW_RUNS = ("reset_skew_ring", "reset_skew_core")
RESET_SKEW_BENCH = ("tb/bench_pkg.sv", "tb/ring_master.sv", "tb/reset_skew_tb.sv")
FIGURES = ("cycles", "requests_per_kcycle", "lines_per_kcycle", "return_latency_cycles")
SUMMARY_COLUMNS = ("bench", "run", "result", "reason") + FIGURES

# Lines that may differ between two sets at one period: the bench's period line, and the simulator's own messages
# that carry a source path and line number (warnings, the note at $finish) or Verilator's closing time, speed and
# CPU time
PERIOD_LINE = re.compile(r"^(period_ns |core period )")
WARNING_LINE = re.compile(r"^(- )?\S+\.s?v:\d+: |^- Verilator: (\$finish at|cpu) ")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def load_runs(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = []
    for plusargs in bench["plusargs"]:
        runs.append(("bench", run_name(plusargs), design["files"] + bench["files"], bench["top"], plusargs.split()))
    for test in RESET_SKEW_RUNS:
        runs.append(("reset_skew", test, design["files"] + list(RESET_SKEW_BENCH), "reset_skew_tb",
                     [f"+test={test}"]))
    return runs


def judge(log_path, status):
    """Result of one run: exit 0, a last line BENCH PASS and no BENCH FAIL."""
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return "FAIL", f"no log: {error}", {}
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in FIGURES:
            figures[fields[1]] = fields[2]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        return "FAIL", f"exit {status}", figures
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines:
        return "FAIL", "no BENCH PASS line", figures
    return "PASS", "", figures


def command_run(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    simulator = shlex.split(arguments.sim)
    runs = load_runs(arguments.design)

    def one(entry):
        bench, name, files, top, plusargs = entry
        log_path = os.path.join(arguments.out, f"{bench}.{name}.log")
        command = simulator + arguments.cells + files + ["--top", top] + plusargs
        if arguments.period is not None:
            command.append(f"+period_ns={arguments.period}")
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        result, reason, figures = judge(log_path, status)
        return bench, name, result, reason, figures

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(one, runs))

    with open(os.path.join(arguments.out, "summary.tsv"), "w") as summary:
        summary.write("\t".join(SUMMARY_COLUMNS) + "\n")
        for bench, name, result, reason, figures in results:
            row = [bench, name, result, reason] + [figures.get(figure, "") for figure in FIGURES]
            summary.write("\t".join(row) + "\n")
    failed = [f"{bench}.{name}" for bench, name, result, _, _ in results if result != "PASS"]
    period = arguments.period if arguments.period is not None else "none"
    print(f"bench_periods: {len(results) - len(failed)} of {len(results)} runs passed at period {period} ns"
          f" ({arguments.design})")
    for bench, name, result, reason, figures in results:
        shown = " ".join(f"{figure}={figures[figure]}" for figure in FIGURES if figure in figures)
        print(f"  {result} {bench}.{name} {reason} {shown}".rstrip())
    return 1 if failed else 0


def kept_lines(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if not PERIOD_LINE.match(line) and not WARNING_LINE.match(line)]
    return kept, len(lines) - len(kept)


def command_compare(arguments):
    before = sorted(name for name in os.listdir(arguments.before) if name.endswith(".log"))
    after = sorted(name for name in os.listdir(arguments.after) if name.endswith(".log"))
    status = 0
    if not before:
        print(f"bench_periods: no logs in {arguments.before}")
        return 1
    if before != after:
        print(f"bench_periods: the two sets hold different runs: {sorted(set(before) ^ set(after))}")
        status = 1
    for name in sorted(set(before) & set(after)):
        old, old_dropped = kept_lines(os.path.join(arguments.before, name))
        new, new_dropped = kept_lines(os.path.join(arguments.after, name))
        if not old:
            print(f"  {name}: the earlier log is empty")
            status = 1
        elif old == new:
            print(f"  {name}: {len(old)} lines equal ({old_dropped} and {new_dropped} period or simulator lines left out)")
        else:
            status = 1
            print(f"  {name}: differs")
            for index in range(max(len(old), len(new))):
                left = old[index] if index < len(old) else "(none)"
                right = new[index] if index < len(new) else "(none)"
                if left != right:
                    print(f"    line {index + 1}\n    - {left}\n    + {right}")
                    break
    print("bench_periods: " + ("every log is equal" if status == 0 else "the logs differ"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("--design", required=True)
    run.add_argument("--period", help="core period in ns; left out, the runs get no +period_ns")
    run.add_argument("--out", required=True)
    run.add_argument("--sim", required=True, help="simulator command with its options")
    run.add_argument("--cells", nargs="*", default=[], help="cell and macro models")
    run.add_argument("--jobs", type=int, default=3)
    run.add_argument("--timeout", type=int, default=300)
    compare = commands.add_parser("compare")
    compare.add_argument("--before", required=True)
    compare.add_argument("--after", required=True)
    arguments = parser.parse_args()
    return command_run(arguments) if arguments.command == "run" else command_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
