#!/usr/bin/env python3
"""Path classes, clock budget and synchronizer MTBF of a routed database timed at a new core period."""

import argparse
import csv
import gzip
import json
import math
import re
import statistics
import sys
from collections import defaultdict

CORE_CLOCKS = ("clk_core_mux", "clk_core", "clk_core_div2")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
PS = 1e12

# A port reset is taken to change at most once a microsecond, far more often than any system resets.
PORT_CHANGE_HZ = 1e6

# The Liberty gives no regeneration time constant, so tau is bracketed by half and one FO4 inverter
# delay of the corner. T0 is the setup and hold window of stage 2, a flip-flop of the same kind as stage 1.
TAU_FO4_SHARES = (0.5, 1.0)
MTBF_TARGET_YEARS = 1000.0
YEAR_S = 3.156e7

# levers, tried in this order on the worst path of a class
SPAN_LIMIT_UM = 50.0
NET_SHARE_LIMIT = 0.05
LVT_SHARE_LIMIT = 0.25
SKEW_LIMIT_PS = -15.0
DEPTH_LIMIT = 16

DEPTH_BINS = ((0, 5), (6, 10), (11, 15), (16, 20), (21, 1000))
NET_SHARE_BINS = ((0.0, 0.02), (0.02, 0.05), (0.05, 1.01))
SKEW_BINS = ((-1e9, -40.0), (-40.0, -20.0), (-20.0, 0.0), (0.0, 1e9))


class Unparsed(Exception):
    pass


def read_records(path):
    records = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            label, tab, body = line.rstrip("\n").partition("\t")
            if not tab:
                raise Unparsed(f"{path}:{number}: no tab")
            try:
                records[label] = json.loads(body)
            except json.JSONDecodeError as error:
                raise Unparsed(f"{path}:{number} ({label}): {error}")
    return records


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def checks(records, label):
    if label not in records:
        raise Unparsed(f"no report {label}")
    found = records[label].get("checks")
    if found is None:
        raise Unparsed(f"report {label} holds no checks")
    return found


def one_check(records, label):
    found = checks(records, label)
    if not found:
        raise Unparsed(f"report {label} holds no path")
    return found[0]


def unit(name):
    return name.split("/")[0] if "/" in name else "top"


def threshold_voltage(cell):
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1], "other")


def latency(check, side, edges):
    """Arrival at the clock pin less the time of the clock edge, in seconds."""
    points = check.get(f"{side}_clock_path")
    if not points:
        return 0.0
    return points[-1]["arrival"] - edges[(check[f"{side}_clock"], check[f"{side}_clock_edge"])]


def describe(check, edges):
    """Depth, net share, skew and the like of one reported path, times in ps."""
    source = check["source_path"]
    if not source:
        raise Unparsed(f"path to {check.get('endpoint')} has no data path")
    launch = latency(check, "source", edges)
    capture = latency(check, "target", edges)
    net = 0.0
    cells = []
    span = 0.0
    previous = source[0]
    for point in source[1:]:
        if point["instance"] != previous["instance"]:
            net += point["arrival"] - previous["arrival"]
            span += abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
        else:
            cells.append(point["cell"])
        previous = point
    start, end = source[0], source[-1]
    clock_pin = check["source_clock_path"][-1] if check.get("source_clock_path") else start
    data = end["arrival"] - clock_pin["arrival"]
    vt = defaultdict(int)
    for cell in cells:
        vt[threshold_voltage(cell)] += 1
    return {
        "slack": check["slack"] * PS,
        "start": start["instance"],
        "end": end["pin"],
        "start_unit": unit(start["instance"]),
        "end_unit": unit(end["instance"]),
        "depth": len(cells),
        "sram": start["cell"] in MACROS or end["cell"] in MACROS,
        "gate": end["cell"].startswith("ICG") and end["pin"].endswith("/ENA"),
        "data": data * PS,
        "net": net * PS,
        "net_share": net / data if data > 0 else 0.0,
        "launch": launch * PS,
        "capture": capture * PS,
        "crpr": check.get("crpr", 0.0) * PS,
        "skew": (capture - launch + check.get("crpr", 0.0)) * PS,
        "route_um": span * 1e6,
        "span_um": (abs(start["x"] - end["x"]) + abs(start["y"] - end["y"])) * 1e6,
        "lvt_share": (vt["LVT"] + vt["RVT"]) / len(cells) if cells else 0.0,
        "setup": check.get("margin", 0.0) * PS,
        "group": check.get("path_group", ""),
    }


