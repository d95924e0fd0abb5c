#!/usr/bin/env python3
"""Standard-cell, SRAM and spare-cell power of one power run, from its instance table."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys

TOLERANCE = 0.001
SPARE = re.compile(r"^spare_c\d+_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STATE_HEADER = ["instance", "cell", "state"]
SPARE_HEADER = ["instance", "cell", "clock_density", "clock_pin_cap_f", "volts", "internal_w", "clock_internal_w"]
CLASSES = ("clock network", "sequential", "combinational")


class Failure(Exception):
    pass


def numbers(path, number, line, fields):
    try:
        values = [float(field) for field in fields]
    except ValueError:
        raise Failure(f"{path} line {number}: unparsed {line.strip()!r}")
    if not all(math.isfinite(value) for value in values):
        raise Failure(f"{path} line {number}: a value is not finite")
    return values


def read_table(path, header, rows_needed=True):
    rows = []
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"missing {path} ({error.strerror})")
    with stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise Failure(f"{path} does not start with the header {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: unparsed {line.strip()!r}")
            rows.append((fields[0], fields[1], numbers(path, number, line, fields[2:])))
    if rows_needed and not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_groups(path):
    groups = collections.defaultdict(set)
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"missing {path} ({error.strerror})")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[0] != "GROUP" or fields[1] not in ("clock", "sequential"):
                raise Failure(f"{path} line {number}: unparsed {line.strip()!r}")
            groups[fields[2].strip()].add(fields[1])
    return groups


def read_states(path):
    states = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"missing {path} ({error.strerror})")
    with stream:
        if stream.readline().rstrip("\n").split("\t") != STATE_HEADER:
            raise Failure(f"{path} does not start with the header {' '.join(STATE_HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("free", "used", "tie"):
                raise Failure(f"{path} line {number}: unparsed {line.strip()!r}")
            states[fields[0]] = fields[2]
    return states


def read_report(run):
    path = f"{run}/report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = report["figures"]
        figures["power_mw"]
    except OSError as error:
        raise Failure(f"missing {path} ({error.strerror})")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} holds no power_mw figure")
    return report


def run_mode(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"\bmode (\S+),", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1)
    return None


def layout_checksum(report, def_file):
    recorded = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if not recorded:
        return "the run records no DEF checksum"
    digest = hashlib.sha256()
    try:
        with open(def_file, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Failure(f"missing {def_file} ({error.strerror})")
    if digest.hexdigest() not in recorded:
        raise Failure(f"{def_file} is not the DEF that the run read (sha256 {digest.hexdigest()[:12]})")
    return f"the DEF is the run's own (sha256 {digest.hexdigest()[:12]})"


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("measured", help="folder with instances.tsv, groups.txt and spare_clock.tsv")
    parser.add_argument("--run", required=True, help="the power run's output folder, with report.json")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--macro", action="append", required=True, help="SRAM master")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--table", help="file for the tables")
    args = parser.parse_args()

    try:
        instances = read_table(f"{args.measured}/instances.tsv", INSTANCE_HEADER)
        groups = read_groups(f"{args.measured}/groups.txt")
        spare_clocks = read_table(f"{args.measured}/spare_clock.tsv", SPARE_HEADER, rows_needed=False)
        states = read_states(f"{args.measured}/spares.tsv")
        report = read_report(args.run)
        mode = run_mode(report)
        if mode is not None and mode != args.mode:
            raise Failure(f"{args.run} is a {mode} run, not {args.mode}")
        checksum = layout_checksum(report, args.def_file)
    except Failure as error:
        print(f"FAIL power-cells: {error}")
        return 1
    figures = report["figures"]

    # sums in mW by class: internal, switching, leakage
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    spare_registers = {row[0] for row in spare_clocks}
    physical = 0
    for name, cell, (internal, switching, leakage, total) in instances:
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
            print(f"FAIL power-cells: {name} has a total of {total} W against its parts")
            return 1
        if cell in args.macro:
            key = "SRAM"
        elif SPARE.match(name) and name not in states:
            print(f"FAIL power-cells: {name} is missing from {args.measured}/spares.tsv")
            return 1
        elif SPARE.match(name) and states[name] == "tie":
            key = "spare tie cell"
        elif SPARE.match(name) and states[name] == "free":
            key = "spare register" if name in spare_registers else "spare gate"
        elif PHYSICAL.match(cell) and total == 0:
            physical += 1
            continue
        elif "clock" in groups.get(name, ()):
            key = "clock network"
        elif "sequential" in groups.get(name, ()):
            key = "sequential"
        else:
            key = "combinational"
        row = sums[key]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3

    def total_of(keys, part=None):
        rows = [sums[key] for key in keys]
        if part is None:
            return sum(sum(row[1:]) for row in rows)
        return sum(row[part] for row in rows)

    spare_keys = ("spare gate", "spare register", "spare tie cell")
    standard = CLASSES
    everything = CLASSES + spare_keys + ("SRAM",)
    measured = {name: total_of(everything, part) for name, part in
                (("internal", 1), ("switching", 2), ("leakage", 3))}
    measured["total"] = total_of(everything)

    def row_of(label, keys):
        count = sum(sums[key][0] for key in keys)
        parts = [total_of(keys, part) for part in (1, 2, 3)]
        return [label, f"{count:,}"] + [f"{value:.3f}" for value in parts] + [f"{sum(parts):.3f}"]

    header = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total"]
    body = [row_of(name, (name,)) for name in CLASSES]
    body.append(row_of("standard cells", standard))
    body.append(row_of("spare cells", spare_keys))
    body.append(row_of("standard cells with spares", standard + spare_keys))
    body.append(row_of("SRAMs (Liberty model)", ("SRAM",)))
    body.append(row_of("all instances", everything))
    title = f"{args.mode}: power by class (mW)"
    tables = [list_table(title, header, body)]

    # spares in uW, and the clock pins of the spare registers
    clock_internal = sum(values[4] for _, _, values in spare_clocks) * 1e6
    register_internal = sum(values[3] for _, _, values in spare_clocks) * 1e6
    pin_load = sum(0.5 * values[1] * values[2] ** 2 * values[0] for _, _, values in spare_clocks) * 1e6
    body = []
    for key in spare_keys:
        count, internal, switching, leakage = sums[key]
        body.append([key.replace("spare ", "") + "s", f"{count:,}", f"{leakage * 1e3:.2f}", f"{internal * 1e3:.2f}",
                     f"{switching * 1e3:.2f}"])
    count = sum(sums[key][0] for key in spare_keys)
    body.append(["all spares", f"{count:,}", f"{total_of(spare_keys, 3) * 1e3:.2f}",
                 f"{total_of(spare_keys, 1) * 1e3:.2f}", f"{total_of(spare_keys, 2) * 1e3:.2f}"])
    tables.append(list_table(f"{args.mode}: spare cells (uW)", ["Spares", "Cells", "Leakage", "Internal",
                                                                "Switching"], body))
    body = [["internal power at the clock pin", f"{clock_internal:.2f}"],
            ["internal power from the other pins", f"{register_internal - clock_internal:.2f}"],
            ["switching of their clock pin load (C V2 f), counted in the tree", f"{pin_load:.2f}"]]
    tables.append(list_table(f"{args.mode}: the {len(spare_clocks)} spare registers (uW)", ["Part", "Power"], body))
    text = "\n".join(tables)
    print(text)
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(text)
    used = sorted(name for name, state in states.items() if state == "used")
    if used:
        print(f"{len(used)} spares taken by an ECO count as logic in their classes: {', '.join(used)}.")
    print(f"{physical:,} fillers, taps and decaps carry no power and are left out.")
    print("The clock pin load is counted in the switching power of the tree cells that drive it, "
          "not in the spares' rows.")
    print(f"layout: {checksum}")

    # against the run's own figures
    failed = False
    allowance = 0.0
    pairs = []
    if all(f"{part}_power_mw" in figures for part in ("internal", "switching", "leakage")):
        for part in ("internal", "switching", "leakage"):
            pairs.append((part, figures[f"{part}_power_mw"], measured[part]))
        reported = sum(figures[f"{part}_power_mw"] for part in ("internal", "switching", "leakage"))
        allowance = figures["power_mw"] - reported
        if all(f"{part}_power_mw" in figures for part in ("clock", "sequential", "combinational")):
            reported_cells = sum(figures[f"{part}_power_mw"] for part in ("clock", "sequential", "combinational"))
            pairs.append(("standard cells with spares", reported_cells, total_of(standard + spare_keys)))
    pairs.append(("total", figures["power_mw"], measured["total"] + allowance))
    for name, reported, value in pairs:
        print(f"{name}: run {reported:.4f} mW, this measurement {value:.4f} mW")
        if abs(value - reported) > args.tolerance * abs(reported):
            print(f"FAIL power-cells: the {name} power differs from the run's by "
                  f"{100 * (value - reported) / reported:+.3f}%, over {100 * args.tolerance:.1f}%")
            failed = True
    if allowance:
        print(f"The run's total holds {allowance:.3f} mW of SRAM allowance beyond the SRAMs' Liberty model.")
    if failed:
        return 1
    print(f"PASS power-cells: {args.mode} standard cells {total_of(standard):.3f} mW, "
          f"{total_of(standard + spare_keys):.3f} mW with spares; spare leakage {total_of(spare_keys, 3) * 1e3:.2f} uW, "
          f"spare clock pins {clock_internal:.2f} uW; total within {100 * args.tolerance:.1f}% of the run's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
