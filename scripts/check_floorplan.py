#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")


def plain(name):
    return name.replace("\\", "")


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
    settings = {}
    words = tcl_words(text)
    index = 0
    while index < len(words):
        if words[index] == "set" and index + 2 < len(words):
            settings[words[index + 1]] = words[index + 2]
            index += 3
        else:
            index += 1
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "class": ""}
            elif name and fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = fields[1]
            elif name and fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif name and fields[0] == "PIN":
                pin = fields[1]
            elif name and pin and fields[0] == "DIRECTION" and fields[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    return masters


def def_sections(path):
    sections = {}
    current = None
    header = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if current is None and fields[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            current = fields[0]
            sections[current] = []
            continue
        if current and fields[0] == "END" and len(fields) > 1 and fields[1] == current:
            current = None
            continue
        if current:
            sections[current].append(line)
        else:
            header.append(line)
    statements = {key: " ".join(value).split(";") for key, value in sections.items()}
    return "".join(header), statements


def read_def(path):
    header, sections = def_sections(path)
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [float(value) / dbu for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]

    components = {}
    for statement in sections.get("COMPONENTS", []):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[plain(fields[1])] = {
            "master": fields[2],
            "location": (float(place.group(2)) / dbu, float(place.group(3)) / dbu) if place else None,
            "orientation": place.group(4) if place else None,
        }

    pins = {}
    for statement in sections.get("PINS", []):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        if "SPECIAL" in fields:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[plain(fields[1])] = {
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
            "location": (float(place.group(2)) / dbu, float(place.group(3)) / dbu) if place else None,
        }

    nets = {}
    for statement in sections.get("NETS", []):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        connections = [(plain(instance), pin) for instance, pin in
                       re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
        nets[plain(fields[1])] = {"connections": connections, "layers": layers}

    blockages = [tuple(float(value) / dbu for value in box) for box in
                 re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            " ".join(sections.get("BLOCKAGES", [])))]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, design, settings, masters):
        self.design = design
        self.settings = settings
        self.masters = masters
        self.failures = []
        self.notes = []

    def fail(self, message, key=None):
        self.failures.append((key, message))

    def number(self, name):
        return float(self.settings[name])

    def size(self, name):
        master = self.design["components"][name]["master"]
        if master not in self.masters:
            raise SystemExit(f"check_floorplan: no LEF for {master}")
        width, height = self.masters[master]["size"]
        if ORIENTATION.get(self.design["components"][name]["orientation"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
            return height, width
        return width, height

    def box(self, name):
        x, y = self.design["components"][name]["location"]
        width, height = self.size(name)
        return x, y, x + width, y + height

    def core(self):
        lx, ly, ux, uy = self.design["die"]
        margin_x = self.number("core_margin_x")
        margin_y = self.number("core_margin_y")
        return lx + margin_x, ly + margin_y, ux - margin_x, uy - margin_y

    def macros(self, master):
        return sorted((name for name, component in self.design["components"].items()
                       if component["master"] == master),
                      key=lambda name: [int(part) if part.isdigit() else part
                                        for part in re.split(r"(\d+)", name)])

    def check_outline(self):
        lx, ly, ux, uy = self.design["die"]
        width, height = ux - lx, uy - ly
        aspect = self.number("core_aspect")
        if width <= height:
            self.fail(f"outline {width:.2f} x {height:.2f} um: the long side is not west to east")
        if abs(width / height - aspect) > 0.01 * aspect:
            self.fail(f"outline {width:.2f} x {height:.2f} um: ratio {width / height:.3f}, not {aspect:g}:1")
        self.notes.append(f"outline {width:.3f} x {height:.3f} um")

    def check_utilization(self, routed=False):
        core_lx, core_ly, core_ux, core_uy = self.core()
        core_area = (core_ux - core_lx) * (core_uy - core_ly)
        area = 0.0
        for name, component in self.design["components"].items():
            if component["location"] is None:
                self.fail(f"{name} is not placed")
                continue
            if routed and component["master"].startswith("FILLER"):
                continue
            width, height = self.size(name)
            area += width * height
        utilization = 100.0 * area / core_area
        target = 100.0 * self.number("target_utilization")
        self.notes.append(f"utilization {utilization:.2f}% of a {core_area:.0f} um2 core")
        # the target holds at the stitched placement, before the trees and repair
        if routed:
            return
        if abs(utilization - target) > 1.0:
            self.fail(f"utilization {utilization:.2f}% is off the target {target:.0f}% by more than 1 point",
                      key="utilization")

    def check_macros(self):
        core_lx, core_ly, core_ux, core_uy = self.core()
        lane = self.macros(self.settings["lane_buffer_master"])
        bank = self.macros(self.settings["chunk_bank_master"])
        interleave = self.macros(self.settings["interleave_master"])
        for group, found in (("lane buffers", lane), ("chunk banks", bank), ("interleave buffers", interleave)):
            if len(found) != 4:
                self.fail(f"{len(found)} {group}, not 4")
        expected = ([(name, "MY", "east") for name in lane]
                    + [(name, "MY" if index % 2 == 0 else "R0", "east" if index % 2 == 0 else "west")
                       for index, name in enumerate(bank)]
                    + [(name, "R0", "west") for name in interleave])
        row = []
        for name, orientation, pin_side in expected:
            component = self.design["components"][name]
            if component["location"] is None:
                self.fail(f"macro {name} is not placed")
                continue
            lx, ly, ux, uy = self.box(name)
            actual = ORIENTATION.get(component["orientation"], component["orientation"])
            if actual != orientation:
                self.fail(f"macro {name} is {actual}, not {orientation} with its pins to the {pin_side}")
            if not -1e-6 <= core_uy - uy <= 0.05:
                self.fail(f"macro {name} tops out at {uy:.3f} um, not flush with the north core edge {core_uy:.3f}")
            if lx < core_lx - 1e-6 or ux > core_ux + 1e-6:
                self.fail(f"macro {name} lies outside the core")
            row.append((name, lx, ux, pin_side))
        for (west_name, _, west_ux, _), (east_name, east_lx, _, _) in zip(row, row[1:]):
            if east_lx < west_ux - 1e-6:
                self.fail(f"macro {east_name} is not east of {west_name}: out of data-flow order or overlapping")
        channel_min = self.number("pin_channel_min")
        narrowest = None
        for index, (name, lx, ux, pin_side) in enumerate(row):
            if pin_side == "east":
                limit = row[index + 1][1] if index + 1 < len(row) else core_ux
                channel = limit - ux
            else:
                limit = row[index - 1][2] if index > 0 else core_lx
                channel = lx - limit
            narrowest = channel if narrowest is None else min(narrowest, channel)
            if channel < channel_min - 1e-6:
                self.fail(f"pin channel of {name} is {channel:.2f} um, under {channel_min:g} um")
        if narrowest is not None:
            self.notes.append(f"narrowest pin channel {narrowest:.2f} um")
        return row

    def check_keepouts(self, row):
        halo_x = self.number("macro_halo_x")
        halo_y = self.number("macro_halo_y")
        zones = []
        for name, _, _, _ in row:
            lx, ly, ux, uy = self.box(name)
            zones.append((name, lx - halo_x, ly - halo_y, ux + halo_x, uy + halo_y))
        macro_names = {name for name, _, _, _ in row}
        intruders = 0
        for name, component in self.design["components"].items():
            if name in macro_names or component["location"] is None:
                continue
            lx, ly, ux, uy = self.box(name)
            for macro, zone_lx, zone_ly, zone_ux, zone_uy in zones:
                if lx < zone_ux - 1e-6 and ux > zone_lx + 1e-6 and ly < zone_uy - 1e-6 and uy > zone_ly + 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"{name} lies in the keep-out of {macro}")
        if intruders > 5:
            self.fail(f"{intruders} cells in all lie in macro keep-outs")

    def check_pins(self, row):
        lx, ly, ux, uy = self.design["die"]
        core_lx, core_ly, core_ux, core_uy = self.core()
        middle = (core_ly + core_uy) / 2.0
        width = core_ux - core_lx
        names = [name for name, _, _, _ in row]
        lane = self.macros(self.settings["lane_buffer_master"])
        bank = self.macros(self.settings["chunk_bank_master"])
        gap_lx = max(self.box(name)[2] for name in lane) if lane else core_lx
        gap_ux = min(self.box(name)[0] for name in bank) if bank else core_ux
        parts = {
            "west_upper": ("west", lambda x, y: y >= middle - 1e-6),
            "west_lower": ("west", lambda x, y: y <= middle + 1e-6),
            "east_upper": ("east", lambda x, y: y >= middle - 1e-6),
            "east_lower": ("east", lambda x, y: y <= middle + 1e-6),
            "north_gap": ("north", lambda x, y: gap_lx - 1e-6 <= x <= gap_ux + 1e-6),
        }
        south = tcl_words(self.settings["south_parts"])
        for part, shares in zip(south[0::2], south[1::2]):
            low, high = (float(value) for value in tcl_words(shares))
            parts[part] = ("south", lambda x, y, low=low, high=high:
                           core_lx + low * width - 1e-6 <= x <= core_lx + high * width + 1e-6)
        groups = tcl_words(self.settings["pin_groups"])
        placed = 0
        for part, patterns in zip(groups[0::2], groups[1::2]):
            edge, inside = parts[part]
            for pattern in tcl_words(patterns):
                matched = [name for name in self.design["pins"] if fnmatch.fnmatchcase(name, pattern)]
                if not matched:
                    self.fail(f"no pin matches {pattern} of {part}")
                for name in matched:
                    location = self.design["pins"][name]["location"]
                    if location is None:
                        self.fail(f"pin {name} is not placed")
                        continue
                    x, y = location
                    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
                    actual = min(distances, key=distances.get)
                    if actual != edge:
                        self.fail(f"pin {name} is on the {actual} edge, not the {edge} edge ({part})")
                    elif not inside(x, y):
                        self.fail(f"pin {name} at ({x:.2f}, {y:.2f}) is outside its part of the edge ({part})")
                    placed += 1
        self.notes.append(f"{placed} pins on their edges")

    def check_layers(self):
        top = int(re.fullmatch(r"M\d+-M(\d+)", self.settings["signal_layers"]).group(1))
        limit = int(self.settings["top_signal_layer"].lstrip("M"))
        if top > limit:
            self.fail(f"the flow routes signals up to M{top}, above {self.settings['top_signal_layer']}")
        for name, pin in self.design["pins"].items():
            for layer in pin["layers"]:
                number = layer_number(layer)
                if number is None or number > limit:
                    self.fail(f"signal pin {name} is on {layer}")
        for name, net in self.design["nets"].items():
            for layer in net["layers"]:
                number = layer_number(layer)
                if number is not None and number > limit:
                    self.fail(f"signal net {name} is routed on {layer}")

    def check_scan(self):
        components = self.design["components"]
        driver = {}
        for net_name, net in self.design["nets"].items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    continue
                master = self.masters.get(components.get(instance, {}).get("master"), {})
                if pin in master.get("outputs", ()):
                    driver[net_name] = (instance, pin)
        net_of = {}
        pin_net = {}
        port_of_net = {}
        for net_name, net in self.design["nets"].items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    pin_net[pin] = net_name
                    port_of_net.setdefault(net_name, []).append(pin)
                else:
                    net_of[(instance, pin)] = net_name

        excluded = tcl_words(self.settings["scan_excluded"])
        no_end = tcl_words(self.settings["scan_no_chain_end"])
        count = int(self.settings["scan_chain_count"])
        on_chains = {}
        lengths = []
        latches = 0
        wire = 0.0
        for chain in range(count):
            port = f"scan_out[{chain}]"
            if port not in pin_net:
                self.fail(f"no port {port}")
                continue
            net = pin_net[port]
            flops = []
            latch = None
            reached = None
            receiver = self.design["pins"][port]["location"]
            for _ in range(1000000):
                ports = [name for name in port_of_net.get(net, []) if name.startswith("scan_in[")]
                if ports:
                    reached = ports[0]
                    location = self.design["pins"][reached]["location"]
                    if location and receiver:
                        wire += abs(location[0] - receiver[0]) + abs(location[1] - receiver[1])
                    break
                if net not in driver:
                    break
                instance, pin = driver[net]
                master = components[instance]["master"]
                location = components[instance]["location"]
                if location and receiver:
                    wire += abs(location[0] - receiver[0]) + abs(location[1] - receiver[1])
                receiver = location
                if SCAN_FLOP.match(master) and pin == "QN":
                    if latch and any(fnmatch.fnmatchcase(instance, pattern) for pattern in no_end):
                        self.fail(f"scan chain {chain}: the synchronizer first stage {instance} "
                                  f"drives the lockup latch {latch}")
                    latch = None
                    flops.append(instance)
                    net = net_of.get((instance, "SI"))
                elif LOCKUP.match(master) and pin == "Q":
                    latch = instance
                    latches += 1
                    net = net_of.get((instance, "D"))
                elif PASS_THROUGH.match(master):
                    net = net_of.get((instance, "A"))
                else:
                    self.fail(f"scan chain {chain} runs into {instance} ({master}/{pin})")
                    break
                if net is None:
                    self.fail(f"scan chain {chain} is open at {instance}")
                    break
            if reached != f"scan_in[{chain}]":
                self.fail(f"scan chain {chain} from {port} reaches {reached or 'no scan input'}, not scan_in[{chain}]")
            lengths.append(len(flops))
            if flops and any(fnmatch.fnmatchcase(flops[0], pattern) for pattern in no_end):
                self.fail(f"scan chain {chain} ends on the synchronizer first stage {flops[0]}")
            for flop in flops:
                if flop in on_chains:
                    self.fail(f"{flop} is on chains {on_chains[flop]} and {chain}")
                on_chains[flop] = chain
                if any(fnmatch.fnmatchcase(flop, pattern) for pattern in excluded):
                    self.fail(f"scan chain {chain} runs through the excluded register {flop}")
        for name, component in components.items():
            if SCAN_FLOP.match(component["master"]) and name not in on_chains:
                self.fail(f"scan flop {name} is on no chain")
        if lengths:
            limit = self.number("scan_chain_balance") * sum(lengths) / len(lengths)
            for chain, length in enumerate(lengths):
                if length > limit + 1e-9:
                    self.fail(f"scan chain {chain} holds {length} flops, over {limit:.1f} "
                              f"({self.settings['scan_chain_balance']} times the mean)")
            self.notes.append(f"{len(lengths)} scan chains of {min(lengths)} to {max(lengths)} flops "
                              f"(limit {limit:.1f}), {latches} lockup latches")
            self.notes.append(f"scan links {wire:.0f} um, cell to cell by location")

    def run(self, routed=False):
        self.check_outline()
        self.check_utilization(routed)
        row = self.check_macros()
        self.check_keepouts(row)
        self.check_pins(row)
        self.check_layers()
        self.check_scan()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a filled layout: utilization without fill, noted but not judged")
    parser.add_argument("--pending", help="the project's list of open items, whose keys stay open rather than fail")
    arguments = parser.parse_args()

    checker = Checker(read_def(arguments.def_file), read_settings(arguments.settings), read_lef(arguments.lef))
    checker.run(arguments.routed)
    for note in checker.notes:
        print(f"note: {note}")
    listed = set()
    if arguments.pending:
        with open(arguments.pending) as pending:
            listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
    failures = [message for key, message in checker.failures if key not in listed]
    for key, message in checker.failures:
        print(f"{'OPEN' if key in listed else 'FAIL'}: {message}" + (f" (listed as {key})" if key in listed else ""))
    if failures:
        print(f"floorplan check: {len(failures)} failures in {arguments.def_file}")
        return 1
    if checker.failures:
        print(f"floorplan check: open, {len(checker.failures)} listed items in {arguments.def_file}")
        return 0
    print(f"floorplan check: pass, {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
