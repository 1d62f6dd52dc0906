#!/usr/bin/env python3
"""Runs every bench run of design.json on the RTL at each pair of pix and fab clock periods and
prints a table with a column for each pair.

Each pair is a `make bench` of its own with BENCH_PERIOD_NS and BENCH_FAB_PERIOD_NS set and its
own folder under --work, so the pairs run side by side. A run's cell reads 'pass' or 'FAIL' and,
for a failure, the first line of its log that names a failed check. A pair whose make output has
a line that is neither a pass nor a FAIL, or that ran no runs, ends the script with an error.
"""
import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

RESULT = re.compile(r"^(pass|FAIL)  (\+test=\S+)")
COLUMNS = 10


def run_point(point, work, make, settings):
    pix, fab = point
    name = f"{pix}/{fab}"
    folder = Path(work) / f"{pix}_{fab}"
    command = [make, "--no-print-directory", "bench", f"BENCH_PERIOD_NS={pix}", f"BENCH_FAB_PERIOD_NS={fab}",
               f"BENCH_DIR={folder}"]
    command += settings
    done = subprocess.run(command, capture_output=True, text=True)
    results = {}
    for line in done.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(2)] = match.group(1)
        elif line.startswith(("pass", "FAIL")):
            raise SystemExit(f"periods {name}: unparsed line: {line}")
    if not results:
        raise SystemExit(f"periods {name}: no bench run reported\n{done.stdout}{done.stderr}")
    failed = sum(1 for verdict in results.values() if verdict == "FAIL")
    if (failed > 0) != (done.returncode != 0):
        raise SystemExit(f"periods {name}: make exit {done.returncode} but {failed} runs failed")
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
    return name, results, reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("periods", nargs="+", help="pix clock periods in ns")
    parser.add_argument("--fab", nargs="+", default=["2.5"], help="fab clock periods in ns")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--make", default="make")
    parser.add_argument("--set", action="append", default=[], metavar="VARIABLE=VALUE",
                        help="a make variable for every pair, e.g. BENCH_TIMESCALE=1ns/1ps")
    args = parser.parse_args()

    points = [(pix, fab) for fab in args.fab for pix in args.periods]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda point: run_point(point, args.work, args.make, args.set), points))

    runs = list(outcomes[0][1])
    for name, results, _ in outcomes:
        if list(results) != runs:
            raise SystemExit(f"periods {name}: runs differ from periods {outcomes[0][0]}")

    # blocks of a few columns, so that long sweeps stay readable
    width = max(len(run) for run in runs)
    cell = max(6, max(len(name) for name, _, _ in outcomes))
    for start in range(0, len(outcomes), COLUMNS):
        block = outcomes[start:start + COLUMNS]
        if start > 0:
            print()
        print("run".ljust(width) + "".join(f"  {name:>{cell}}" for name, _, _ in block))
        for run in runs:
            print(run.ljust(width) + "".join(f"  {results[run]:>{cell}}" for _, results, _ in block))

    missed = 0
    for name, results, reasons in outcomes:
        for run, reason in reasons.items():
            missed += 1
            print(f"{name} {run}: {reason}")
    print(f"{missed} run(s) failed of {len(runs) * len(outcomes)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
