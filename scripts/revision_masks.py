#!/usr/bin/env python3
"""Masks that differ between two GDS streams of one design, such as a base
layout and its metal revision: the top cell's own shapes are compared layer by
layer, whatever net they belong to, and the cell instances must be the same."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(tech_path):
    names = {}
    text = open(tech_path).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"revision masks: no cell {name} in {path}")
    return cell


def is_via(layout, instance):
    return layout.cell(instance.cell_index).name.startswith("VIA_")


def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        if not is_via(layout, instance):
            placed.append((layout.cell(instance.cell_index).name, str(instance.trans), instance.size()))
    return sorted(placed)


def wiring(layout, cell, key):
    """Wires and vias of the top cell on one layer; the cells' own shapes are
    left out, since their instances are compared apart."""
    region = kdb.Region()
    index = layout.find_layer(*key)
    if index is None:
        return region
    region.insert(cell.shapes(index))
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA_*")
    region.insert(shapes)
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_gds")
    parser.add_argument("other_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allow", default="", help="layers that may change, such as V4 or M5,V4")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    names = layer_names(args.tech)
    layouts = []
    for path in (args.base_gds, args.other_gds):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    base, other = layouts
    dbu = base.dbu
    base_top = top_cell(base, args.top, args.base_gds)
    other_top = top_cell(other, args.top, args.other_gds)

    lines = []
    same_cells = instances(base, base_top) == instances(other, other_top)
    lines.append(f"cell instances: {len(instances(base, base_top))}, "
                 f"{'the same' if same_cells else 'DIFFERENT'} in both")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    for key in sorted(keys):
        regions = [wiring(base, base_top, key), wiring(other, other_top, key)]
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        if removed.is_empty() and added.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        changed.append(name)
        lines.append(f"{name}: {removed.count()} shapes removed ({removed.area() * dbu * dbu:.6f} um2), "
                     f"{added.count()} added ({added.area() * dbu * dbu:.6f} um2)")
        for kind, region in (("removed", removed), ("added", added)):
            for polygon in list(region.each())[:4]:
                box = polygon.bbox().to_dtype(dbu)
                lines.append(f"  {kind} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    lines.append(f"masks changed: {len(changed)} ({' '.join(changed) if changed else 'none'})")

    allowed = set(filter(None, args.allow.split(",")))
    failed = not same_cells or (allowed and not set(changed) <= allowed)
    lines.append("FAIL revision masks" if failed else "PASS revision masks")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