def lever(path):
    if path["span_um"] > SPAN_LIMIT_UM or path["net_share"] > NET_SHARE_LIMIT:
        return "placement"
    if path["lvt_share"] > LVT_SHARE_LIMIT:
        return "Vt"
    if path["skew"] < SKEW_LIMIT_PS:
        return "useful skew"
    if path["depth"] >= DEPTH_LIMIT:
        return "pipeline stage"
    return "sizing"


def classify(paths):
    classes = defaultdict(list)
    for path in paths:
        kind = "clock gate" if path["gate"] else "SRAM" if path["sram"] else "register"
        classes[(path["start_unit"], path["end_unit"], kind)].append(path)
    rows = []
    for (start, end, kind), members in classes.items():
        worst = min(members, key=lambda path: path["slack"])
        rows.append({
            "start_unit": start, "end_unit": end, "kind": kind, "count": len(members),
            "failing": sum(path["slack"] < 0 for path in members),
            "worst_slack": worst["slack"], "depth": worst["depth"],
            "max_depth": max(path["depth"] for path in members),
            "net_share": worst["net_share"], "skew": worst["skew"], "span_um": worst["span_um"],
            "lvt_share": worst["lvt_share"], "lever": lever(worst),
            "needs": "nothing" if worst["slack"] >= 0 else lever(worst),
            "worst_start": worst["start"], "worst_end": worst["end"],
        })
    rows.sort(key=lambda row: row["worst_slack"])
    return rows


def binned(paths, key, bins, label):
    rows = []
    for low, high in bins:
        members = [path for path in paths if low <= key(path) < high]
        if members:
            rows.append({"class": label(low, high), "count": len(members),
                         "worst_slack": min(path["slack"] for path in members),
                         "failing": sum(path["slack"] < 0 for path in members)})
    return rows


def liberty_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Unparsed(f"no cell {cell} in the Liberty")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def liberty_table(block, name):
    found = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);",
                      block)
    if not found:
        raise Unparsed(f"no {name} table")
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
    return slews, loads, rows


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, sum(point <= value for point in axis) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, across = bracket(slews, slew)
    column, down = bracket(loads, load)
    low = rows[row][column] + down * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + down * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + across * (high - low)


