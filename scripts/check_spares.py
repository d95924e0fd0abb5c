#!/usr/bin/env python3
"""Holds the spare cells of a layout to the flow's mix, tie-offs and reach."""
import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_c(\d+)_(\S+)$")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP|fake)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_mix(path):
    """Masters and instance names of one cluster, from spare_mix in the settings."""
    text = open(path).read()
    match = re.search(r"^set spare_mix \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL spares: no spare_mix in {path}")
    mix = {}
    for line in match.group(1).splitlines():
        words = re.match(r"^\s*(\S+)\s+\{([^}]*)\}\s*$", line)
        if not words:
            raise SystemExit(f"FAIL spares: cannot read '{line.strip()}' in spare_mix")
        for name in words.group(2).split():
            mix[name] = words.group(1)
    return mix


def read_def(path):
    units = 1000.0
    components = {}
    connections = defaultdict(dict)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    if instance != "PIN" and net is not None:
                        connections[instance.replace("\\", "")][pin] = net
    return components, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reach", type=float, default=24.0, help="largest Manhattan distance in um from a "
                        "logic cell to a spare of each kind")
    parser.add_argument("--used", help="spares that an ECO took, as its spares_used.tsv, judged as connected; "
                        "the reach of the spares left free is reported beside the base layers' reach")
    args = parser.parse_args()

    mix = read_mix(args.settings)
    kinds = sorted(set(mix.values()))
    components, connections = read_def(args.def_file)
    failures = []
    used = set()
    if args.used:
        with open(args.used) as handle:
            header = handle.readline().split("\t")
            if header[0] != "spare":
                print(f"FAIL spares: {args.used} has no spare column")
                return 1
            for line in handle:
                if line.strip():
                    used.add(line.split("\t")[0])

    # clusters and their cells
    clusters = defaultdict(dict)
    spare_area_cells = Counter()
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = (master, x, y)
            spare_area_cells[master] += 1
    if not clusters:
        print(f"FAIL spares: no spare cell in {args.def_file}")
        return 1
    for cluster, cells in sorted(clusters.items()):
        for name, master in mix.items():
            if name not in cells:
                failures.append(f"cluster {cluster} has no {name}")
            elif cells[name][0] != master:
                failures.append(f"spare_c{cluster}_{name} is {cells[name][0]}, not {master}")
        for tie in ("tie_low_logic", "tie_low_registers", "tie_high"):
            if tie not in cells:
                failures.append(f"cluster {cluster} has no {tie}")

    # Gate inputs and register data on the cluster's tie nets and no gate
    # output used. The registers have a clock, and the scan flops scan_en and
    # a chain place, which the chain checks judge.
    members = defaultdict(list)
    for instance, pins in connections.items():
        for pin, net in pins.items():
            members[net].append((instance, pin))
    for cluster, cells in sorted(clusters.items()):
        tie = f"spare_c{cluster}_tie_"
        for name, master in mix.items():
            instance = f"spare_c{cluster}_{name}"
            pins = connections.get(instance, {})
            register = master.startswith(("SDFH", "DFFASRHQN"))
            if instance in used:
                if instance not in components:
                    failures.append(f"used spare {instance} is not in the layout")
                elif all(net.startswith(tie) for pin, net in pins.items() if pin not in ("CLK", "SE", "SI", "QN")):
                    failures.append(f"used spare {instance} is still on the tie-offs of its cluster")
                continue
            for pin, net in sorted(pins.items()):
                if pin == "QN":
                    pass
                elif pin == "Y":
                    failures.append(f"{instance}/Y drives {net}")
                elif register and pin == "CLK":
                    if net.startswith("spare_"):
                        failures.append(f"{instance}/CLK is tied, not on a clock net")
                elif register and pin == "SE":
                    if net.startswith("spare_"):
                        failures.append(f"{instance}/SE is tied, not on the scan enable")
                elif register and pin == "SI":
                    pass
                elif not net.startswith(tie):
                    failures.append(f"{instance}/{pin} is on {net}, not on a tie-off of its cluster")
            if not pins:
                failures.append(f"{instance} has no connection")

    # reach: each logic cell to the nearest spare of each kind
    spares_by_kind = defaultdict(list)
    free_by_kind = defaultdict(list)
    for cluster, cells in clusters.items():
        for name, (master, x, y) in cells.items():
            if name in mix:
                spares_by_kind[master].append((x, y))
                if f"spare_c{cluster}_{name}" not in used:
                    free_by_kind[master].append((x, y))
    logic = [(x, y) for name, (master, x, y) in components.items()
             if not SPARE.match(name) and not SKIPPED.match(master)]

    def farthest_from(points):
        farthest, farthest_cell, beyond = 0.0, None, 0
        for x, y in logic:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in points)
            beyond += distance > args.reach
            if distance > farthest:
                farthest, farthest_cell = distance, (x, y)
        return farthest, farthest_cell, beyond

    # the base layers' reach, with the used spares where they stand
    worst = {}
    for kind in kinds:
        points = spares_by_kind.get(kind, [])
        if not points:
            failures.append(f"no spare {kind}")
            continue
        farthest, farthest_cell, beyond = farthest_from(points)
        worst[kind] = farthest
        if farthest > args.reach:
            failures.append(f"a logic cell at ({farthest_cell[0]:.2f}, {farthest_cell[1]:.2f}) is {farthest:.1f} um "
                            f"from the nearest {kind}, over {args.reach:g} um")

    # what a later ECO still finds, once the used spares are gone
    free_reach = []
    used_kinds = {master for cluster, cells in clusters.items() for name, (master, x, y) in cells.items()
                  if f"spare_c{cluster}_{name}" in used}
    for kind in sorted(used_kinds):
        farthest, farthest_cell, beyond = farthest_from(free_by_kind[kind])
        free_reach.append(f"{kind} {farthest:.1f} um ({beyond} logic cells over {args.reach:g} um)")

    for failure in failures[:20]:
        print(f"FAIL spares: {failure}")
    if failures:
        print(f"FAIL spares: {len(failures)} problems")
        return 1
    total = sum(spare_area_cells.values())
    print(f"spares: {len(clusters)} clusters, {total} cells, {len(logic)} logic cells; farthest logic cell from a "
          f"spare of each kind {max(worst.values()):.1f} um ({max(worst, key=worst.get)})")
    if used:
        print(f"spares: {len(used)} used by the ECO and connected; farthest logic cell from a free spare of each "
              f"used kind: {', '.join(free_reach)}")
    print(f"PASS spares: every cluster has the mix with its {'free ' if used else ''}inputs tied and outputs free, "
          f"and every logic cell has a spare of each of {len(kinds)} kinds within {args.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
