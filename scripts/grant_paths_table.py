#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

NUMBER = r"(-?\d+\.\d)"
ROW = re.compile(r"^(\d+|R|G)\s+(\S+)\s+(\S+)" + "".join(r"\s+" + NUMBER for _ in range(9)) + "$")
HEADER = re.compile(r"^#\s+startpoint\s+endpoint\s+launch\s+cell\s+wire\s+arrival\s+capture\s+crpr\s+setup"
                    r"\s+uncert\s+slack$")
SETTING = re.compile(r"^(corner|database|clocks|parasitics)\s+(.+)$")
TRAILERS = {
    "R is the worst path back to the head and pointer registers. Times in ps.": False,
    "R is the worst path back to the head and pointer registers, G the worst to the enable of a read clock gate. "
    "Times in ps.": True,
}
MACRO_PIN = re.compile(r"^u_stage\.gen_group\[(\d+)\]\.u_(low|high)\.u_macro/(raddr_in\[\d+\]|ren_in)$")
GATE_PIN = re.compile(r"^u_stage\.gen_group\[(\d+)\]\.u_(low|high)\.u_read_gate\.u_icg/(ENA)$")
CORNERS = ("SS", "TT", "FF")
PATHS = 10


class ReportError(Exception):
    pass


def read_report(path):
    settings = {}
    rows = []
    header = False
    trailer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        line = line.rstrip()
        if not line:
            continue
        setting = SETTING.match(line)
        row = ROW.match(line)
        if setting and not header:
            settings[setting.group(1)] = setting.group(2)
        elif HEADER.match(line) and not header:
            header = True
        elif row and header and trailer is None:
            rank, start, end = row.group(1), row.group(2), row.group(3)
            launch, cell, wire, arrival, capture, crpr, setup, uncertainty, slack = map(float, row.groups()[3:])
            if abs(launch + cell + wire - arrival) > 0.2:
                raise ReportError(f"{where}: launch, cell and wire do not add up to the arrival")
            rows.append({"rank": rank, "start": start, "end": end, "launch": launch, "cell": cell, "wire": wire,
                         "capture": capture, "slack": slack})
        elif line in TRAILERS and header and trailer is None:
            trailer = TRAILERS[line]
        else:
            raise ReportError(f"{where}: unparsed line: {line[:100]}")

    missing = [key for key in ("corner", "clocks", "parasitics") if key not in settings]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if settings["corner"] not in CORNERS:
        raise ReportError(f"{path}: unknown corner {settings['corner']}")
    ranks = [row["rank"] for row in rows]
    extra = ["R", "G"] if trailer else ["R"]
    if ranks != [str(rank) for rank in range(1, PATHS + 1)] + extra:
        raise ReportError(f"{path}: expected paths 1 to {PATHS} and {' and '.join(extra)}, "
                          f"found {' '.join(ranks) or 'none'}")
    settings["gates"] = trailer
    paths = rows[:PATHS]
    if any(later["slack"] < earlier["slack"] for earlier, later in zip(paths, paths[1:])):
        raise ReportError(f"{path}: the paths are not sorted by slack")
    gate = rows[-1] if trailer else None
    if gate and not GATE_PIN.match(gate["end"]):
        raise ReportError(f"{path}: path G ends on {gate['end']}, not on a read gate's enable")
    return settings, paths, gate


def literal(text):
    return f"``{text}``"


def table(paths):
    headings = ["Path", "Start", "End", "Slack", "Launch clock", "Cell delay", "Wire delay", "Capture clock"]
    body = [[str(path["rank"]), literal(path["start"]), literal(path["end"])]
            + [f"{path[key]:.1f}" for key in ("slack", "launch", "cell", "wire", "capture")] for path in paths]
    widths = [max(len(row[column]) for row in body + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headings), rule, *[line(row) for row in body], rule]


def count_words(counter):
    parts = [f"{name} ({count} {'path' if count == 1 else 'paths'})" for name, count in counter.most_common()]
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


