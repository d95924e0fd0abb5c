#!/usr/bin/env python3
"""Cells of a layout against its synthesized netlist, with the added cells by kind."""

import argparse
import re
import sys
from collections import Counter

import verilog_netlist

# Fill and decap (CORE SPACER), taps (CORE WELLTAP) and end caps are physical only, and macros
# (BLOCK) are no standard cells. Sign-off's cell figures leave all of them out.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
ANTENNA_CLASS = "CORE ANTENNACELL"

# added cells by instance name, in this order
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair: port buffers", re.compile(r"^(input|output)\d")),
    ("repair: design", re.compile(r"^(wire|load_slew|max_cap|fanout|drvr|left|right)\d")),
    ("repair: timing", re.compile(r"^(rebuffer|split|clone|remap)\d")),
    ("spares", re.compile(r"^spare_")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
]
TIE_KIND = "tie cells"
ANTENNA_KIND = "antenna diodes"
OTHER_KIND = "other"
KIND_ORDER = [kind for kind, _ in KINDS] + [TIE_KIND, ANTENNA_KIND, OTHER_KIND]

# a register becomes its scan version after the floorplan
SCAN_SWAPS = {("DFFHQN", "SDFH")}


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and fields and fields[0] == "CLASS":
                classes[macro] = " ".join(field for field in fields[1:] if field != ";")
                macro = None
    return classes


def read_components(path):
    components = []
    declared = None
    inside = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "COMPONENTS":
            declared = int(fields[1])
            inside = True
        elif fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
            break
        elif inside and fields[0] == "-":
            components.append((re.sub(r"\\(.)", r"\1", fields[1]), fields[2]))
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def is_physical(lef_class):
    return lef_class in PHYSICAL_CLASSES or lef_class.startswith("ENDCAP")


def family(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x(p\d+|\d+)[a-z]*$", "", base)


def name_pattern(name):
    return re.sub(r"\d+", "N", name)


def physical_kind(master, lef_class):
    if lef_class.startswith("ENDCAP"):
        return "end cap"
    if lef_class == "CORE WELLTAP":
        return "tap"
    return "decap" if master.startswith("DECAP") else "fill"


def classify(name, master, lef_class):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    if lef_class in TIE_CLASSES:
        return TIE_KIND
    if lef_class == ANTENNA_CLASS:
        return ANTENNA_KIND
    return OTHER_KIND


def name_prefix(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name.split("/")[-1])
    return match.group() if match else name_pattern(name)


def summary(labels, limit=6):
    counts = Counter(labels)
    text = ", ".join(f"{label} {count}" for label, count in counts.most_common(limit))
    if len(counts) > limit:
        text += f", {len(counts) - limit} more"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", help="module of the netlist, where it holds several")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        netlist = verilog_netlist.read(args.netlist, args.top)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL cell kinds: {error}")
        return 1

    masters = {master for master, _ in netlist.instances.values()} | {master for _, master in components}
    unknown = sorted(master for master in masters if master not in classes)
    if unknown:
        print(f"FAIL cell kinds: no LEF class for {', '.join(unknown[:5])}")
        return 1

    synthesized = {name: master for name, (master, _) in netlist.instances.items()
                   if classes[master] != "BLOCK" and not is_physical(classes[master])}
    synthesized_macros = sum(1 for master, _ in netlist.instances.values() if classes[master] == "BLOCK")

    # layout cells: kept from synthesis, added by kind, or left out of the count
    placed = 0
    kept = 0
    changed = Counter()
    added = {kind: [] for kind in KIND_ORDER}
    added_masters = {}
    left_out = Counter()
    placed_names = set()
    for name, master in components:
        lef_class = classes[master]
        placed_names.add(name)
        if lef_class == "BLOCK":
            left_out["macro"] += 1
            continue
        if is_physical(lef_class):
            left_out[physical_kind(master, lef_class)] += 1
            continue
        placed += 1
        if name in synthesized:
            kept += 1
            swap = (family(synthesized[name]), family(master))
            if swap[0] != swap[1] and swap not in SCAN_SWAPS:
                changed[swap] += 1
            continue
        added[classify(name, master, lef_class)].append(name)
        added_masters[name] = master

    removed = [name for name in synthesized if name not in placed_names]
    difference = placed - len(synthesized)
    added_count = sum(len(names) for names in added.values())

    print(f"cell kinds: {args.netlist} against {args.def_file}")
    print(f"{'after synthesis':<34}{len(synthesized):>7}")
    print(f"{'placed':<34}{placed:>7}")
    print(f"{'difference':<34}{difference:>+7}")
    print()
    print("added after synthesis")
    for kind in KIND_ORDER:
        names = added[kind]
        if kind in ("spares", TIE_KIND):
            detail = summary(family(added_masters[name]) for name in names)
        else:
            detail = summary(name_prefix(name) for name in names)
        detail = f"  ({detail})" if names else ""
        print(f"  {kind:<32}{len(names):>7}{detail}")
    print(f"  {'total':<32}{added_count:>7}")
    removed_text = f"  ({summary(family(synthesized[name]) for name in removed)})" if removed else ""
    print(f"{'synthesized cells not placed':<34}{-len(removed):>7}{removed_text}")
    print(f"{'added less not placed':<34}{added_count - len(removed):>+7}")
    print()
    physical = ", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items()) if kind != "macro")
    print(f"not counted: {physical or 'no physical cells'}, macros {left_out['macro']} placed "
          f"and {synthesized_macros} synthesized")

    if added[OTHER_KIND]:
        patterns = Counter(name_pattern(name) for name in added[OTHER_KIND])
        for pattern, count in patterns.most_common(20):
            print(f"unclassified: {count} {pattern}")
        if len(patterns) > 20:
            print(f"unclassified: {len(patterns) - 20} more name patterns")
    if changed:
        total = sum(changed.values())
        examples = ", ".join(f"{old} to {new} {count}" for (old, new), count in changed.most_common(4))
        print(f"note: {total} of {kept} synthesized names hold another kind of cell in the layout ({examples}), "
              "so the layout was not built from this netlist and the kept and not placed counts go by name only")

    if added_count - len(removed) != difference:
        repeated = [name for name, count in Counter(name for name, _ in components).items() if count > 1]
        cause = f" (listed more than once: {', '.join(repeated[:3])})" if repeated else ""
        print(f"FAIL cell kinds: {added_count} added less {len(removed)} not placed is "
              f"{added_count - len(removed):+d}, and the counts differ by {difference:+d}{cause}")
        return 1
    print(f"cell kinds: {added_count} cells added in {sum(1 for names in added.values() if names)} kinds "
          f"and {len(removed)} synthesized cells not placed make the difference of {difference:+d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
