#!/usr/bin/env python3
"""Synchronizer MTBF from the fitted tau and T0 of each stage 1 master and a grade-paths synchronizer table."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

YEAR_S = 3.156e7
RESET_PINS = ("RESETN", "SETN")


class Failed(Exception):
    pass


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def stage1_masters(def_path):
    masters = defaultdict(set)
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name = fields[1].replace("\\", "")
            match = re.match(r"^(.*)/stage1(\[\d+\])?\$", name)
            if match:
                masters[match.group(1)].add(fields[2])
    if not masters:
        raise Failed(f"no stage1 registers in {def_path}")
    return masters


def master_pins(masters_seen, kit_netlists):
    pins = {}
    for path in kit_netlists:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) > 2 and fields[0].lower() == ".subckt" and fields[1] in masters_seen:
                    pins[fields[1]] = fields[2:]
    return pins


def apertures(fits, scale):
    """tau and T0 per master and event kind; T0 counts both sides of the balance point."""
    by_master = defaultdict(dict)
    for row in fits:
        by_master[row["master"]][row["event"]] = row
    kinds = {}
    for master, events in by_master.items():
        data = [(float(events[event]["tau_ps"]) * scale, float(events[event]["t0_ps"]))
                for event in ("data_rise", "data_fall") if event in events]
        if len(data) == 2:
            kinds[master, "data"] = (max(tau for tau, _ in data), sum(t0 for _, t0 in data), "data")
        elif data:
            kinds[master, "data"] = (data[0][0], 2 * data[0][1], "data")
    slowest = max((tau for tau, _, _ in kinds.values()), default=math.nan)

    for master, events in by_master.items():
        release = events.get("release")
        if release is None:
            continue
        if release["status"] == "fit":
            kinds[master, "release"] = (float(release["tau_ps"]) * scale, 2 * float(release["t0_ps"]), "release")
            continue
        # With no regeneration seen down to dt_min, the curve is taken to turn up there with the slowest
        # data tau of any master, which bounds T0 from above.
        lift = float(release["tcq_min_ps"]) - float(release["tcq0_ps"])
        t0 = float(release["dt_min_ps"]) * math.exp(lift / slowest)
        kinds[master, "release"] = (slowest, 2 * t0, "release bound")
    return kinds


def mtbf_rows(syncs, masters, pins, kinds):
    rows = []
    for sync in syncs:
        name = sync["synchronizer"]
        timed = sync["timed"] == "True"
        row = {"synchronizer": name, "bits": int(sync["bits"]), "clock": sync["clock"],
               "f_clock_mhz": float(sync["f_clock_mhz"]), "slack_ps": float(sync["slack"]),
               "data_mhz": float(sync["data_mhz"]), "basis": sync["basis"], "timed": timed}
        if name not in masters:
            raise Failed(f"{name}: no stage1 register of this synchronizer in the DEF")
        # A reset synchronizer's stage 1 holds D at one, so only the reset release is asynchronous.
        release = math.isinf(float(sync["input_slack"])) and sync["source_clock"] == "port"
        event = "release" if release else "data"
        worst = None
        for master in sorted(masters[name]):
            if release and not set(RESET_PINS) & set(pins.get(master, ())):
                raise Failed(f"{name}: released by a reset, but {master} has no reset pin")
            if (master, event) not in kinds:
                if timed:
                    continue
                raise Failed(f"{name}: no {event} fit for {master}")
            tau, t0, label = kinds[master, event]
            if timed:
                log10_s = math.inf
            else:
                rate = t0 * 1e-12 * row["f_clock_mhz"] * 1e6 * row["data_mhz"] * 1e6
                log10_s = row["slack_ps"] / tau / math.log(10) - math.log10(rate)
            if worst is None or log10_s < worst[0]:
                worst = (log10_s, master, tau, t0, label)
        if worst is None:
            worst = (math.inf, "/".join(sorted(masters[name])), math.nan, math.nan, event)
        row["log10_mtbf_s"], row["master"], row["tau_ps"], row["t0_ps"], row["event"] = worst
        rows.append(row)
    return rows


def years(log10_s):
    if math.isinf(log10_s):
        return "timed"
    value = log10_s - math.log10(YEAR_S)
    if -3 < value < 5:
        return f"{10 ** value:.3g}"
    exponent = math.floor(value)
    return f"{10 ** (value - exponent):.1f}e{exponent}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synchronizers", required=True, help="synchronizers.tsv of make grade-paths")
    parser.add_argument("--tau", required=True, help="tau.tsv of make metastability")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF the table was timed on")
    parser.add_argument("--kit-netlist", action="append", required=True, help="the kit's cell netlists")
    parser.add_argument("--target-years", type=float, required=True, help="least block MTBF")
    parser.add_argument("--tau-scale", type=float, default=1.0, help="multiplies every fitted tau")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        syncs = read_table(args.synchronizers)
        needed = {"synchronizer", "bits", "clock", "f_clock_mhz", "slack", "data_mhz", "timed", "input_slack",
                  "source_clock", "basis"}
        if not syncs or needed - set(syncs[0]):
            raise Failed(f"{args.synchronizers}: empty or without {sorted(needed - set(syncs[0] if syncs else ()))}")
        masters = stage1_masters(args.def_path)
        pins = master_pins({master for group in masters.values() for master in group}, args.kit_netlist)
        # tie cells of a reset synchronizer carry the stage 1 name too
        masters = {name: {master for master in group if "CLK" in pins.get(master, ())}
                   for name, group in masters.items()}
        kinds = apertures(read_table(args.tau), args.tau_scale)
        rows = mtbf_rows(syncs, masters, pins, kinds)
    except (Failed, OSError, KeyError, ValueError) as error:
        print(f"FAIL metastability: {error}")
        return 1

    failure_rate = sum(10 ** -row["log10_mtbf_s"] for row in rows if not math.isinf(row["log10_mtbf_s"]))
    block_log10_s = -math.log10(failure_rate) if failure_rate else math.inf
    for row in rows:
        share = 10 ** -row["log10_mtbf_s"] / failure_rate if failure_rate and not math.isinf(row["log10_mtbf_s"]) else 0
        row["share"] = share

    fields = ("synchronizer", "bits", "master", "event", "clock", "f_clock_mhz", "slack_ps", "tau_ps", "t0_ps",
              "data_mhz", "log10_mtbf_s", "mtbf_years", "share", "basis")
    with open(args.out, "w") as handle:
        handle.write("\t".join(fields) + "\n")
        for row in sorted(rows, key=lambda row: row["log10_mtbf_s"]):
            row["mtbf_years"] = years(row["log10_mtbf_s"])
            handle.write("\t".join(f"{row[field]:.4g}" if isinstance(row[field], float) else str(row[field])
                                   for field in fields) + "\n")
        handle.write("\t".join(["block", str(sum(row["bits"] for row in rows)), "", "", "", "", "", "", "", "",
                                f"{block_log10_s:.4g}", years(block_log10_s), "1", "sum of failure rates"]) + "\n")

    label = f" {args.label}" if args.label else ""
    print(f"{'synchronizer':48s} {'master':24s} {'event':13s} {'slack':>7s} {'tau':>6s} {'T0':>8s} "
          f"{'MHz':>7s} {'MTBF years':>11s} {'share':>6s}")
    for row in sorted(rows, key=lambda row: row["log10_mtbf_s"]):
        print(f"{row['synchronizer']:48s} {row['master']:24s} {row['event']:13s} {row['slack_ps']:7.1f} "
              f"{row['tau_ps']:6.2f} {row['t0_ps']:8.3g} {row['data_mhz']:7.1f} {row['mtbf_years']:>11s} "
              f"{row['share']:6.1%}")
    block_years = years(block_log10_s)
    if block_log10_s - math.log10(YEAR_S) < math.log10(args.target_years):
        print(f"FAIL metastability{label}: block MTBF {block_years} years under the target of "
              f"{args.target_years:g} years (tau scale {args.tau_scale:g})")
        return 1
    print(f"metastability{label}: block MTBF {block_years} years against a target of {args.target_years:g} years "
          f"(tau scale {args.tau_scale:g}), table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
