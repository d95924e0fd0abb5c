#!/usr/bin/env python3
"""Picture of a placed layout with its spare clusters and revision straps marked."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "macro", "cell", "spare", "strap"], start=1)}
    units = 1000
    counts = {"spare": 0, "strap": 0}
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.Box(*numbers[:4]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master.startswith(("FILL", "TAPCELL", "DECAP")) or master not in sizes:
                    continue
                width, height = (round(value * units) for value in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
                if master.startswith("fake"):
                    kind = "macro"
                elif name.startswith("spare_"):
                    kind = "spare"
                    box = box.enlarged(400, 400)
                elif "u_strap" in name:
                    kind = "strap"
                    box = box.enlarged(1200, 1200)
                else:
                    kind = "cell"
                counts[kind] = counts.get(kind, 0) + 1
                top.shapes(layers[kind]).insert(box)
    if counts["spare"] == 0:
        print(f"FAIL spare image: no spare cell in {args.def_file}")
        return 1

    view = lay.LayoutView()
    view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("spares"), index)
    styles = {"die": (0x808080, False), "cell": (0x9ab0c8, True), "macro": (0x505050, True),
              "spare": (0xd02020, True), "strap": (0x20a020, True)}
    for name, (color, filled) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * layout.top_cell().bbox().height() / layout.top_cell().bbox().width()) + 1
    view.save_image(args.output, args.width, height)
    print(f"spare image: {counts['spare']} spare cells and {counts['strap']} strap cells marked among "
          f"{counts['cell']} cells, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
