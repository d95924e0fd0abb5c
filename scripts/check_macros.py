#!/usr/bin/env python3
"""Hold every macro of a layout to the name, place and orientation it has in a release."""

import argparse
import sys


def read_macros(path, cells):
    macros = {}
    units = None
    inside = False
    statement = []
    for line in open(path):
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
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
    return macros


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
    args = parser.parse_args()

    try:
        layout = read_macros(args.layout_def, set(args.macro))
        release = read_macros(args.release_def, set(args.macro))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL macros: {error}")
        return 1
    if not release:
        print(f"FAIL macros: no macro in {args.release_def}")
        return 1

    differences = []
    for name in sorted(set(layout) | set(release)):
        if name not in layout:
            differences.append(f"{name} missing")
        elif name not in release:
            differences.append(f"{name} not in the release")
        elif layout[name] != release[name]:
            cell, x, y, orient = layout[name]
            differences.append(f"{name} {cell} at ({x}, {y}) {orient}, release {release[name][0]} at "
                               f"({release[name][1]}, {release[name][2]}) {release[name][3]}")
    for difference in differences:
        print(f"FAIL macros: {difference}")
    if differences:
        print(f"FAIL macros: {len(differences)} of {len(release)} macros differ from the release")
        return 1
    print(f"PASS macros: {len(release)} macros with the release's names, places and orientations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
