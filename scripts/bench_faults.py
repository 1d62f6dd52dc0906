#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


class FaultError(Exception):
    pass


def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            raise FaultError(f"{path}:{number}: expected a name, a run and the text of the check")
        faults.append(tuple(fields))
    if not faults:
        raise FaultError(f"{path} lists no fault")
    return faults


def simulate(args, root, run, log):
    design = json.loads((root / "design.json").read_text())
    command = shlex.split(args.sim)
    if (Path.cwd() / command[0]).exists():
        command[0] = str(Path.cwd() / command[0])
    for folder in design["inc"] + design["bench"]["inc"]:
        command += [args.include, folder]
    command += design["files"] + design["bench"]["files"] + shlex.split(args.libraries)
    command += [args.timescale, design["bench"]["timescale"], "--top", design["bench"]["top"]]
    command += [f"+test={run}", "+error_lines=100000", f"+period_ns={design['clocks'][0]['period_ns']}"]
    with open(log, "w") as output:
        try:
            subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            output.write("\ntime-out\n")
    lines = Path(log).read_text().splitlines()
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    failed = "BENCH FAIL" in lines
    return passed, failed, lines


def copy_project(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in ("rtl", "tb", "sim", "tests", "design.json"):
        path = source / name
        if path.is_dir():
            shutil.copytree(path, target / name)
        elif path.exists():
            shutil.copy(path, target / name)
        else:
            raise FaultError(f"{path} is missing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/faults/bench_faults.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--timescale", required=True)
    parser.add_argument("--libraries", default="")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    root = Path.cwd()
    work = Path(args.work).resolve()
    faults = read_faults(args.list)
    if args.names:
        faults = [fault for fault in faults if fault[0] in args.names]
        if {fault[0] for fault in faults} != set(args.names):
            raise FaultError("a named fault is not in the list")

    # each run that a fault uses passes on the design as it is, or fails only on the bench's own faults
    clean = work / "clean"
    copy_project(root, clean)
    clean_errors = {}
    for run in sorted({fault[1] for fault in faults}):
        passed, failed, lines = simulate(args, clean, run, work / f"clean_{run}.log")
        errors = [line for line in lines if line.startswith("ERROR ")]
        if passed:
            print(f"passes  {run:13} on the design as it is")
        elif failed and errors and all(": bench: " in line for line in errors):
            kinds = sorted({re.sub(r"\d+(\.\d+)?", "N", line.split(": bench: ", 1)[1]) for line in errors})
            print(f"fails   {run:13} on the design as it is, with {len(errors)} bench faults only ({'; '.join(kinds)})")
        else:
            raise FaultError(f"run {run} does not pass on the design as it is ({work}/clean_{run}.log)")
        clean_errors[run] = errors

    missed = 0
    for name, run, text in faults:
        patch = root / "tests" / "faults" / f"{name}.patch"
        if not patch.read_text().startswith("deliberate test bug: "):
            raise FaultError(f"{patch} does not begin with 'deliberate test bug: '")
        copy = work / name
        copy_project(root, copy)
        applied = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=copy, capture_output=True, text=True)
        if applied.returncode != 0:
            raise FaultError(f"{patch} does not apply: {applied.stdout}{applied.stderr}")
        passed, failed, lines = simulate(args, copy, run, work / f"{name}.log")
        hits = [line for line in lines if line.startswith("ERROR ") and text in line]
        # in a run that already fails, the check counts only if it stays silent on the clean design
        alike = [line for line in clean_errors[run] if text in line]
        if failed and hits and not alike:
            print(f"caught  {name:24} {run:13} {hits[0]}")
        else:
            missed += 1
            if alike:
                verdict = "cannot be told apart, since the check fails on the design as it is too"
            else:
                verdict = "passed" if passed else "failed without the check" if failed else "ended with no verdict"
            print(f"MISSED  {name:24} {run:13} the run {verdict} ({work}/{name}.log)")
    print(f"{len(faults) - missed} of {len(faults)} faults caught by their checks")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FaultError, OSError) as error:
        print(f"bench faults: {error}")
        sys.exit(1)
