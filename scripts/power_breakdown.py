#!/usr/bin/env python3
"""Break a power run down by cell class, clock domain and unit."""

import argparse
import collections
import json
import re
import sys
import tomllib

TOLERANCE = 0.001
CLOCK_PORTS = ("clk_core", "frl_rx_clk", "dp_tx_clk", "pix_clk", "hclk", "scan_clk")
DOMAINS = CLOCK_PORTS[:-1]
SPLIT_UNITS = ("u_rs_decoder",)
NO_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].lower()
            elif fields[0] == "END" and fields[1:2] == [pin]:
                pin = None
    return directions


def read_def(path):
    cells = {}
    nets = {}
    section = None
    name = None
    wiring = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("COMPONENTS", "NETS"):
            section = fields[0]
            continue
        if fields[0] == "END" and fields[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS" and fields[0] == "-":
            cells[fields[1].replace("\\", "")] = fields[2]
        elif section == "NETS":
            if fields[0] == "-":
                name = fields[1].replace("\\", "")
                nets[name] = []
                wiring = False
                line = line.split(None, 2)[2] if len(fields) > 2 else ""
            if name is None or wiring:
                continue
            head = line.split("+", 1)
            for owner, pin in CONNECTION.findall(head[0]):
                nets[name].append((owner.replace("\\", ""), pin.replace("\\", "")))
            if len(head) > 1 or ";" in line:
                wiring = True
    if not cells or not nets:
        raise ValueError(f"{path} has no COMPONENTS or NETS section")
    return cells, nets


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path} is no instance power table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise ValueError(f"{path}: short row {line.strip()!r}")
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            power[fields[0]] = (fields[1], internal + switching, leakage)
    return power


def macro_allowances(config):
    if not config:
        return {}
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    return settings.get("power", {}).get("macro_mw", {})


class Design:
    def __init__(self, cells, nets, directions):
        self.cells = cells
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.port_nets = collections.defaultdict(list)
        missing = set()
        for net, connections in nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_nets[pin].append(net)
                    continue
                master = cells.get(owner)
                if master is None:
                    continue
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    missing.add(master)
                elif direction == "output":
                    self.drivers[net] = owner
                    self.outputs[owner].append(net)
                else:
                    self.sinks[net].append((owner, pin))
                    self.inputs[owner].append((pin, net))
        if missing:
            raise ValueError(f"no LEF pin direction for {', '.join(sorted(missing)[:5])}")

    def kind(self, cell):
        master = self.cells[cell]
        if NO_LOGIC.match(master):
            return "no logic"
        if master.startswith(("fakeram", "fakeregfile")):
            return "sram"
        if master.startswith("ICG"):
            return "clock gate"
        if any(pin == "CLK" for pin, _ in self.inputs[cell]):
            return "sequential"
        return "combinational"


def clock_roots(design):
    """Clock ports that reach every clock cell and clocked pin, through the trees."""
    reached = collections.defaultdict(set)
    write_roots = collections.defaultdict(set)
    network = set()

    def trace(start_nets, root):
        pending = list(start_nets)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for cell, pin in design.sinks[net]:
                kind = design.kind(cell)
                if kind == "sram":
                    if pin.endswith("clk"):
                        reached[cell].add(root)
                        if pin != "rclk":
                            write_roots[cell].add(root)
                    continue
                if kind == "sequential":
                    if pin == "CLK":
                        reached[cell].add(root)
                    continue
                if kind == "clock gate" and pin != "CLK":
                    continue
                if kind == "no logic":
                    continue
                network.add(cell)
                reached[cell].add(root)
                for out in design.outputs[cell]:
                    if out not in seen:
                        seen.add(out)
                        pending.append(out)

    for root in CLOCK_PORTS:
        trace(design.port_nets.get(root, []), root)

    # a register that drives clock pins through buffers and inverters is a clock generator
    for cell in list(reached):
        if design.kind(cell) != "sequential":
            continue
        frontier = list(design.outputs[cell])
        for _ in range(4):
            following = []
            for net in frontier:
                for sink, pin in design.sinks[net]:
                    if pin.endswith(("CLK", "clk")) and design.kind(sink) != "combinational":
                        network.add(cell)
                    elif design.cells[sink].startswith(("BUF", "INV")):
                        following.extend(design.outputs[sink])
            frontier = following
        if cell in network:
            for root in sorted(reached[cell]):
                trace(design.outputs[cell], root)
    # an SRAM with a read and a write clock is counted on the side that writes it
    reached.update(write_roots)
    return reached, network


def domain_of(roots):
    functional = [root for root in DOMAINS if root in roots]
    if len(functional) == 1:
        return functional[0]
    if not functional and roots:
        return "scan_clk"
    return None


def nearest_downstream(design, seeds, eligible):
    """Give every eligible cell the label of the nearest labelled cell that its output reaches."""
    labels = dict(seeds)
    pending = collections.deque()
    for cell in sorted(seeds, key=lambda cell: seeds[cell]):
        pending.append(cell)
    while pending:
        cell = pending.popleft()
        for pin, net in design.inputs[cell]:
            driver = design.drivers.get(net)
            if driver and driver not in labels and eligible(driver):
                labels[driver] = labels[cell]
                pending.append(driver)
    return labels


def unit_of_name(name):
    parts = name.split("/")
    if len(parts) == 1:
        return None
    if parts[0] in SPLIT_UNITS:
        return "/".join(parts[:2]) if len(parts) > 2 else f"{parts[0]} (own cells)"
    return parts[0]


