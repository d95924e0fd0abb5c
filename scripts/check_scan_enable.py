#!/usr/bin/env python3
"""Holds the scan enable's paths to the clock gates and scan flip-flops to
non-negative setup and hold slack at every corner given."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    failures = []
    seen = set()
    for path in args.reports:
        try:
            with open(path) as report:
                rows = list(csv.DictReader(report, delimiter="\t"))
        except OSError as error:
            failures.append(f"{path}: {error}")
            continue
        for row in rows:
            seen.add((row["corner"], row["group"]))
            label = f"{row['group']} at {row['corner']}"
            if int(row["timed"]) != int(row["pins"]):
                failures.append(f"{label}: {row['timed']} of {row['pins']} scan enable pins timed from scan_en")
            for check in ("setup", "hold"):
                slack = row[f"worst_{check}_ps"]
                if slack == "none":
                    failures.append(f"{label}: no {check} path from scan_en")
                elif float(slack) < 0:
                    failures.append(f"{label}: {check} slack {float(slack):.1f} ps at {row[f'{check}_pin']}")
            print(f"scan_enable {label}: {row['timed']} pins, setup {row['worst_setup_ps']} ps, "
                  f"hold {row['worst_hold_ps']} ps")
    for corner in args.corners.split(","):
        for group in ("gates", "flops"):
            if (corner, group) not in seen:
                failures.append(f"no report of the {group} at {corner}")
    for failure in failures:
        print(f"FAIL scan_enable: {failure}")
    if failures:
        return 1
    print("PASS scan_enable: every clock gate's test enable and every scan flip-flop's enable "
          "meets setup and hold from scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
