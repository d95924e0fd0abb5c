#!/usr/bin/env python3
"""Spares used, nets rerouted and layers changed by a metal-only ECO, from the
start and final DEF of the layout, which must hold the same cells in the same
places."""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict


def via_layers(lef_paths, def_path):
    """Cut layer of every via that the technology LEF or the DEF defines."""
    layers = {}
    cut_layers = set()
    for path in lef_paths:
        via = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "CUT":
                cut_layers.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
            elif via and words[0] == "LAYER" and words[1] in cut_layers:
                layers[via] = words[1]
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    in_vias = False
    name = None
    for line in open(def_path):
        if line.startswith("VIAS"):
            in_vias = True
        elif line.startswith("END VIAS"):
            break
        elif in_vias:
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
            cut = [word for word in words if word in cut_layers]
            if name and cut:
                layers[name] = cut[0]
    return layers, cut_layers


def net_shapes(path):
    """Routing segments of every net in the NETS section, one string each."""
    shapes = defaultdict(set)
    inside = False
    net = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                net = statement.split()[1]
                for segment in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
                    segment = segment.split("+")[0].strip(" ;")
                    if segment:
                        shapes[net].add(segment)
    return shapes


def components(path):
    """Master, place and orientation of every cell, fill and taps included."""
    cells = {}
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                words = " ".join(text).split()
                text = []
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                cells[words[1]] = (words[2], place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", required=True, help="spares used, from the assignment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vias, cut_layers = via_layers(args.lef, args.start_def)
    before = net_shapes(args.start_def)
    after = net_shapes(args.final_def)
    if not before or not after:
        print("FAIL eco report: a DEF has no routed nets")
        return 1

    cells_before = components(args.start_def)
    cells_after = components(args.final_def)
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    kept = set(cells_before) & set(cells_after)
    moved = sorted(name for name in kept if cells_before[name][1] != cells_after[name][1])
    swapped = sorted(name for name in kept if cells_before[name][0] != cells_after[name][0])
    cell_line = (f"cells: {len(cells_after)}, {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
                 f"{len(swapped)} of another master (fill and taps included)")
    if not cells_before or added or removed or moved or swapped:
        print(f"FAIL eco report: {cell_line}; first {(added + removed + moved + swapped)[:3]}")
        return 1

    changed = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    layer_shapes = Counter()
    unknown = set()
    for net in changed:
        for segment in before.get(net, set()) ^ after.get(net, set()):
            words = segment.split()
            layer_shapes[words[0]] += 1
            for word in words[1:]:
                if word in vias:
                    layer_shapes[vias[word]] += 1
                elif re.match(r"^[A-Za-z]\w*$", word) and word not in ("RECT", "MASK", "VIRTUAL", "STYLE",
                                                                          "TAPER", "TAPERRULE", "SHAPE"):
                    unknown.add(word)
    if unknown:
        print(f"FAIL eco report: vias or words of unknown layer: {', '.join(sorted(unknown)[:5])}")
        return 1

    with open(args.used) as handle:
        used = list(csv.DictReader(handle, delimiter="\t"))
    kinds = Counter(row["kind"] for row in used)
    clusters = Counter(row["cluster"] for row in used)
    metal = sorted((layer for layer in layer_shapes if layer not in cut_layers), key=lambda name: int(name[1:]))
    cut = sorted((layer for layer in layer_shapes if layer in cut_layers), key=lambda name: int(name[1:]))

    lines = [cell_line, f"spares used: {len(used)}"]
    lines += [f"  {count} {kind}" for kind, count in sorted(kinds.items())]
    lines.append("clusters used: " + ", ".join(f"c{cluster} ({count})" for cluster, count in sorted(clusters.items())))
    lines.append(f"nets rerouted: {len(changed)}")
    lines += [f"  {net}" for net in changed[:40]]
    if len(changed) > 40:
        lines.append(f"  and {len(changed) - 40} more")
    lines.append("layers changed (shapes added or removed): " +
                 ", ".join(f"{layer} {layer_shapes[layer]}" for layer in metal + cut))
    lines.append(f"masks changed: {len(metal)} metal ({' '.join(metal)}), {len(cut)} via ({' '.join(cut)})")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
