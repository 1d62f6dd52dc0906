#!/usr/bin/env python3
import argparse
import json
import sys

# every item of these checks is listed
FULL_CHECKS = ["slack", "goals", "size", "ir", "mutants"]

# and these items of the others
SELECTED_ITEMS = {
    "clocks": ["port_skew/"],
    "power": ["total", "annotated"],
}


def item_line(check, item):
    return f"{check:<8} {item['name']:<32} {item['text']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--full", action="append", default=[], help="another check to list in full")
    arguments = parser.parse_args()
    full_checks = FULL_CHECKS + arguments.full

    try:
        report = json.load(open(arguments.report))
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  sign-off excerpt: {arguments.report} cannot be read ({error})", file=sys.stderr)
        return 1

    missing = [name for name in full_checks + list(SELECTED_ITEMS) if name not in checks]
    if missing:
        print(f"FAIL  sign-off excerpt: the report has no {', '.join(missing)} check", file=sys.stderr)
        return 1

    lines = [f"# excerpt of the sign-off report of run {arguments.run}, commit {arguments.commit}",
             f"# written by scripts/signoff_excerpt.py from report.json"]

    # verdicts in the order the checks ended
    for name, check in sorted(checks.items(), key=lambda entry: entry[1].get("seconds") or 0):
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        status = check["status"].upper()
        summary = check.get("reason") or f"{passed} of {len(items)} items passed"
        lines.append(f"{status:<5} {name:<12} {summary}")
        # the lock check's note names the folder outside the project that holds the locked files
        if name == "lock":
            continue
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")

    figures = report.get("figures", {})
    lines.append("figures: " + " ".join(f"{key}={value}" for key, value in figures.items()))
    lines.append(f"SIGNOFF {verdict}")

    for name in full_checks:
        for item in checks[name].get("items", []):
            lines.append(item_line(name, item))
    for name, prefixes in SELECTED_ITEMS.items():
        for item in checks[name].get("items", []):
            if any(item["name"].startswith(prefix) for prefix in prefixes):
                lines.append(item_line(name, item))

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
