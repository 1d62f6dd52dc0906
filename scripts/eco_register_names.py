#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of an ECO netlist whose used spare flops carry the names "
                                                 "of the registers that they stand for")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changes", required=True, help="the ECO stage's record of the spares used")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.patched).read()
    text = open(arguments.netlist).read()
    renamed = 0
    for line in open(arguments.changes):
        match = re.match(r"\s+(spare_\d+_flop_\d)\s+(\S+)$", line)
        if not match:
            continue
        spare, register = match.groups()
        names = set(re.findall(r"\\(" + re.escape(register) + r"\$\w+)\s", patched))
        if len(names) != 1:
            print(f"{register}: {len(names)} registers of that name in {arguments.patched}")
            return 1
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s+\()", rf"\1\\{names.pop()} \2", text)
        if count != 1:
            print(f"{spare}: {count} instances in {arguments.netlist}")
            return 1
        renamed += 1
    if renamed == 0:
        print(f"no spare flop is used in {arguments.changes}")
        return 1
    open(arguments.out, "w").write(text)
    print(f"{renamed} spare flops renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
