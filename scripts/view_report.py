#!/usr/bin/env python3
"""Tables of the timing models' port timing against the flat netlist's, the clock latency and the power."""

import argparse
import collections
import csv
import re
import sys

# A model that is off by more than this at a port would use up a good part of
# the block's hold margins at FF (3.2 ps in scan_shift, 7.8 ps in function).
LIMIT_PS = 2.0

INTERFACES = [
    ("FRL receive", ("frl_rx_valid", "frl_rx_data")),
    ("bypass in", ("byp_in",)),
    ("AHB in", ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn")),
    ("resets", ("core_rst_n", "frl_rx_rst_n", "dp_tx_rst_n")),
    ("scan in", ("scan_in",)),
    ("DP transmit", ("dp_tx_data",)),
    ("bypass out", ("byp_out",)),
    ("AHB out", ("hrdata", "hreadyout", "hresp", "irq")),
    ("scan out", ("scan_out",)),
]
INTERFACE_OF = {port: name for name, ports in INTERFACES for port in ports}

# the worst of an interface, and its label
CHECKS = {
    "setup": (max, "input setup"),
    "hold": (max, "input hold"),
    "late": (max, "output, latest"),
    "early": (min, "output, earliest"),
}
MODES = ("func_A", "func_B", "scan_shift")
CORNERS = ("SS", "FF")


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return INTERFACE_OF.get(base, base)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def read_ports(paths):
    """{(mode, corner, port, check): {view: (ps, capturing clock, arrival at the port)}}, and the clock of each port."""
    values = {}
    clocks = {}
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                key = (row["mode"], row["corner"], row["port"], row["check"])
                at_port = float(row["port_ps"]) if row.get("port_ps") else None
                values.setdefault(key, {})[row["view"]] = (float(row["ps"]), row["endpoint_clock"], at_port)
                clocks[(row["mode"], row["port"])] = row["clock"]
    return values, clocks


def port_table(values, clocks, failures, notes):
    """The table, and every difference at a port that its own clock captures, largest first."""
    groups = collections.defaultdict(lambda: {"model": {}, "flat": {}, "difference": None})
    compared = []
    for (mode, corner, port, check), views in sorted(values.items()):
        if set(views) != {"model", "flat"}:
            failures.append(f"{mode} {corner} {port} {check} is timed in the {' '.join(views)} view only")
            continue
        label = CHECKS[check][1]
        difference = views["model"][0] - views["flat"][0]
        entry = (abs(difference), difference, port, corner, mode, label)

        # A check against a clock made inside the block has no counterpart in
        # the model, which times it against the clock port's own edges.
        captured = views["flat"][1]
        if captured != clocks[(mode, port)]:
            label = f"{label}, captured by {captured}"
            notes.append(f"{mode} {corner} {port} {CHECKS[check][1]} is captured by {captured}, "
                         f"and the model is {difference:+.2f} ps off")
        else:
            at_port = [views[view][2] for view in ("model", "flat")]
            at_port = None if None in at_port else at_port[0] - at_port[1]
            compared.append(entry + (at_port,))

        group = groups[(mode, interface(port), check, label)]
        worst = CHECKS[check][0]
        for view in ("model", "flat"):
            value = views[view][0]
            group[view][corner] = worst(group[view].get(corner, value), value)
        if group["difference"] is None or entry > group["difference"]:
            group["difference"] = entry

    order = {name: index for index, (name, _ports) in enumerate(INTERFACES)}
    rows = []
    for key in sorted(groups, key=lambda key: (MODES.index(key[0]), order.get(key[1], 99),
                                               list(CHECKS).index(key[2]), key[3])):
        mode, name, _check, label = key
        group = groups[key]
        cells = [mode, name, label]
        for corner in CORNERS:
            for view in ("model", "flat"):
                value = group[view].get(corner)
                cells.append("" if value is None else f"{value:.1f}")
        _size, difference, port, corner, _mode, _label = group["difference"]
        cells.append(f"{difference:+.2f} ({port}, {corner})")
        rows.append(cells)
    header = ["Mode", "Interface", "Check", "SS model", "SS flat", "FF model", "FF flat",
              "Largest difference, model - flat"]
    return list_table(header, rows), sorted(compared, reverse=True)


def latency_table(paths):
    found = {}
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                found[(row["clock"], row["mode"], row["corner"])] = row
    rows = []
    for clock, mode in sorted({key[:2] for key in found}, key=lambda key: (MODES.index(key[1]), key[0])):
        cells = [clock, mode]
        for corner in CORNERS:
            row = found.get((clock, mode, corner))
            cells.append(f"{row['earliest_ps']} to {row['latest_ps']}" if row else "")
        cells.append(found.get((clock, mode, "SS"), {}).get("sinks", ""))
        rows.append(cells)
    return list_table(["Clock", "Mode", "SS, ps", "FF, ps", "Sinks"], rows)


def power_table(paths):
    found = {}
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                found[(row["mode"], row["corner"], row["group"])] = float(row["total_mw"])
    rows = []
    for mode in MODES:
        cells = [mode]
        for corner in CORNERS:
            if (mode, corner, "total") in found:
                cells.append(f"{found[(mode, corner, 'total')]:.1f} ({found[(mode, corner, 'macro')]:.1f})")
            else:
                cells.append("")
        rows.append(cells)
    return list_table(["Mode", "SS, mW (SRAMs)", "FF, mW (SRAMs)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", nargs="+", help="port timing tables of the models and the flat netlist")
    parser.add_argument("--latency", nargs="+", required=True)
    parser.add_argument("--power", nargs="+", required=True)
    parser.add_argument("--port-table", required=True)
    parser.add_argument("--latency-table", required=True)
    parser.add_argument("--power-table", required=True)
    parser.add_argument("--enforce-limit", action="store_true",
                        help="fail when a model is further than the limit from the flat netlist")
    args = parser.parse_args()

    failures = []
    notes = []
    values, clocks = read_ports(args.ports)
    table, compared = port_table(values, clocks, failures, notes)
    if not compared:
        failures.append("no port is timed")
    for failure in failures:
        print(f"FAIL port timing: {failure}")
    if failures:
        return 1
    for note in notes:
        print(f"port timing: {note}")

    with open(args.port_table, "w") as output:
        output.write(table)
    with open(args.latency_table, "w") as output:
        output.write(latency_table(args.latency))
    with open(args.power_table, "w") as output:
        output.write(power_table(args.power))
    size, _difference, port, corner, mode, label, _at_port = compared[0]
    summary = (f"models within {size:.2f} ps of the flat netlist (limit {LIMIT_PS} ps), "
               f"largest at {port}, {mode} {corner}, {label}")
    # The driving cell at an input sees the model's pin as one lumped
    # capacitance and the flat netlist's wire with its resistance, so a long
    # wire from the pin makes the model's driver slower.
    over = [entry for entry in compared if entry[0] > LIMIT_PS]
    if args.enforce_limit and over:
        for _size, difference, port, corner, mode, label, at_port in over:
            share = "" if at_port is None else f", with the driving cell {at_port:+.2f} ps slower into the port"
            print(f"FAIL port timing: {mode} {corner} {port} {label}: "
                  f"the model is {difference:+.2f} ps off the flat netlist{share}")
        print(f"FAIL port timing: {len(over)} checks over the limit of {LIMIT_PS} ps")
        return 1
    print(f"port timing: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
