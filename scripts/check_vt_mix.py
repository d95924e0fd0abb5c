#!/usr/bin/env python3
"""Hold the share of SLVT cells in a layout to the threshold mix target."""

import argparse
import collections
import re
import sys

SLVT = re.compile(r"_ASAP7_75t_SL$")
LIMIT_PCT = 28.0

# Fillers and decaps (LEF class CORE SPACER) and taps (CORE WELLTAP) hold no
# logic and are placed by rule, the fillers only at the end, so counting them
# would dilute the share with cells that timing repair never chooses. Macros
# (BLOCK) are no standard cells. Tie cells are logic and are counted.
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "BLOCK")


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
    masters = collections.Counter()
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
            masters[fields[2]] += 1
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    if not args.def_file:
        print("FAIL vt_mix: no layout DEF")
        return 1
    try:
        classes = read_classes(args.lef)
        masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix: {error}")
        return 1

    unknown = sorted(master for master in masters if master not in classes)
    if unknown:
        print(f"FAIL vt_mix: no LEF class for {', '.join(unknown[:5])}")
        return 1

    excluded = collections.Counter()
    cells = 0
    slvt = 0
    for master, count in masters.items():
        if classes[master] in EXCLUDED_CLASSES:
            excluded[classes[master]] += count
            continue
        cells += count
        if SLVT.search(master):
            slvt += count
    if cells == 0:
        print("FAIL vt_mix: no standard cells")
        return 1

    share = 100.0 * slvt / cells
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) or "none"
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} vt_mix: {slvt} SLVT of {cells} cells, {share:.1f}%, limit {LIMIT_PCT:.0f}% "
          f"(left out: {left_out})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