def summary(corner, paths, gate):
    ends = Counter()
    groups = set()
    gated = False
    for path in paths:
        macro = MACRO_PIN.match(path["end"])
        enable = GATE_PIN.match(path["end"])
        if macro:
            ends[literal(macro.group(3))] += 1
            groups.add(int(macro.group(1)))
        elif enable:
            ends[f"the read gates' {literal(enable.group(3))}"] += 1
            groups.add(int(enable.group(1)))
            gated = True
        else:
            ends["register inputs"] += 1
    if groups:
        numbers = [str(group) for group in sorted(groups)]
        listed = numbers[0] if len(numbers) == 1 else ", ".join(numbers[:-1]) + " and " + numbers[-1]
        owners = "staging macros and read gates" if gated else "staging macros"
        where = f" of the {owners} of lane {'group' if len(numbers) == 1 else 'groups'} {listed}"
    else:
        where = ""

    worst = paths[0]
    data = worst["cell"] + worst["wire"]
    skew = worst["launch"] - worst["capture"]
    parts = {"cell delay": worst["cell"], "wire delay": worst["wire"], "clock skew": skew}
    limit = max(parts, key=parts.get)
    if limit == "cell delay":
        reason = (f"{worst['cell']:.1f} ps ({100 * worst['cell'] / data:.0f}%) of its {data:.1f} ps data path "
                  f"against {worst['wire']:.1f} ps of wire")
    elif limit == "wire delay":
        reason = (f"{worst['wire']:.1f} ps ({100 * worst['wire'] / data:.0f}%) of its {data:.1f} ps data path "
                  f"against {worst['cell']:.1f} ps in cells")
    else:
        reason = f"{skew:.1f} ps against a data path of {data:.1f} ps"
    if limit != "clock skew":
        if skew >= 0:
            reason += f", and its launch clock arrives {skew:.1f} ps after its capture clock"
        else:
            reason += f", and its capture clock arrives {-skew:.1f} ps after its launch clock"
    text = (f"At {corner} the ten paths end on {count_words(ends)}{where}, and the worst, with "
            f"{worst['slack']:.1f} ps of slack, is limited by {limit}, {reason}.")
    if gate:
        text += (f" The worst path to a read gate's enable ({literal(gate['end'])}) has {gate['slack']:.1f} ps, "
                 f"with its capture clock at {gate['capture']:.1f} ps.")
    return text


def describe(settings):
    parasitics = settings["parasitics"]
    if parasitics.startswith("read from "):
        parasitics = f"read from {Path(parasitics[len('read from '):]).name}"
    gates = "with" if settings["gates"] else "without"
    return f"{settings['clocks']} clocks and parasitics {parasitics}, {gates} read clock gates"


def main():
    parser = argparse.ArgumentParser(description="reStructuredText table of the grant-loop path reports")
    parser.add_argument("reports", nargs="+", help="one report of the grant-loop check a corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--level", required=True, help="the level whose layout the reports time")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip() or not args.level.strip():
            raise ReportError("the run, the commit and the level must be named")
        corners = {}
        for path in args.reports:
            settings, paths, gate = read_report(path)
            if settings["corner"] in corners:
                raise ReportError(f"{path}: a second report at {settings['corner']}")
            corners[settings["corner"]] = (settings, paths, gate)
        conditions = {describe(settings) for settings, _, _ in corners.values()}
        if len(conditions) != 1:
            raise ReportError(f"the corners were not timed alike: {' / '.join(sorted(conditions))}")
        sections = []
        for corner in [corner for corner in CORNERS if corner in corners]:
            _, paths, gate = corners[corner]
            text = textwrap.fill(summary(corner, paths, gate), 100)
            sections += [corner, "-" * len(corner), "", *table(paths), "", text, ""]
    except (OSError, ReportError) as error:
        print(f"FAIL  grant-path table: {error}")
        return 1

    origin = (f"This file is generated by scripts/grant_paths_table.py (make grant-paths-table) from the "
              f"grant-loop reports of run {args.run} on the level {args.level}, whose layout was built from commit "
              f"{args.commit}. "
              f"Edit the generator, not this file.")
    scope = (f"Each table lists the ten paths of least setup slack in the grant loop, from the scheduler's busy, "
             f"head and pointer registers to the read pins of the staging macros, to the enables of their read "
             f"clock gates where the layout has them, and back to those registers, "
             f"in the func mode with {conditions.pop()}. Times are in ps. Launch and capture clock are the "
             f"clock arrivals at the launching register and at the capturing pin's clock, and cell and wire "
             f"delay split the data path between them.")
    title = f"Grant-loop paths of {args.level}"
    lines = [title, "=" * len(title), "", textwrap.fill(origin, 100), "", textwrap.fill(scope, 100), "",
             *sections]
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"pass  grant-path table: {', '.join(corners)} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