def attribute(design, power):
    reached, network = clock_roots(design)
    rows = {}
    for cell, (master, dynamic, leakage) in power.items():
        if cell not in design.cells:
            kind = "unknown"
        elif cell in network:
            kind = "clock"
        else:
            kind = design.kind(cell)
            if kind == "clock gate":
                kind = "clock"
        rows[cell] = {"master": master, "kind": kind, "dynamic": dynamic, "leakage": leakage}

    # registers, SRAMs and clock cells by the root that reaches their clock
    seeds = {}
    for cell, row in rows.items():
        if row["kind"] in ("sequential", "sram", "clock"):
            domain = domain_of(reached.get(cell, set()))
            if domain:
                seeds[cell] = domain
    order = {name: index for index, name in enumerate(CLOCK_PORTS)}
    ranked = {cell: (order[domain], domain) for cell, domain in seeds.items()}
    logic = lambda cell: cell in rows and rows[cell]["kind"] == "combinational"
    labels = nearest_downstream(design, ranked, logic)
    for cell, row in rows.items():
        row["domain"] = labels[cell][1] if cell in labels else None

    # units by name, else by the nearest named cell downstream, else upstream
    named = {cell: (0, unit_of_name(cell)) for cell in rows if unit_of_name(cell)}
    labels = nearest_downstream(design, named, lambda cell: cell in rows and not unit_of_name(cell))
    for cell, row in rows.items():
        row["unit"] = labels[cell][1] if cell in labels else None
    for cell, row in rows.items():
        if row["unit"] is None and row["kind"] != "no logic":
            for pin, net in design.inputs.get(cell, []):
                driver = design.drivers.get(net)
                if driver in rows and rows[driver]["unit"]:
                    row["unit"] = rows[driver]["unit"]
                    break
    return rows


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def grouped(rows, key, allowance, order=None):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for cell, row in rows.items():
        if row["kind"] == "no logic" and row["dynamic"] + row["leakage"] == 0:
            continue
        name = row[key] or "unattributed"
        group = groups[name]
        group[0] += 1
        group[1] += row["dynamic"]
        group[2] += row["leakage"]
        if row["kind"] == "sram":
            group[3] += allowance.get(row["master"], 0.0)
    names = [name for name in (order or sorted(groups)) if name in groups and name != "unattributed"]
    names += [name for name in sorted(groups) if name not in names and name != "unattributed"]
    names.append("unattributed")
    body = []
    for name in names:
        count, dynamic, leakage, extra = groups.get(name, [0, 0.0, 0.0, 0.0])
        body.append([name, f"{count:,}", f"{dynamic:.3f}", f"{leakage:.3f}", f"{extra:.3f}",
                     f"{dynamic + leakage + extra:.3f}"])
    total = sum(dynamic + leakage + extra for _, dynamic, leakage, extra in groups.values())
    return body, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="power run folder with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", help="sign-off configuration holding power.macro_mw")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as stream:
            figures = json.load(stream)["figures"]
        power = read_instances(f"{args.run}/power/instances.tsv")
        allowance = macro_allowances(args.config)
        directions = read_pin_directions(args.lef)
        cells, nets = read_def(args.def_file)
        design = Design(cells, nets, directions)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    rows = attribute(design, power)
    title = args.title or args.run
    reported = figures["power_mw"]

    # by class
    classes = collections.defaultdict(lambda: [0, 0.0])
    allowed = 0.0
    sram_count = 0
    for row in rows.values():
        name = {"clock": "clock network", "sequential": "sequential", "combinational": "combinational",
                "sram": "SRAM model", "no logic": "fillers and taps"}.get(row["kind"], "unattributed")
        classes[name][0] += 1
        classes[name][1] += row["dynamic"]
        classes["leakage"][1] += row["leakage"]
        if row["kind"] == "sram":
            sram_count += 1
            allowed += allowance.get(row["master"], 0.0)
    classes["SRAM allowance"] = [sram_count, allowed]
    order = ["clock network", "sequential", "combinational", "SRAM model", "SRAM allowance", "leakage",
             "fillers and taps", "unattributed"]
    total = sum(classes[name][1] for name in order)
    body = [[name, f"{classes[name][0]:,}" if name != "leakage" else "", f"{classes[name][1]:.3f}",
             f"{100 * classes[name][1] / total:.1f}" if total else ""] for name in order]
    body.append(["total", f"{len(rows):,}", f"{total:.3f}", "100.0"])
    print(list_table(f"{title}: power by class (mW)", ["Class", "Cells", "Power", "Share (%)"], body))

    header = ["", "Cells", "Dynamic", "Leakage", "SRAM allowance", "Total"]
    body, domain_total = grouped(rows, "domain", allowance, list(CLOCK_PORTS))
    print(list_table(f"{title}: power by clock domain (mW)", ["Domain"] + header[1:], body))
    body, unit_total = grouped(rows, "unit", allowance)
    print(list_table(f"{title}: power by unit (mW)", ["Unit"] + header[1:], body))

    print("Registers, SRAMs and clock cells belong to the functional clock port whose tree reaches their "
          "clock pin (scan_clk where none does). A combinational cell belongs to the domain, and a cell "
          "without a unit in its name to the unit, of the nearest register or named cell that its output "
          "reaches, a tie going to the earlier root; a cell that reaches none takes the unit of its driver.")
    print()

    failed = False
    for name, value in (("class", total), ("domain", domain_total), ("unit", unit_total)):
        if abs(value - reported) > TOLERANCE * reported:
            print(f"FAIL power breakdown: the {name} table adds up to {value:.3f} mW against the run's "
                  f"{reported:.3f} mW")
            failed = True
    if failed:
        return 1
    print(f"PASS power breakdown: every table adds up to {total:.3f} mW, the run's {reported:.3f} mW "
          f"within {100 * TOLERANCE:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
