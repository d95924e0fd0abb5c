#!/usr/bin/env python3
"""Hold the clock latency reports of the functional modes to the skew and insertion targets."""

import argparse
import csv
import sys

MODES = ("func_A", "func_B")
CORE_CLOCKS = ("clk_core", "clk_core_div2", "clk_core_mux")
OTHER_CLOCKS = ("frl_rx_clk", "dp_tx_clk", "pix_clk", "hclk")
SKEW_LIMIT_PS = 80.0
CORE_INSERTION_LIMIT_PS = 420.0
INSERTION_LIMIT_PS = 350.0
CORNERS = {"skew": ("SS", "FF"), "insertion": ("SS",)}


def read_reports(paths):
    rows = {}
    unclocked = {}
    for path in paths:
        with open(path) as report:
            for row in csv.DictReader(report, delimiter="\t"):
                key = (row["mode"], row["corner"])
                if row["clock"] == "unclocked":
                    unclocked[key] = int(row["sinks"])
                    continue
                rows[key + (row["clock"],)] = row
    return rows, unclocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", choices=sorted(CORNERS))
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        rows, unclocked = read_reports(args.reports)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {args.target}: unreadable clock report ({error})")
        return 1

    problems = []
    results = []
    for corner in CORNERS[args.target]:
        for mode in MODES:
            if (mode, corner) not in unclocked:
                problems.append(f"no report of {mode} at {corner}")
                continue
            if unclocked[(mode, corner)]:
                problems.append(f"{unclocked[(mode, corner)]} register clock pins reach no clock in {mode} at {corner}")
            for clock in CORE_CLOCKS + OTHER_CLOCKS:
                row = rows.get((mode, corner, clock))
                if row is None or int(row["sinks"]) == 0:
                    problems.append(f"{clock} reaches no register in {mode} at {corner}")
                    continue
                earliest = float(row["earliest_ps"])
                latest = float(row["latest_ps"])
                if args.target == "skew":
                    figure = latest - earliest
                    limit = SKEW_LIMIT_PS
                    where = f"{row['earliest_pin']} to {row['latest_pin']}"
                else:
                    figure = latest
                    limit = CORE_INSERTION_LIMIT_PS if clock in CORE_CLOCKS else INSERTION_LIMIT_PS
                    where = row["latest_pin"]
                results.append((figure - limit, figure, limit, clock, mode, corner, int(row["sinks"]),
                                int(row["srams"]), where))

    print(f"{'clock':<14} {'mode':<7} {'corner':<6} {'sinks':>6} {'srams':>5} {args.target + '_ps':>13} {'limit_ps':>8}")
    for _, figure, limit, clock, mode, corner, sinks, srams, _ in results:
        print(f"{clock:<14} {mode:<7} {corner:<6} {sinks:>6} {srams:>5} {figure:>13.1f} {limit:>8.0f}")

    over = [result for result in results if result[0] > 0]
    for _, figure, limit, clock, mode, corner, _, _, where in sorted(over, reverse=True):
        print(f"{clock} in {mode} at {corner}: {figure:.1f} ps against {limit:.0f} ps, {where}")
    for problem in problems:
        print(problem)

    worst = max(results) if results else None
    if problems:
        more = f", and {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"FAIL {args.target}: {problems[0]}{more}")
        return 1
    if worst is None:
        print(f"FAIL {args.target}: no clock measured")
        return 1
    if over:
        _, figure, limit, clock, mode, corner, _, _, _ = worst
        print(f"FAIL {args.target}: {clock} {figure:.1f} ps in {mode} at {corner}, limit {limit:.0f} ps; "
              f"{len(over)} of {len(results)} over")
        return 1
    _, figure, limit, clock, mode, corner, _, _, _ = worst
    print(f"PASS {args.target}: worst {clock} {figure:.1f} ps in {mode} at {corner}, limit {limit:.0f} ps; "
          f"{len(results)} clocks and modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
