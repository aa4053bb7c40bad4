#!/usr/bin/env python3
# ============================================================================
# checked_bench.py : sign-off bench runs with the bound checks compiled in
# ============================================================================
"""Build a design's sign-off bench with the checks of tests/bench bound into
its RTL, run every entry of the bench's plusargs, and fail on any failed
check, error, missing verdict or missing report of the collector check."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--model", required=True, help="SRAM model of the bench")
    parser.add_argument("--cells", required=True, help="kit cell models, read as a library")
    parser.add_argument("--checks", nargs="*", default=[])
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for the design's own of that name")
    parser.add_argument("--runs", nargs="*", default=[], help="names of the runs to make (default: all)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # Sources
    replacements = {os.path.basename(path): path for path in args.replace}
    files = [replacements.pop(os.path.basename(path), path) for path in design["files"]]
    if replacements:
        sys.exit("checked_bench: no design file to replace with %s" % " ".join(replacements.values()))
    bench_files = bench["files"]
    sources = files + bench_files[:-1] + [args.model] + args.checks + bench_files[-1:]
    for path in sources + [args.cells]:
        if not os.path.isfile(path):
            sys.exit("checked_bench: missing file %s" % path)

    os.makedirs(args.out, exist_ok=True)
    build_log = os.path.join(args.out, "verilator.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               "-Mdir", os.path.join(args.out, "verilator"), "-o", "bench"] + sources + ["-v", args.cells]
    with open(build_log, "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("checked_bench: the bench did not build, see %s" % build_log)
    binary = os.path.join(args.out, "verilator", "bench")

    # Runs
    entries = bench["plusargs"]
    if args.runs:
        entries = [entry for entry in entries if run_name(entry) in args.runs or entry.split()[0][6:] in args.runs]
        if not entries:
            sys.exit("checked_bench: no run named %s" % " ".join(args.runs))

    def run(entry):
        name = run_name(entry)
        log_path = os.path.join(args.out, "run.%s.log" % name)
        try:
            result = subprocess.run([binary] + entry.split() + ["+period_ns=%s" % period],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, text=True)
            text, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n", -1
        open(log_path, "w").write(text)
        return name, entry, text, code, log_path

    failures = 0
    margins = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, entries))
    for name, entry, text, code, log_path in results:
        lines = text.splitlines()
        problems = []
        if code != 0:
            problems.append("exit %d" % code)
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            problems.append("no BENCH PASS")
        errors = [line for line in lines if "%Error" in line or re.search(r"bench check '.*' failed:", line)]
        if errors:
            problems.append(errors[0].strip())
        summary = [line for line in lines if re.match(r"collector margin check: \d+ first beats", line)]
        if not summary:
            problems.append("no report of the collector margin check")
        figure = [line.split()[2] for line in lines if line.startswith("FIGURE collector_margin_cycles ")]
        if figure:
            margins[name] = int(figure[0])
        if problems:
            failures += 1
            print("FAIL  %-48s %s (%s)" % (name, "; ".join(problems), log_path))
        else:
            print("PASS  %-48s %s" % (name, summary[0][len("collector margin check: "):]))
    workload = [name for name, *_ in results if name.startswith("test=workload")]
    if workload and workload[0] not in margins:
        failures += 1
        print("FAIL  %s prints no collector_margin_cycles figure" % workload[0])
    if workload and workload[0] in margins:
        print("FIGURE collector_margin_cycles %d" % margins[workload[0]])
    print("checked_bench: %d runs, %d failed" % (len(results), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
