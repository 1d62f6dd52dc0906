#!/usr/bin/env python3
"""Runs every bench run of design.json on the RTL at several pix clock periods and prints a table.

Each period is a `make bench` of its own with BENCH_PERIOD_NS set and its own folder under
--work, so the periods run side by side. A run's cell reads 'pass' or 'FAIL' and, for a failure,
the first line of its log that names a failed check. A period whose make output has a line that
is neither a pass nor a FAIL, or that ran no runs, ends the script with an error.
"""
import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

RESULT = re.compile(r"^(pass|FAIL)  (\+test=\S+)")


def run_period(period, work, make, settings):
    folder = Path(work) / period
    command = [make, "--no-print-directory", "bench", f"BENCH_PERIOD_NS={period}", f"BENCH_DIR={folder}"]
    command += settings
    done = subprocess.run(command, capture_output=True, text=True)
    results = {}
    for line in done.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(2)] = match.group(1)
        elif line.startswith(("pass", "FAIL")):
            raise SystemExit(f"period {period}: unparsed line: {line}")
    if not results:
        raise SystemExit(f"period {period}: no bench run reported\n{done.stdout}{done.stderr}")
    failed = sum(1 for verdict in results.values() if verdict == "FAIL")
    if (failed > 0) != (done.returncode != 0):
        raise SystemExit(f"period {period}: make exit {done.returncode} but {failed} runs failed")
    reasons = {}
    for number, run in enumerate(results, start=1):
        if results[run] != "FAIL":
            continue
        log = folder / f"run{number}.log"
        lines = log.read_text(errors="replace").splitlines()
        first = next((line.strip() for line in lines if line.startswith("ERROR ")), None)
        if first is None:
            first = next((line.strip() for line in lines if re.search(r"BENCH FAIL|[Ee]rror", line)),
                         "no failing line in the log")
        reasons[run] = first
    return period, results, reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("periods", nargs="+", help="pix clock periods in ns")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--make", default="make")
    parser.add_argument("--set", action="append", default=[], metavar="VARIABLE=VALUE",
                        help="a make variable for every period, e.g. BENCH_TIMESCALE=1ns/1ps")
    args = parser.parse_args()

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda p: run_period(p, args.work, args.make, args.set), args.periods))

    runs = list(outcomes[0][1])
    for period, results, _ in outcomes:
        if list(results) != runs:
            raise SystemExit(f"period {period}: runs differ from period {outcomes[0][0]}")
    width = max(len(run) for run in runs)
    print("run".ljust(width) + "".join(f"  {period:>6}" for period, _, _ in outcomes))
    for run in runs:
        print(run.ljust(width) + "".join(f"  {results[run]:>6}" for _, results, _ in outcomes))
    missed = 0
    for period, results, reasons in outcomes:
        for run, reason in reasons.items():
            missed += 1
            print(f"{period} {run}: {reason}")
    print(f"{missed} run(s) failed of {len(runs) * len(outcomes)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
