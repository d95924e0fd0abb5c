#!/usr/bin/env python3
# Sign-off judges these slacks in its slack items; this gathers them by cell
# from its timing tables, and a missing row is an error.

import argparse
import math
import sys
from pathlib import Path

MODES = ("func_A", "func_B")
GATED_MODES = ("func_A", "func_B", "scan_shift")
CORNERS = ("SS", "FF")
GATES = {
    "gate_a": "u_clock_control/u_gate_a/u_icg/ENA",
    "gate_b": "u_clock_control/u_gate_b/u_icg/ENA",
}
# every other gate's enable is a functional gate's, judged together
GATE_ENABLE = "/u_icg/ENA"
DIVIDER_D = "u_clock_control/u_divider/D"
DIVIDER_CLK = "u_clock_control/u_divider/CLK"
CORE_CLOCKS = ("clk_core", "clk_core_div2", "clk_core_mux")


def read_table(path):
    slacks = {}
    widths = {}
    sinks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 6:
                key = (fields[2], fields[5])
                slacks[key] = min(slacks.get(key, math.inf), float(fields[4]))
            elif fields[0] == "width" and len(fields) >= 3:
                widths[fields[2]] = min(widths.get(fields[2], math.inf), float(fields[1]))
            elif fields[0] == "sink" and len(fields) >= 3:
                sinks.setdefault(fields[1], []).append(fields[2])
    return slacks, widths, sinks


def picoseconds(value):
    return f"{value * 1000.0:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=Path, help="sign-off output folder of the run")
    arguments = parser.parse_args()

    header = ["mode", "corner"]
    for name in GATES:
        header += [f"{name}_setup", f"{name}_hold"]
    header += ["divider_setup", "divider_hold", "divider_width"]
    header += [f"{clock}_width" for clock in CORE_CLOCKS]
    rows = [header]
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            path = arguments.signoff_out / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                missing.append(f"no table {path}")
                continue
            slacks, widths, sinks = read_table(path)
            row = [mode, corner]

            def slack(check, pin):
                value = slacks.get((check, pin))
                if value is None:
                    missing.append(f"{mode} {corner}: no {check} slack at {pin}")
                    return "-"
                return picoseconds(value)

            for pin in GATES.values():
                row += [slack("setup", pin), slack("hold", pin)]
            row += [slack("setup", DIVIDER_D), slack("hold", DIVIDER_D)]
            if DIVIDER_CLK in widths:
                row.append(picoseconds(widths[DIVIDER_CLK]))
            else:
                missing.append(f"{mode} {corner}: no pulse width at {DIVIDER_CLK}")
                row.append("-")
            for clock in CORE_CLOCKS:
                values = [widths[pin] for pin in sinks.get(clock, []) if pin in widths]
                if not values:
                    missing.append(f"{mode} {corner}: no pulse width at the sinks of {clock}")
                    row.append("-")
                else:
                    row.append(picoseconds(min(values)))
            rows.append(row)

    # the functional gates in every mode, as the worst over all of them; a
    # gate that one table lacks is a failure
    gated = [["mode", "corner", "gates", "worst_setup", "worst_setup_pin", "worst_hold", "worst_hold_pin"]]
    tables = {}
    for mode in GATED_MODES:
        for corner in CORNERS:
            path = arguments.signoff_out / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                missing.append(f"no table {path}")
                continue
            tables[(mode, corner)] = read_table(path)[0]
    pins = sorted({pin for slacks in tables.values() for (_, pin) in slacks
                   if pin.endswith(GATE_ENABLE) and pin not in GATES.values()})
    if not pins:
        missing.append("no functional clock gate enable in any table")
    for (mode, corner), slacks in tables.items():
        row = [mode, corner, str(len(pins))]
        for check in ("setup", "hold"):
            timed = [(slacks[(check, pin)], pin) for pin in pins if (check, pin) in slacks]
            for pin in pins:
                if (check, pin) not in slacks:
                    missing.append(f"{mode} {corner}: no {check} slack at {pin}")
            if timed:
                value, pin = min(timed)
                row += [picoseconds(value), pin]
            else:
                row += ["-", "-"]
        gated.append(row)

    for row in rows:
        print("\t".join(row))
    print()
    for row in gated:
        print("\t".join(row))
    for message in missing:
        print(f"FAIL clock generation report: {message}", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
