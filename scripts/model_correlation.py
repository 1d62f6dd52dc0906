#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

FIGURES = ("setup", "hold", "output_max", "output_min", "through_max", "through_min")
HEADINGS = ("Setup", "Hold", "Clock to output, late", "Clock to output, early", "Input to output, late",
            "Input to output, early")


def read_ports(path):
    ports = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            ports[row["port"]] = row
    if not ports:
        raise SystemExit(f"FAIL  model correlation: {path} lists no port")
    return ports


def number(text):
    return float(text) if text not in ("", None) else None


def worst(values, figure):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if figure in ("output_min", "through_min") else max(values)


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of block_CORNER.tsv and model_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--run", required=True, help="the run named under the table")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    rows = [("Interface", "Corner") + HEADINGS + ("Largest difference",)]
    largest = {}
    failed = []
    for corner in arguments.corners:
        block = read_ports(work / f"block_{corner}.tsv")
        model = read_ports(work / f"model_{corner}.tsv")
        if block.keys() != model.keys():
            missing = sorted(block.keys() ^ model.keys())
            raise SystemExit(f"FAIL  model correlation at {corner}: ports on one side only: {' '.join(missing[:5])}")
        interfaces = dict.fromkeys(row["interface"] for row in block.values())
        for interface in interfaces:
            ports = [name for name, row in block.items() if row["interface"] == interface]
            figures = []
            difference = 0.0
            where = ""
            for figure in FIGURES:
                pairs = [(number(model[name][figure]), number(block[name][figure]), name) for name in ports]
                for model_value, block_value, name in pairs:
                    if (model_value is None) != (block_value is None):
                        failed.append(f"{name} {figure} at {corner} is timed on one side only")
                    elif model_value is not None and abs(model_value - block_value) > difference:
                        difference = abs(model_value - block_value)
                        where = f"{name} {figure}"
                model_worst = worst([pair[0] for pair in pairs], figure)
                block_worst = worst([pair[1] for pair in pairs], figure)
                figures.append("-" if model_worst is None else f"{cell(model_worst)} / {cell(block_worst)}")
            rows.append((interface, corner, *figures, f"{difference:.1f}"))
            if difference > largest.get(interface, (-1.0, ""))[0]:
                largest[interface] = (difference, f"{where} at {corner}")
            if difference > arguments.limit:
                failed.append(f"{interface} at {corner}: {difference:.1f} ps at {where}")

    lines = table(rows)
    lines += ["", f"Model / block in ps, worst port of each interface. {arguments.run}", ""]
    lines += table([("Interface", "Largest difference (ps)", "Port and figure")]
                   + [(interface, f"{value:.1f}", where) for interface, (value, where) in largest.items()])
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    for line in failed:
        print(f"FAIL  model correlation: {line}")
    if failed:
        return 1
    print(f"pass  model correlation: every port within {arguments.limit:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
