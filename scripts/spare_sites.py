#!/usr/bin/env python3
"""Spare cell cluster sites from a global placement.

The logic cells are grouped by k-means into one cluster for every
--cells-per-cluster cells, so that clusters stand denser where the logic is
denser. Clusters are then added until every logic cell and signal pin lies
within the reach (Manhattan distance) of one.
"""
import argparse
import math
import re
import sys

SKIPPED = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP|fake)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def logic_cells(path):
    units = 1000.0
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and not SKIPPED.match(match.group(2)):
                    cells.append((int(match.group(3)) / units, int(match.group(4)) / units))
    return cells


def signal_pins(path):
    """Places of the signal pins, where the port buffers end up after placement."""
    units = 1000.0
    pins = []
    in_pins = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if place and "USE SIGNAL" in statement:
                        pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
                    statement = ""
    return pins


def core_box(path):
    """Lower left and upper right of the rows."""
    units = 1000.0
    boxes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                boxes.append((x, y, x + count * step))
    if not boxes:
        raise SystemExit(f"FAIL spare sites: no rows in {path}")
    return (min(box[0] for box in boxes) / units, min(box[1] for box in boxes) / units,
            max(box[2] for box in boxes) / units, max(box[1] for box in boxes) / units)


def nearest(points, centres):
    """Nearest centre of each point, and the Manhattan distance to it."""
    labels = []
    distances = []
    for x, y in points:
        best = 0
        best_distance = math.inf
        for index, (cx, cy) in enumerate(centres):
            distance = (cx - x) ** 2 + (cy - y) ** 2
            if distance < best_distance:
                best = index
                best_distance = distance
        labels.append(best)
        distances.append(abs(centres[best][0] - x) + abs(centres[best][1] - y))
    return labels, distances


def kmeans(points, count, iterations):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)

    # regular grid start, so that the result does not depend on a seed
    rows = max(1, round(math.sqrt(count * (top - bottom) / (right - left))))
    columns = math.ceil(count / rows)
    centres = [(left + (column + 0.5) * (right - left) / columns, bottom + (row + 0.5) * (top - bottom) / rows)
               for row in range(rows) for column in range(columns)][:count]

    for _ in range(iterations):
        labels, _ = nearest(points, centres)
        sums = [[0.0, 0.0, 0] for _ in centres]
        for (x, y), label in zip(points, labels):
            sums[label][0] += x
            sums[label][1] += y
            sums[label][2] += 1
        centres = [(sx / n, sy / n) if n else centre for (sx, sy, n), centre in zip(sums, centres)]

    labels, _ = nearest(points, centres)
    used = sorted(set(labels))
    return [centres[index] for index in used]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the flow's settings, with spare_cells_per_cluster "
                        "and spare_reach")
    parser.add_argument("--iterations", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = {}
    with open(args.settings) as handle:
        for line in handle:
            match = re.match(r"^set\s+(spare_cells_per_cluster|spare_reach)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    if len(settings) != 2:
        print(f"FAIL spare sites: spare_cells_per_cluster or spare_reach missing from {args.settings}")
        return 1
    args.cells_per_cluster = int(settings["spare_cells_per_cluster"])
    args.reach = settings["spare_reach"]

    cells = logic_cells(args.def_file)
    if not cells:
        print(f"FAIL spare sites: no placed logic cell in {args.def_file}")
        return 1

    # the iterations run on every second cell, which moves the centres by far less than a cell row
    count = math.ceil(len(cells) / args.cells_per_cluster)
    centres = kmeans(cells[::2], count, args.iterations)
    balanced = len(centres)

    # Clusters for cells out of reach, at the centroid of those near the
    # farthest. The pins count as cells, since each input's buffer is moved
    # next to its pin after this placement.
    logic = cells
    cells = logic + signal_pins(args.def_file)
    while True:
        _, distances = nearest(cells, centres)
        farthest = max(range(len(cells)), key=lambda index: distances[index])
        if distances[farthest] <= args.reach:
            break
        fx, fy = cells[farthest]
        group = [cells[index] for index in range(len(cells))
                 if distances[index] > args.reach and abs(cells[index][0] - fx) + abs(cells[index][1] - fy) <= args.reach]
        centres.append((sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)))

    # Sites stay inside the core. The spare stage puts each cluster on the
    # row segments nearest its site, which keeps it off the macros.
    left, bottom, right, top = core_box(args.def_file)
    sites = [(min(max(cx, left + 2.0), right - 2.0), min(max(cy, bottom + 0.5), top - 1.0)) for cx, cy in centres]
    labels, distances = nearest(cells, sites)
    served = [labels.count(index) for index in range(len(sites))]

    order = sorted(range(len(sites)), key=lambda index: (round(sites[index][1], 3), sites[index][0]))
    with open(args.out, "w") as handle:
        handle.write("cluster\tx_um\ty_um\tcells\n")
        for number, index in enumerate(order):
            handle.write(f"{number}\t{sites[index][0]:.3f}\t{sites[index][1]:.3f}\t{served[index]}\n")

    print(f"spare sites: {len(sites)} clusters ({balanced} by k-means, {len(sites) - balanced} for reach) "
          f"for {len(logic)} logic cells and {len(cells) - len(logic)} signal pins, {min(served)} to {max(served)} cells each, "
          f"farthest cell {max(distances):.1f} um from a site")
    return 0


if __name__ == "__main__":
    sys.exit(main())
