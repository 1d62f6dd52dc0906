#!/usr/bin/env python3

import argparse
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and name is None:
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] in ("DIRECTION", "USE"):
                pins[name][words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    for pin in pins.values():
        pin["shapes"].sort()
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("view")
    args = parser.parse_args()

    reference = read_pins(args.reference)
    view = read_pins(args.view)
    if not reference or not view:
        print(f"FAIL  lef pins: no pins read from {args.reference if not reference else args.view}")
        return 1
    differences = []
    for name in sorted(set(reference) | set(view)):
        if name not in view:
            differences.append(f"{name} missing")
        elif name not in reference:
            differences.append(f"{name} added")
        elif reference[name] != view[name]:
            differences.append(f"{name} differs")
    for line in differences[:20]:
        print(f"      {line}")
    if differences:
        print(f"FAIL  lef pins: {len(differences)} of {len(reference)} pins differ")
        return 1
    print(f"pass  lef pins: {len(reference)} pins equal in direction, use and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
