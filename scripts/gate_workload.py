#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_sim import CheckError, netlist_cells, write_cell_models

FIGURE = re.compile(r"^FIGURE quads_per_kcycle (\d+)$", re.M)
OCCUPANCY = re.compile(r"peak slot occupancy (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="the testbench's workload run on a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", nargs="+", required=True, help="macro models and testbench sources")
    parser.add_argument("--top", required=True, help="testbench top")
    parser.add_argument("--plusargs", required=True, help="plusargs of the run, such as +test=workload")
    parser.add_argument("--minimum", type=int, required=True, help="lowest passing figure, quads per 1000 cycles")
    parser.add_argument("--sim", required=True, help="simulator command with its options")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    name = f"workload on {args.netlist}"
    try:
        for path in [args.netlist, *args.bench]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")

        # a model for every master
        cells = netlist_cells(args.netlist)
        models = write_cell_models(args.kit_models, work / "cells.v")
        for path in args.bench:
            models |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        unmodelled = sorted(set(cells.values()) - models)
        if unmodelled:
            raise CheckError(f"no model for {', '.join(unmodelled[:5])}")
    except (OSError, CheckError) as error:
        print(f"FAIL  {name}: {error}")
        return 1

    # The testbench holds scan_en and scan_in at 0, so the chains stay in capture mode.
    command = shlex.split(args.sim) + [str(work / "cells.v"), args.netlist, *args.bench, "--top", args.top,
                                       "--seed", str(args.seed), *shlex.split(args.plusargs)]
    log = work / "workload.log"
    messages = work / "workload.stderr"
    (work / "workload.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        with open(log, "w") as output, open(messages, "w") as errors:
            status = subprocess.run(command, stdout=output, stderr=errors, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  {name}: the simulation passed {args.timeout} s, see {log}")
        return 1
    except OSError as error:
        print(f"FAIL  {name}: {error}")
        return 1
    seconds = time.monotonic() - start

    # verdict
    text = log.read_text()
    lines = text.strip().splitlines()
    figures = FIGURE.findall(text)
    occupancy = OCCUPANCY.search(text)
    bench_errors = [line for line in lines if line.startswith("ERROR")]
    for line in bench_errors[:5] + [line for line in lines if line.startswith("workload:")]:
        print(line)
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        problems.append("the run does not end with BENCH PASS")
    if len(figures) != 1:
        problems.append(f"{len(figures)} FIGURE quads_per_kcycle lines")
    elif int(figures[0]) < args.minimum:
        problems.append(f"figure below {args.minimum}")
    figure = figures[0] if len(figures) == 1 else "no figure"
    detail = f"{figure} quads per 1000 cycles (at least {args.minimum})"
    if occupancy:
        detail += f", peak slot occupancy {occupancy.group(1)}"
    if len(figures) == 1:
        print(f"FIGURE quads_per_kcycle {figure}")
    if problems:
        print(f"FAIL  {name}: {'; '.join(problems)}; {detail}, {seconds:.0f} s, see {log}")
        return 1
    print(f"pass  {name}: {detail}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
