#!/usr/bin/env python3
"""Floorplan picture of a placed layout: SRAMs, cells coloured by unit, and the top power straps."""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from spare_image import COMPONENT, macro_sizes

UNITS = ["u_frl_rx", "u_lane_buffer", "u_rs_decoder", "u_chunk_extractor", "u_chunk_fifo", "u_fill_control",
         "u_mtp_packer", "u_dp_tx", "u_ahb_regs", "u_clock_control", "u_bypass_pipe"]
UNIT_COLORS = [0x1f77b4, 0x17becf, 0xff7f0e, 0x2ca02c, 0x8c564b, 0xbcbd22, 0x9467bd, 0xd62728, 0xe377c2,
               0xc000c0, 0xf2c200]
EXTRA_COLORS = [0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x5254a3]
GROUPS = {"clock": ("clock tree", 0x303030), "repair": ("repair and hold buffers", 0xb0b0b0),
          "spare": ("spares", 0x787878), "other": ("unassigned logic", 0xd4d4d4),
          "fill": ("fill and tap", 0xececec)}
CLOCK = re.compile(r"^(clkbuf|clkload)_")
REPAIR = re.compile(r"^(hold|input|output|wire|load_slew|max_cap|fanout|drvr|left|right|rebuffer|split|clone)\d")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")
SKIPPED_PINS = {"CLK", "SE", "SI"}


def hierarchy(name):
    return name.replace("\\", "").split("/")


def read_def(path, sizes):
    die = None
    units = 1000
    cells = []
    nets = []
    stripes = []
    missing = Counter()
    section = None
    connecting = False
    complete = False
    with open(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if section == "NETS":
                if stripped.startswith("- "):
                    header = stripped.split(" + ")[0]
                    nets.append(PAIR.findall(header[2:]))
                    connecting = " + " not in stripped and not stripped.rstrip().endswith(";")
                elif connecting and stripped.startswith("("):
                    nets[-1].extend(PAIR.findall(stripped.split(" + ")[0]))
                    connecting = " + " not in stripped
                else:
                    connecting = False
                    if stripped.startswith("END NETS"):
                        section = None
                continue
            if line.startswith("END DESIGN"):
                complete = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) >= 4:
                    die = db.Box(*numbers[:4])
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    missing[master] += 1
                    continue
                width, height = (round(value * units) for value in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name, master, db.Box(int(x), int(y), int(x) + width, int(y) + height)))
            elif section == "SPECIALNETS":
                for match in STRIPE.finditer(line):
                    layer, width, x1, y1, x2, y2 = match.groups()
                    if int(width) == 0:
                        continue
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.append((layer, int(x1), int(y1), int(x2), int(y2)))
    if not complete:
        raise ValueError("no END DESIGN, the file is cut short")
    return die, units, cells, nets, stripes, missing


def classify(cells, nets):
    index = {name: number for number, (name, _, _) in enumerate(cells)}
    group = []
    label = []
    for name, master, _ in cells:
        path = hierarchy(name)
        if master.startswith(("FILL", "TAPCELL", "DECAP")):
            group.append("fill")
        elif name.startswith("spare_"):
            group.append("spare")
        elif CLOCK.match(name):
            group.append("clock")
        elif REPAIR.match(name):
            group.append("repair")
        else:
            group.append("logic")
        label.append(path[0] if len(path) > 1 and group[-1] != "fill" else None)

    # unnamed logic takes the unit it shares most pins with, wave by wave out from the named registers
    neighbours = [[] for _ in cells]
    for pins in nets:
        members = [index[cell] for cell, pin in pins if cell != "PIN" and pin not in SKIPPED_PINS and cell in index]
        members = [member for member in members if group[member] in ("logic", "repair")]
        if len(members) < 2 or len(members) > 40:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    frontier = {other for number, unit in enumerate(label) if unit for other in neighbours[number]
                if label[other] is None}
    while frontier:
        chosen = {}
        for number in frontier:
            votes = Counter(label[other] for other in neighbours[number] if label[other])
            if votes:
                chosen[number] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        for number, unit in chosen.items():
            label[number] = unit
        frontier = {other for number in chosen for other in neighbours[number] if label[other] is None}
    return group, label


def caption(string, x, y, height, vertical=False, align=db.HAlign.HAlignCenter):
    text = db.Text(string, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, round(x), round(y)))
    text.size = round(height)
    text.font = 2
    text.halign = align
    text.valign = db.VAlign.VAlignCenter
    return text


