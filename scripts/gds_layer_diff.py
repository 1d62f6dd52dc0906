#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"


def layer_names(path):
    names = {}
    for number, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>",
                                                      open(path).read()):
        names[(int(number), int(datatype))] = f"{name} {purpose}"
    return names


def cell_digest(cell, layout):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}" for inst in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="mask layers that differ between two GDS files of one top cell")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties that name the layers")
    parser.add_argument("--allowed", required=True, help="regular expression of the layer names that may differ")
    arguments = parser.parse_args()

    names = layer_names(arguments.layer_names)
    allowed = re.compile(arguments.allowed)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            print(f"FAIL  mask layers: {path} has no cell {arguments.top}")
            return 2
        layouts.append(layout)
    before, after = layouts

    # every cell below the top must be the same in both, so the top's own shapes hold the change
    changed_cells = []
    for cell in before.each_cell():
        if cell.name == arguments.top or cell.name.startswith(VIA_PREFIX):
            continue
        if not after.has_cell(cell.name) or cell_digest(cell, before) != cell_digest(after.cell(cell.name), after):
            changed_cells.append(cell.name)
    added_cells = [cell.name for cell in after.each_cell()
                   if not before.has_cell(cell.name) and not cell.name.startswith(VIA_PREFIX)]
    top_before = before.cell(arguments.top)
    top_after = after.cell(arguments.top)

    # Cells and macros are the base layers and must stand where they stood. The vias that the
    # stream makes into cells of their own (VIA_*) are wiring, and go with the top's shapes.
    def base_instances(layout, top):
        return sorted(f"{layout.cell(i.cell_index).name} {i.dcplx_trans}" for i in top.each_inst()
                      if not layout.cell(i.cell_index).name.startswith(VIA_PREFIX))
    instances_before = base_instances(before, top_before)
    instances_after = base_instances(after, top_after)

    def wiring(layout, top, index):
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(VIA_PREFIX + "*")
        shapes.select_cells(arguments.top)
        return db.Region(shapes)

    # the top's own shapes and vias, layer by layer
    keys = sorted({(before.get_info(i).layer, before.get_info(i).datatype) for i in before.layer_indexes()}
                  | {(after.get_info(i).layer, after.get_info(i).datatype) for i in after.layer_indexes()})
    differing = []
    unnamed = []
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(layer, datatype)
            regions.append(wiring(layout, top, index) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        name = names.get((layer, datatype))
        if name is None:
            unnamed.append(f"{layer}/{datatype}")
        differing.append((layer, datatype, name or "unnamed", difference.count(), difference.area() * before.dbu ** 2))

    print(f"{'layer':<10}{'name':<22}{'shapes':>8}{'area um2':>12}")
    for layer, datatype, name, count, area in differing:
        print(f"{f'{layer}/{datatype}':<10}{name:<22}{count:>8}{area:>12.3f}")
    forbidden = [name for layer, datatype, name, count, area in differing if not allowed.match(name)]
    passed = not changed_cells and not added_cells and instances_before == instances_after and not forbidden \
        and not unnamed and len(before.layer_indexes()) > 0
    print(f"{'pass' if passed else 'FAIL'}  mask layers: {len(differing)} layers differ "
          f"({', '.join(name.split()[0] + ' ' + name.split()[1] for _, _, name, _, _ in differing) or 'none'}), "
          f"{len(changed_cells)} cells changed, {len(added_cells)} cells added, "
          f"cell instances {'equal' if instances_before == instances_after else 'differ'}, "
          f"{len(forbidden)} layers outside {arguments.allowed}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
