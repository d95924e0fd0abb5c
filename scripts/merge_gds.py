#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the kit's cells."""

import argparse
import re
import sys

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"(?m)^\s*MACRO\s+(\S+)", lef.read()))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    # The LEF files are given by absolute path, because the technology file's
    # own path counts from the DEF's folder, and vias go missing otherwise.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # cell views from the LEF are emptied, then filled from the kit's GDS
    masters = lef_macros(args.lef[1:])
    used = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters:
            used.add(cell.name)
            cell.clear()
    for gds in args.cells:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used
                     if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    empty = sorted(name for name in used if layout.cell(name).is_empty())

    # only the design's own tree goes out
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.gds_file)
    print(f"merge_gds: {args.gds_file}, {len(used)} cell masters, empty by leave: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
