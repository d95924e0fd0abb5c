#!/usr/bin/env python3
"""Hold every macro of a layout to the name, place and orientation it has in a release.

A layout whose die is narrower than the release's may move its macros west by
no more than the die lost in width, in the release's order from west to east;
each keeps its orientation and its distance from the north edge of the die,
to within the snap of its pins to the routing tracks on a die of another
height. With the release's die, every place is the release's."""

import argparse
import sys


def read_macros(path, cells):
    macros = {}
    units = None
    die = None
    inside = False
    statement = []
    for line in open(path):
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            die = [int(field) for field in fields if field.lstrip("-").isdigit()]
        elif fields[:1] == ["COMPONENTS"]:
            inside = True
        elif fields[:2] == ["END", "COMPONENTS"]:
            break
        elif inside:
            statement += fields
            if statement and statement[-1] == ";":
                if len(statement) > 2 and statement[0] == "-" and statement[2] in cells:
                    macros[statement[1]] = placement(statement, units)
                statement = []
    if units is None:
        raise ValueError(f"{path} has no DEF units")
    if die is None or len(die) != 4:
        raise ValueError(f"{path} has no die area of two corners")
    return macros, [value / units for value in die]


# place in microns and orientation, after PLACED or FIXED
def placement(statement, units):
    for index, field in enumerate(statement):
        if field in ("PLACED", "FIXED"):
            x, y = statement[index + 2:index + 4]
            return statement[2], int(x) / units, int(y) / units, statement[index + 5]
    return statement[2], None, None, "unplaced"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def")
    parser.add_argument("release_def")
    parser.add_argument("--macro", action="append", required=True, help="macro cell name")
    parser.add_argument("--track-pitch", type=float, default=0.0,
                        help="pitch of the tracks that the macros' pins snap to, um: on a die of another "
                             "height, the distance from the north edge may change by less than it")
    args = parser.parse_args()

    try:
        layout, die = read_macros(args.layout_def, set(args.macro))
        release, release_die = read_macros(args.release_def, set(args.macro))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL macros: {error}")
        return 1
    if not release:
        print(f"FAIL macros: no macro in {args.release_def}")
        return 1

    # the die's loss in width, which the macros may move west by; the north edge from each
    narrowed = round((release_die[2] - release_die[0]) - (die[2] - die[0]), 3)
    same_height = die[3] - die[1] == release_die[3] - release_die[1]
    north_tolerance = 0.0 if same_height else args.track_pitch
    if narrowed < 0:
        print(f"FAIL macros: the die is {-narrowed:.3f} um wider than the release's")
        return 1
    differences = []
    shifts = []
    north_changes = []
    for name in sorted(set(layout) | set(release)):
        if name not in layout:
            differences.append(f"{name} missing")
            continue
        if name not in release:
            differences.append(f"{name} not in the release")
            continue
        cell, x, y, orient = layout[name]
        release_cell, release_x, release_y, release_orient = release[name]
        if None in (x, release_x):
            differences.append(f"{name} unplaced")
            continue
        shift = round(release_x - x, 3)
        north_change = abs(round((die[3] - y) - (release_die[3] - release_y), 3))
        if (cell, orient) != (release_cell, release_orient) \
                or north_change > 0 and north_change >= north_tolerance \
                or not 0 <= shift <= narrowed:
            differences.append(f"{name} {cell} at ({x}, {y}) {orient}, release {release_cell} at "
                               f"({release_x}, {release_y}) {release_orient}")
        shifts.append(shift)
        north_changes.append(north_change)
    order = sorted(release, key=lambda name: release[name][1])
    if not differences and order != sorted(layout, key=lambda name: layout[name][1]):
        differences.append("the order from west to east differs from the release's")
    for difference in differences:
        print(f"FAIL macros: {difference}")
    if differences:
        print(f"FAIL macros: {len(differences)} of {len(release)} macros differ from the release")
        return 1
    if narrowed:
        print(f"PASS macros: {len(release)} macros with the release's names and orientations, in its order, "
              f"{max(north_changes):.3f} um at most off their distances from the north edge, moved west by "
              f"{min(shifts):.3f} to {max(shifts):.3f} um on a die {narrowed:.3f} um narrower")
    else:
        print(f"PASS macros: {len(release)} macros with the release's names, places and orientations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