def tint(color, share=0.3):
    red, green, blue = (color >> 16) & 255, (color >> 8) & 255, color & 255
    return sum(round(255 - (255 - value) * share) << shift for value, shift in ((red, 16), (green, 8), (blue, 0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--straps", default="", help="comma-separated layers, default the top two with stripes")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        die, units, cells, nets, stripes, missing = read_def(args.def_file, macro_sizes(args.lef))
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"FAIL floorplan image: cannot read {args.def_file}: {error}")
        return 1
    if die is None or not cells:
        print(f"FAIL floorplan image: no die area or no placed cells in {args.def_file}")
        return 1
    if missing:
        print(f"FAIL floorplan image: {sum(missing.values())} cells of masters missing from the LEFs, "
              f"such as {', '.join(sorted(missing)[:5])}")
        return 1

    group, label = classify(cells, nets)
    found = Counter(unit for number, unit in enumerate(label) if unit and group[number] == "logic")
    if not any(found[unit] for unit in UNITS):
        print(f"FAIL floorplan image: no cell of any known unit ({', '.join(UNITS)}) in {args.def_file}")
        return 1
    unit_names = [unit for unit in UNITS if found[unit]] + sorted(set(found) - set(UNITS))
    colors = dict(zip(UNITS, UNIT_COLORS))
    colors.update(zip(sorted(set(found) - set(UNITS)), EXTRA_COLORS * 4))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    styles = []

    def layer(color, filled=True, width=1):
        number = len(styles) + 1
        styles.append((number, color, filled, width))
        return top.shapes(layout.layer(number, 0))

    # layers are painted in the order they are made
    micron = units
    fill_shapes = layer(GROUPS["fill"][1])
    die_shapes = layer(0x505050, filled=False, width=2)
    group_shapes = {name: layer(color) for name, (_, color) in GROUPS.items() if name != "fill"}
    group_shapes["fill"] = fill_shapes
    unit_shapes = {unit: layer(colors[unit]) for unit in unit_names}
    strap_shapes = layer(0x404040, filled=False)
    macro_shapes = {unit: layer(tint(colors.get(unit, 0x909090))) for unit in unit_names + [None]}
    outline_shapes = layer(0x000000, filled=False, width=2)
    text_shapes = layer(0x000000)

    die_shapes.insert(die)
    counts = Counter()
    macros = []
    for (name, master, box), kind, unit in zip(cells, group, label):
        if master.startswith("fake"):
            macros.append((name, box))
            continue
        if kind == "logic" and unit:
            unit_shapes[unit].insert(box)
            counts[unit] += 1
        else:
            kind = "other" if kind == "logic" else kind
            group_shapes[kind].insert(box)
            counts[kind] += 1

    # top straps as lines on their centres, under the SRAMs to keep the labels clear
    layers = sorted({stripe[0] for stripe in stripes}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    chosen = args.straps.split(",") if args.straps else layers[-2:]
    for name, x1, y1, x2, y2 in stripes:
        if name in chosen:
            strap_shapes.insert(db.Box(x1, y1, x2, y2))

    # SRAMs with two-line labels along their length
    label_height = 2.2 * micron
    for name, box in macros:
        path = hierarchy(name)
        unit = path[0] if path[0] in unit_names else None
        macro_shapes[unit].insert(box)
        outline_shapes.insert(box)
        inner = [re.sub(r"^[ug]_", "", part.split(".")[0]) for part in path[1:-1]]
        lines = [path[0], "/".join(inner) or path[-1]]
        vertical = box.height() > box.width()
        for row, string in enumerate(lines):
            offset = (row - (len(lines) - 1) / 2) * label_height * 1.7
            center = box.center()
            if vertical:
                text_shapes.insert(caption(string, center.x + offset, center.y, label_height, vertical=True))
            else:
                text_shapes.insert(caption(string, center.x, center.y - offset, label_height))

    # legend below the die
    entries = [(unit_shapes[unit], f"{unit}  {counts[unit]:,}") for unit in unit_names]
    entries += [(group_shapes[name], f"{GROUPS[name][0]}  {counts[name]:,}") for name in GROUPS if counts[name]]
    entries += [(macro_shapes[None], f"SRAM  {len(macros)}"), (strap_shapes, f"{' and '.join(chosen)} straps"),
                (die_shapes, f"die  {die.width() / micron:g} x {die.height() / micron:g} um")]
    columns = 4
    rows = -(-len(entries) // columns)
    legend_height = 2.2 * micron
    pitch = legend_height * 1.7
    indent = 6 * micron
    lengths = [max(len(string) for _, string in entries[start:start + rows]) for start in range(0, len(entries), rows)]
    spare_width = die.width() - sum(lengths) * 0.9 * legend_height - indent * len(lengths)
    left = die.left
    for number, (shapes, string) in enumerate(entries):
        if number and number % rows == 0:
            left += indent + lengths[number // rows - 1] * 0.9 * legend_height + spare_width / (columns - 1)
        bottom = die.bottom - 3 * micron - (number % rows + 1) * pitch
        swatch = db.Box(round(left), round(bottom), round(left + 4 * micron), round(bottom + legend_height))
        if shapes is strap_shapes:
            shapes.insert(db.Box(swatch.left, swatch.center().y, swatch.right, swatch.center().y))
        elif shapes is die_shapes:
            shapes.insert(swatch)
        else:
            shapes.insert(swatch)
            outline_shapes.insert(swatch)
        text_shapes.insert(caption(string, left + indent, swatch.center().y, legend_height,
                                   align=db.HAlign.HAlignLeft))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("floorplan"), index)
    for number, color, filled, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    legend_bottom = die.bottom - 3 * micron - (rows + 1) * pitch
    bbox = db.Box(die.left, round(legend_bottom), die.right, die.top).enlarged(2 * micron, 2 * micron)
    height = round(args.width * bbox.height() / bbox.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, db.DBox(
        bbox.left / units, bbox.bottom / units, bbox.right / units, bbox.top / units), False)
    print(f"floorplan image: {sum(counts[unit] for unit in unit_names):,} cells in {len(unit_names)} units, "
          f"{len(macros)} SRAMs, {sum(1 for stripe in stripes if stripe[0] in chosen)} straps, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