def fanout_of_four(liberty, cell):
    """FO4 delay of an inverter: a chain of equal inverters, each driving four, slews settled."""
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        block = liberty_cell(handle.read(), cell)
    capacitance = float(re.search(r"pin \(A\)\s*\{[^}]*?\bcapacitance : ([\d.]+)", block).group(1))
    tables = {name: liberty_table(block, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    load = 4 * capacitance
    rise_slew = fall_slew = 20.0
    for _ in range(20):
        rise_slew, fall_slew = (lookup(tables["rise_transition"], fall_slew, load),
                                lookup(tables["fall_transition"], rise_slew, load))
    rise = lookup(tables["cell_rise"], fall_slew, load)
    fall = lookup(tables["cell_fall"], rise_slew, load)
    return (rise + fall) / 2, capacitance


def clock_budget(records, latency_rows, gates, edges):
    budget = {}
    sinks = defaultdict(list)
    points = {}
    for row in latency_rows:
        if row["kind"] == "sink":
            sinks[row["clock"]].append((float(row["late_ps"]), float(row["early_ps"])))
        elif row["kind"] == "point":
            points[row["pin"]] = (row["clock"], float(row["late_ps"]))
    if not sinks:
        raise Unparsed("no clock sink latency")
    budget["insertion"] = [{
        "clock": clock, "sinks": len(values),
        "earliest": min(early for _, early in values),
        "mean": statistics.mean(late for late, _ in values),
        "latest": max(late for late, _ in values),
    } for clock, values in sorted(sinks.items())]
    budget["points"] = points

    derated = describe(one_check(records, "ocv_derated"), edges)
    underated = describe(one_check(records, "ocv_underated"), edges)
    budget["worst"] = derated
    budget["ocv"] = underated["slack"] - derated["slack"]
    budget["ocv_launch"] = derated["launch"] - underated["launch"]
    budget["ocv_data"] = derated["data"] - underated["data"]
    budget["ocv_capture"] = underated["capture"] - derated["capture"]
    budget["ocv_crpr"] = derated["crpr"] - underated["crpr"]

    checked = {}
    for name in ("divider", "u_gate_a", "u_gate_b"):
        for side in ("max", "min"):
            check = one_check(records, f"{name}_{side}")
            checked[(name, side)] = {"slack": check["slack"] * PS, "start": check["startpoint"],
                                     "launch": check.get("source_clock", ""), "capture": check.get("target_clock", ""),
                                     "edge": check.get("target_clock_edge", "")}
    budget["checks"] = checked

    functional = [row for row in gates if not row["gate"].startswith("u_clock_control/u_gate_")]
    setups = [float(row["slack_ps"]) for row in functional if row["side"] == "max"]
    holds = [float(row["slack_ps"]) for row in functional if row["side"] == "min"]
    if not setups or not holds:
        raise Unparsed("no clock gate enable slack")
    budget["gates"] = {"count": len({row["gate"] for row in functional}), "worst_setup": min(setups),
                       "worst_hold": min(holds), "failing": sum(slack < 0 for slack in setups + holds),
                       "under_100": sum(slack < 100 for slack in setups)}
    worst_gate = describe(one_check(records, "gate_worst"), edges)
    budget["worst_gate"] = worst_gate
    return budget


def synchronizers(records, pairs, periods, tau, port_hz):
    groups = defaultdict(list)
    for row in pairs:
        name = row["stage1"]
        prefix = re.sub(r"/stage1(\[\d+\])?\$.*$", "", name)
        settle = one_check(records, f"settle_max:{name}")
        hold = one_check(records, f"settle_min:{name}")
        data = checks(records, f"input:{name}")
        releases = [check for label in records if label.startswith(f"release:{name}|")
                    for check in checks(records, label)]
        if settle["source_clock"] != settle["target_clock"]:
            raise Unparsed(f"{name}: stage 1 and stage 2 on different clocks")
        clock = settle["target_clock"]
        bit = {
            "slack": settle["slack"] * PS, "setup": settle["margin"] * PS, "hold": hold["margin"] * PS,
            "clock": clock, "edge": settle.get("target_clock_edge", "rise"),
        }
        bit["settle"] = bit["slack"] + bit["setup"]
        if data:
            source = data[0]
            bit["source"] = source["startpoint"]
            bit["source_clock"] = source.get("source_clock") or ""
            bit["timed"] = source.get("path_group") == source.get("target_clock") and bit["source_clock"] in CORE_CLOCKS
            bit["input_slack"] = source["slack"] * PS
        elif releases:
            bit["source"] = releases[0]["startpoint"]
            bit["source_clock"] = releases[0].get("source_clock") or ""
            bit["timed"] = False
        else:
            raise Unparsed(f"{name}: neither data nor reset reaches stage 1")
        groups[prefix].append(bit)

    rows = []
    for prefix, bits in sorted(groups.items()):
        clock = bits[0]["clock"]
        f_clock = 1e12 / periods[clock]
        worst = min(bits, key=lambda bit: bit["settle"])
        window = max(bit["setup"] + bit["hold"] for bit in bits)
        timed = all(bit["timed"] for bit in bits)
        gray = all("gray" in bit["source"] for bit in bits)
        source_clock = worst["source_clock"]
        if timed:
            rate, basis = 0.0, f"timed from {source_clock}"
        elif source_clock in periods:
            per_bit = 1e12 / periods[source_clock]
            rate = per_bit if gray else per_bit * len(bits)
            basis = (f"Gray count, one change per {source_clock} period" if gray
                     else f"each bit at most one change per {source_clock} period")
        else:
            rate = port_hz * len(bits)
            basis = "port, one change per microsecond"
        row = {
            "synchronizer": prefix, "bits": len(bits), "clock": clock, "edge": worst["edge"],
            "f_clock_mhz": f_clock / 1e6, "slack": worst["slack"], "setup": worst["setup"],
            "settle": worst["settle"], "window": window, "source": worst["source"],
            "source_clock": source_clock or "port", "data_mhz": rate / 1e6, "basis": basis, "timed": timed,
            "input_slack": min((bit.get("input_slack", math.inf) for bit in bits)),
        }
        for share in TAU_FO4_SHARES:
            if timed:
                row[f"log10_mtbf_s_{share}"] = math.inf
            else:
                exponent = worst["settle"] / (share * tau) / math.log(10)
                row[f"log10_mtbf_s_{share}"] = exponent - math.log10(window * 1e-12 * f_clock * rate)
        row["tau_limit"] = (math.inf if timed else
                            worst["settle"] / math.log(MTBF_TARGET_YEARS * YEAR_S * window * 1e-12 * f_clock * rate))
        rows.append(row)
    return rows


def years(log_seconds):
    if math.isinf(log_seconds):
        return "n/a"
    exponent = math.floor(log_seconds - math.log10(YEAR_S))
    return f"{10 ** (log_seconds - math.log10(YEAR_S) - exponent):.1f}e{exponent}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="report folder of the new grade")
    parser.add_argument("--reference", required=True, help="report folder of the released grade")
    parser.add_argument("--inverter-liberty", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--paths", type=int, default=2000)
    parser.add_argument("--signoff-report", help="report.json of the released database's sign-off")
    parser.add_argument("--mode", default="func_A")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        plan = read_records(f"{args.plan}/records.tsv")
        reference = read_records(f"{args.reference}/records.tsv")
        summary = {run: read_table(f"{folder}/summary.tsv") for run, folder in (("plan", args.plan), ("reference", args.reference))}
        clock_rows = read_table(f"{args.plan}/clocks.tsv")
        periods = {row["clock"]: float(row["period_ps"]) for row in clock_rows}
        edges = {}
        for row in clock_rows:
            edges[(row["clock"], "rise")] = float(row["rise_ps"]) / PS
            edges[(row["clock"], "fall")] = float(row["fall_ps"]) / PS
        reference_edges = {}
        for row in read_table(f"{args.reference}/clocks.tsv"):
            reference_edges[(row["clock"], "rise")] = float(row["rise_ps"]) / PS
            reference_edges[(row["clock"], "fall")] = float(row["fall_ps"]) / PS
        latency_rows = read_table(f"{args.plan}/latency.tsv")
        gates = read_table(f"{args.plan}/gates.tsv")
        pairs = read_table(f"{args.plan}/synchronizers.tsv")

        annotation = plan["annotation"]
        unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
        if not unannotated:
            raise Unparsed("no parasitic annotation count")
        unannotated_pins = {line.strip().replace("\\", "") for line in annotation.splitlines()
                            if line.startswith(" ")}

        paths = []
        for clock in CORE_CLOCKS:
            paths += [describe(check, edges) for check in checks(plan, f"paths_{clock}")]
        paths.sort(key=lambda path: path["slack"])
        if len(paths) < min(args.paths, 100):
            raise Unparsed(f"only {len(paths)} core paths")
        paths = paths[:args.paths]
        on_paths = set()
        for clock in CORE_CLOCKS:
            for check in checks(plan, f"paths_{clock}"):
                on_paths.update(point["pin"] for point in check["source_path"])
        bare = sorted(on_paths & unannotated_pins)

        reference_worst = min(describe(check, reference_edges)["slack"] for clock in CORE_CLOCKS
                              for check in checks(reference, f"paths_{clock}")[:1])
        classes = classify(paths)
        budget = clock_budget(plan, latency_rows, gates, edges)
        fo4, inverter_capacitance = fanout_of_four(args.inverter_liberty, args.inverter)
        syncs = synchronizers(plan, pairs, periods, fo4, PORT_CHANGE_HZ)

        signoff = None
        if args.signoff_report:
            with open(args.signoff_report) as handle:
                signoff = json.load(handle)["figures"][f"setup_slack_{args.mode}_{args.corner}_ns"] * 1000
    except (OSError, KeyError, ValueError, IndexError, Unparsed) as error:
        print(f"FAIL grade paths: unparsed report ({type(error).__name__}: {error})")
        return 1

    failing = {run: sum(int(row["failing"]) for row in rows if row["side"] == "max") for run, rows in summary.items()}
    core_failing = sum(int(row["failing"]) for row in summary["plan"]
                       if row["side"] == "max" and row["group"] in CORE_CLOCKS)
    period = periods["clk_core"]

    with open(f"{args.out}/classes.tsv", "w") as handle:
        fields = list(classes[0])
        handle.write("\t".join(fields) + "\n")
        for row in classes:
            handle.write("\t".join(f"{row[field]:.3f}" if isinstance(row[field], float) else str(row[field])
                                   for field in fields) + "\n")
    with open(f"{args.out}/paths.tsv", "w") as handle:
        fields = [field for field in paths[0] if field not in ("group",)]
        handle.write("\t".join(fields) + "\n")
        for path in paths:
            handle.write("\t".join(f"{path[field]:.3f}" if isinstance(path[field], float) else str(path[field])
                                   for field in fields) + "\n")
    with open(f"{args.out}/synchronizers.tsv", "w") as handle:
        fields = list(syncs[0])
        handle.write("\t".join(fields) + "\n")
        for row in syncs:
            handle.write("\t".join(f"{row[field]:.3f}" if isinstance(row[field], float) else str(row[field])
                                   for field in fields) + "\n")

    tables = []
    tables.append("Summary\n\n" + rst_table(("figure", "value"), [
        ("clk_core period (ps)", f"{period:.2f}"),
        ("endpoints (one path each)", len(paths)),
        ("worst setup slack, core clocks (ps)", f"{paths[0]['slack']:.1f}"),
        ("slack of the last endpoint taken (ps)", f"{paths[-1]['slack']:.1f}"),
        ("failing setup endpoints, core clocks", core_failing),
        ("failing setup endpoints, every group", failing["plan"]),
        ("failing hold endpoints, every group", sum(int(row["failing"]) for row in summary["plan"] if row["side"] == "min")),
        ("worst setup slack at the released period (ps)", f"{reference_worst:.1f}"),
        ("sign-off worst setup slack at the released period (ps)", "-" if signoff is None else f"{signoff:.1f}"),
        ("unannotated drivers in the SPEF", unannotated.group(1)),
        ("unannotated pins on the reported paths", len(bare)),
    ]))
    tables.append("Groups\n\n" + rst_table(("side", "group", "worst (ps)", "failing", "endpoints"), [
        (row["side"], row["group"], row["worst_ps"], row["failing"], row["endpoints_seen"]) for row in summary["plan"]]))
    tables.append("Classes\n\n" + rst_table(
        ("start unit", "end unit", "kind", "endpoints", "worst (ps)", "depth", "net share", "skew (ps)", "span (um)",
         "LVT share", "needs", "lever"),
        [(row["start_unit"], row["end_unit"], row["kind"], row["count"], f"{row['worst_slack']:.1f}",
          f"{row['depth']}/{row['max_depth']}", f"{100 * row['net_share']:.0f}%", f"{row['skew']:.1f}",
          f"{row['span_um']:.0f}", f"{100 * row['lvt_share']:.0f}%", row["needs"], row["lever"]) for row in classes]))
    marginal = []
    marginal += [("depth", row["class"], row["count"], f"{row['worst_slack']:.1f}")
                 for row in binned(paths, lambda path: path["depth"], DEPTH_BINS,
                                   lambda low, high: f"{low} to {high}" if high < 1000 else f"{low} or more")]
    marginal += [("access", row["class"], row["count"], f"{row['worst_slack']:.1f}")
                 for row in binned(paths, lambda path: 2 if path["gate"] else 1 if path["sram"] else 0,
                                   ((0, 1), (1, 2), (2, 3)),
                                   lambda low, high: ("register", "SRAM", "clock gate enable")[low])]
    marginal += [("net share", row["class"], row["count"], f"{row['worst_slack']:.1f}")
                 for row in binned(paths, lambda path: path["net_share"], NET_SHARE_BINS,
                                   lambda low, high: f"{100 * low:.0f}% to {100 * high:.0f}%" if high < 1 else f"{100 * low:.0f}% or more")]
    marginal += [("skew (ps)", row["class"], row["count"], f"{row['worst_slack']:.1f}")
                 for row in binned(paths, lambda path: path["skew"], SKEW_BINS,
                                   lambda low, high: f"below {high:.0f}" if low < -1e8 else f"{low:.0f} or more" if high > 1e8
                                   else f"{low:.0f} to {high:.0f}")]
    tables.append("Marginal classes\n\n" + rst_table(("by", "class", "endpoints", "worst (ps)"), marginal))

    worst = budget["worst"]
    tables.append("Worst path\n\n" + rst_table(("item", "ps"), [
        ("period", f"{period:.2f}"),
        ("launch clock latency (late)", f"{worst['launch']:.1f}"),
        ("data path", f"{worst['data']:.1f}"),
        ("of which net delay", f"{worst['net']:.1f}"),
        ("capture clock latency (early)", f"{worst['capture']:.1f}"),
        ("clock reconvergence pessimism", f"{worst['crpr']:.1f}"),
        ("setup uncertainty", f"{periods['clk_core'] * 0.03:.1f}"),
        ("library setup", f"{worst['setup']:.1f}"),
        ("slack", f"{worst['slack']:.1f}"),
        ("OCV derate on this path", f"{budget['ocv']:.1f}"),
        ("of which launch clock", f"{budget['ocv_launch']:.1f}"),
        ("of which data path", f"{budget['ocv_data']:.1f}"),
        ("of which capture clock", f"{budget['ocv_capture']:.1f}"),
        ("less the added pessimism removal", f"{budget['ocv_crpr']:.1f}"),
    ]))
    tables.append("Insertion\n\n" + rst_table(("clock", "sinks", "earliest (ps)", "mean (ps)", "latest (ps)"), [
        (row["clock"], row["sinks"], f"{row['earliest']:.1f}", f"{row['mean']:.1f}", f"{row['latest']:.1f}")
        for row in budget["insertion"]]))
    tables.append("clk_core through the rate mux\n\n" + rst_table(("pin", "clock", "late arrival (ps)"), [
        (pin, clock, f"{value:.1f}") for pin, (clock, value) in budget["points"].items()]))
    gate = budget["gates"]
    tables.append("Rate control and clock gates\n\n" + rst_table(("check", "setup (ps)", "hold (ps)", "from"), [
        ("divider loop (u_divider/D)", f"{budget['checks'][('divider', 'max')]['slack']:.1f}",
         f"{budget['checks'][('divider', 'min')]['slack']:.1f}", budget["checks"][("divider", "max")]["start"]),
        ("gate A enable", f"{budget['checks'][('u_gate_a', 'max')]['slack']:.1f}",
         f"{budget['checks'][('u_gate_a', 'min')]['slack']:.1f}", budget["checks"][("u_gate_a", "max")]["start"]),
        ("gate B enable", f"{budget['checks'][('u_gate_b', 'max')]['slack']:.1f}",
         f"{budget['checks'][('u_gate_b', 'min')]['slack']:.1f}", budget["checks"][("u_gate_b", "max")]["start"]),
        (f"{gate['count']} functional clock gate enables", f"{gate['worst_setup']:.1f}", f"{gate['worst_hold']:.1f}",
         budget["worst_gate"]["start"]),
    ]))
    tau_heads = tuple(f"MTBF (years), tau {share * fo4:.1f} ps" for share in TAU_FO4_SHARES)
    tables.append(f"Synchronizers (FO4 {fo4:.2f} ps, {args.inverter} at {4 * inverter_capacitance:.2f} fF)\n\n"
                  + rst_table(("synchronizer", "bits", "clock", "slack (ps)", "settle (ps)", "T0 (ps)", "source",
                               "data (MHz)") + tau_heads + (f"tau for {MTBF_TARGET_YEARS:.0f} years (ps)",),
                              [(row["synchronizer"], row["bits"], row["clock"] + (" fall" if row["edge"] == "fall" else ""),
                                f"{row['slack']:.1f}", f"{row['settle']:.1f}", f"{row['window']:.1f}", row["source_clock"],
                                "timed" if row["timed"] else f"{row['data_mhz']:.3g}")
                               + tuple(years(row[f"log10_mtbf_s_{share}"]) for share in TAU_FO4_SHARES)
                               + ("n/a" if row["timed"] else f"{row['tau_limit']:.1f}",) for row in syncs]))
    with open(f"{args.out}/grade_plan_tables.rst", "w") as handle:
        handle.write("\n\n".join(tables) + "\n")

    print(f"grade paths: {len(paths)} core endpoints, worst {paths[0]['slack']:.1f} ps at {period:.2f} ps, "
          f"{core_failing} failing; {reference_worst:.1f} ps at the released period"
          + ("" if signoff is None else f" against {signoff:.1f} ps in sign-off"))
    if bare:
        print(f"FAIL grade paths: {len(bare)} pins on the reported paths have no parasitics, first {bare[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
