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
            if words[0] == "SIZE" and name is None:
                pins.setdefault("", {})["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name is None:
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
    size = pins.pop("", {}).get("size")
    for pin in pins.values():
        pin["shapes"].sort()
    return pins, size


# An outline of its own keeps the pins' edges, layers and order along each edge, not their places.
def edge_order(pins, size):
    width, height = size
    edges = {}
    for name, pin in pins.items():
        if not pin["shapes"] or pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(distances, key=distances.get)
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        edges.setdefault(edge, []).append((along, name, layer, pin["direction"], pin["use"]))
    order = {}
    for edge, entries in edges.items():
        for rank, (along, name, layer, direction, use) in enumerate(sorted(entries)):
            order[name] = (edge, rank, layer, direction, use)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--order", action="store_true",
                        help="compare each pin's edge, layer and rank along its edge, for a view of another outline")
    args = parser.parse_args()

    reference, reference_size = read_pins(args.reference)
    view, view_size = read_pins(args.view)
    if not reference or not view:
        print(f"FAIL  lef pins: no pins read from {args.reference if not reference else args.view}")
        return 1
    if args.order:
        if reference_size is None or view_size is None:
            print(f"FAIL  lef pins: no macro size read from {args.reference if reference_size is None else args.view}")
            return 1
        reference = edge_order(reference, reference_size)
        view = edge_order(view, view_size)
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
    if args.order:
        print(f"pass  lef pins: {len(reference)} pins equal in edge, layer, order along the edge, direction and use")
    else:
        print(f"pass  lef pins: {len(reference)} pins equal in direction, use and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
