#!/usr/bin/env python3
"""Metal-only ECO onto spare cells, in two steps.

cones: takes the fan-in cones of the listed registers from the resynthesized
netlist, bounded by registers, macros, instantiated cells and ports that the
start layout holds under the same name, and writes them as one module of
plain logic for mapping onto the spare kinds alone.

assign: gives each mapped gate and each new register the nearest free spare
of its kind within reach of the cone, and writes the connections that the
layout stage makes.
"""
import argparse
import gzip
import json
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
GENERATED = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_c(\d+)_(\S+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONSTANT = re.compile(r"^\d*'[bB]([01])$|^([01])$")


def fail(message):
    print(f"FAIL eco: {message}")
    raise SystemExit(1)


def register_name(instance):
    """RTL name of a register instance, without the synthesis suffix."""
    return instance.split("$", 1)[0]


def read_points(path):
    registers = []
    straps = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) == 2 and words[0] == "register":
            registers.append(words[1])
        elif len(words) == 2 and words[0] == "strap":
            straps.append(words[1])
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
    if not registers and not straps:
        fail(f"{path} lists no register and no strap")
    return registers, straps


def read_lef(paths):
    """Output pins of every macro, and which macros are blocks."""
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs, blocks


def read_functions(paths):
    """Output pin functions of every Liberty cell, as Verilog expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                following = body[pin.end():pin.end() + 3000]
                stop = re.search(r"\bpin\s*\(", following)
                chunk = following[:stop.start()] if stop else following
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function and re.search(r"direction\s*:\s*output", chunk):
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions.setdefault(name, pins)
    return functions


def verilog_expression(function, inputs):
    """A Liberty function with its pin names replaced by the given nets."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")

    def net(match):
        name = match.group(0)
        if name not in inputs:
            fail(f"function '{function}' names pin {name}, which the cell has not connected")
        return inputs[name]

    return re.sub(r"\b[A-Za-z][A-Za-z0-9_]*\b", net, text)


def read_def(path):
    """Placed components, the net of each instance pin, and the nets of ports."""
    units = 1000.0
    components = {}
    pin_nets = defaultdict(dict)
    port_nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1].replace("\\", "")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    if net is None:
                        continue
                    if instance == "PIN":
                        port_nets[net] = pin.replace("\\", "")
                    else:
                        pin_nets[instance.replace("\\", "")][pin] = net
    if not components:
        fail(f"{path} has no placed components")
    return components, pin_nets, port_nets


def python_function(function):
    """A Liberty function as a Python expression over bit vectors; MASK is all ones."""
    return function.replace("!", "MASK ^ ").replace("*", "&").replace("+", "|")


class Logic:
    """Bit-vector values of nets over the boundary variables, in one netlist."""

    def __init__(self, functions, boundary, inputs_of, width):
        self.functions = functions
        self.boundary = boundary
        self.inputs_of = inputs_of
        self.mask = (1 << width) - 1
        self.values = {}

    def value(self, net, variables, depth=0):
        if net in self.values:
            return self.values[net]
        if depth > 400:
            return None
        key = self.boundary(net)
        if key is not None:
            if key[0] == "const":
                result = self.mask if key[1] == "1" else 0
            else:
                result = variables.get(json.dumps(key))
            self.values[net] = result
            return result
        instance, pin, master, inputs = self.inputs_of(net)
        arguments = {"MASK": self.mask}
        for name, source in inputs.items():
            argument = self.value(source, variables, depth + 1)
            if argument is None:
                self.values[net] = None
                return None
            arguments[name] = argument
        result = eval(python_function(self.functions[master][pin]), {"__builtins__": {}}, arguments) & self.mask
        self.values[net] = result
        return result


class Cones:
    def __init__(self, netlist, components, outputs, blocks, functions):
        self.netlist = netlist
        self.components = components
        self.outputs = outputs
        self.blocks = blocks
        self.functions = functions
        self.driver = {}
        for instance, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if pin in outputs.get(master, ()):
                    for net in nets:
                        self.driver[net] = (instance, pin)
        self.aliases = {target: source for target, source in netlist.assigns}
        self.new_registers = set()
        self.renamed = {}
        self.cells = set()

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def start_name(self, instance):
        return self.renamed.get(instance, instance)

    def is_boundary(self, instance):
        master = self.netlist.instances[instance][0]
        if instance in self.new_registers:
            return True
        if SEQUENTIAL.match(master) or master in self.blocks:
            if self.start_name(instance) not in self.components:
                fail(f"register {instance} is neither in the start layout nor listed")
            return True
        if not GENERATED.match(instance):
            if instance not in self.components:
                fail(f"instantiated cell {instance} is not in the start layout")
            return True
        return False

    def boundary_key(self, net):
        """The boundary that a net of the new netlist stands for, or None for cone logic."""
        net = self.resolve(net)
        constant = CONSTANT.match(net)
        if constant:
            return ["const", constant.group(1) or constant.group(2)]
        base = net.split("[")[0]
        if net not in self.driver and (net in self.netlist.ports or base in self.netlist.ports):
            return ["port", net]
        if net not in self.driver:
            fail(f"net {net} has no driver")
        instance, pin = self.driver[net]
        if self.is_boundary(instance):
            if instance in self.new_registers:
                return ["new_register", instance]
            return ["pin", self.start_name(instance), pin]
        return None

    def inputs_of(self, net):
        net = self.resolve(net)
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        if master not in self.functions or pin not in self.functions[master]:
            fail(f"cell {instance} ({master}) has no function for {pin} in the Liberty files")
        inputs = {}
        for name, nets in pins.items():
            if name not in self.outputs.get(master, ()):
                if len(nets) != 1:
                    fail(f"pin {instance}/{name} has {len(nets)} nets")
                inputs[name] = self.resolve(nets[0])
        return instance, pin, master, inputs

    def collect(self, net, keys, nets):
        """Boundary keys and cone nets behind a net of the new netlist."""
        net = self.resolve(net)
        if net in nets:
            return
        key = self.boundary_key(net)
        if key is not None:
            if key[0] != "const":
                keys.add(json.dumps(key))
            return
        nets.add(net)
        instance, _, _, inputs = self.inputs_of(net)
        self.cells.add(instance)
        for source in inputs.values():
            self.collect(source, keys, nets)


class StartCones:
    """Cones of the start layout's netlist, read from its DEF."""

    def __init__(self, components, pin_nets, port_nets, outputs, blocks, functions, kept_names):
        self.components = components
        self.port_nets = port_nets
        self.functions = functions
        self.outputs = outputs
        self.blocks = blocks
        self.kept_names = kept_names
        self.pins = pin_nets
        self.driver = {}
        for instance, pins in pin_nets.items():
            master = components.get(instance, (None,))[0]
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (instance, pin)

    def boundary_key(self, net):
        if net not in self.driver:
            if net in self.port_nets:
                return ["port", self.port_nets[net]]
            return ["undriven", net]
        instance, pin = self.driver[net]
        master = self.components[instance][0]
        if master.startswith("TIEHI"):
            return ["const", "1"]
        if master.startswith("TIELO"):
            return ["const", "0"]
        if (SEQUENTIAL.match(master) or master in self.blocks or instance in self.kept_names
                or master not in self.functions):
            return ["pin", instance, pin]
        return None

    def inputs_of(self, net):
        instance, pin = self.driver[net]
        master = self.components[instance][0]
        inputs = {name: source for name, source in self.pins[instance].items()
                  if name not in self.outputs.get(master, ())}
        return instance, pin, master, inputs

    def collect(self, net, keys, nets, limit):
        if net in nets or len(nets) >= limit:
            return
        key = self.boundary_key(net)
        if key is not None:
            if key[0] not in ("const", "undriven"):
                keys.add(json.dumps(key))
            return
        nets.add(net)
        _, _, _, inputs = self.inputs_of(net)
        for source in inputs.values():
            self.collect(source, keys, nets, limit)


def cones(args):
    netlist = verilog_netlist.read(args.netlist, args.top)
    components, pin_nets, port_nets = read_def(args.start_def)
    outputs, blocks = read_lef(args.lef)
    functions = read_functions(args.liberty)
    registers, straps = read_points(args.points)
    cone = Cones(netlist, components, outputs, blocks, functions)

    # Registers by their RTL name. Synthesis names a register after its kind
    # too, so an added enable or reset renames it; such a register keeps the
    # start layout's cell.
    start_registers = defaultdict(list)
    for instance, (master, _, _) in components.items():
        if SEQUENTIAL.match(master):
            start_registers[register_name(instance)].append(instance)
    by_rtl_name = defaultdict(list)
    for instance, (master, _) in netlist.instances.items():
        if SEQUENTIAL.match(master):
            by_rtl_name[register_name(instance)].append(instance)
            if instance not in components and len(start_registers.get(register_name(instance), [])) == 1:
                cone.renamed[instance] = start_registers[register_name(instance)][0]
    changed = []
    for name in registers:
        found = by_rtl_name.get(name, [])
        if len(found) != 1:
            fail(f"register {name} matches {len(found)} registers of the resynthesized netlist")
        changed.append(found[0])
    new = [instance for instance in changed if cone.start_name(instance) not in components]
    cone.new_registers.update(new)
    for instance, (master, _) in netlist.instances.items():
        if SEQUENTIAL.match(master) and cone.start_name(instance) not in components and instance not in new:
            fail(f"register {instance} is new but not listed")

    # A register that gains or loses an asynchronous set or reset needs
    # another cell: a spare of the new kind takes its place, and the old
    # cell's loads move to the spare, but for its scan chain successor.
    replaces = {}
    for instance in list(changed):
        if instance in new:
            continue
        start_name = cone.start_name(instance)
        start_master = components[start_name][0]
        master = netlist.instances[instance][0]
        if ("ASR" in start_master) != ("ASR" in master):
            replaces[instance] = start_name
            cone.renamed.pop(instance, None)
            new.append(instance)
            cone.new_registers.add(instance)

    # the nets that the cones drive: D inputs, and set and reset of new registers
    endpoints = []
    for instance in changed:
        endpoints.append((instance, "D", netlist.instances[instance][1]["D"][0]))
    for instance in new:
        pins = netlist.instances[instance][1]
        for pin in ("SETN", "RESETN"):
            if pin in pins:
                endpoints.append((instance, pin, pins[pin][0]))
    keys = set()
    new_nets = set()
    for _, _, net in endpoints:
        cone.collect(net, keys, new_nets)

    # the start layout's cones of the same registers, whose nets the new logic may reuse
    kept_names = {instance for instance in netlist.instances if not GENERATED.match(instance)}
    start = StartCones(components, pin_nets, port_nets, outputs, blocks, functions, kept_names)
    start_nets = set()
    for instance in changed:
        if instance in new:
            continue
        net = pin_nets.get(cone.start_name(instance), {}).get("D")
        if net:
            start.collect(net, keys, start_nets, 2000)

    # Values over the boundary: every pattern where there are up to 16
    # boundary nets, else 4,096 random ones, and then the sign-off
    # equivalence check is the only proof of a reused net.
    variables = sorted(keys)
    exhaustive = len(variables) <= 16
    width = (1 << len(variables)) if exhaustive else 4096
    generator = random.Random(1)
    vectors = {}
    for index, key in enumerate(variables):
        if exhaustive:
            vector = 0
            for pattern in range(width):
                if pattern >> index & 1:
                    vector |= 1 << pattern
        else:
            vector = generator.getrandbits(width)
        vectors[key] = vector
    new_logic = Logic(functions, cone.boundary_key, cone.inputs_of, width)
    start_logic = Logic(functions, start.boundary_key, start.inputs_of, width)
    start_by_value = {}
    for net in sorted(start_nets):
        value = start_logic.value(net, vectors)
        if value is not None and value not in start_by_value:
            start_by_value[value] = net
    mask = (1 << width) - 1

    # the cone module: new logic down to boundaries and to start nets of equal value
    inputs = {}
    statements = []
    names = {}
    reused = set()

    def input_port(key):
        if key not in inputs:
            inputs[key] = f"boundary_{len(inputs)}"
        return inputs[key]

    def expression(net):
        net = cone.resolve(net)
        key = cone.boundary_key(net)
        if key is not None:
            if key[0] == "const":
                return f"1'b{key[1]}"
            return input_port(json.dumps(key))
        if net in names:
            return names[net]
        value = new_logic.value(net, vectors)
        if value is not None and value in start_by_value:
            reused.add(start_by_value[value])
            return input_port(json.dumps(["net", start_by_value[value]]))
        if value is not None and (value ^ mask) in start_by_value:
            reused.add(start_by_value[value ^ mask])
            return f"~{input_port(json.dumps(['net', start_by_value[value ^ mask]]))}"
        instance, pin, master, cell_inputs = cone.inputs_of(net)
        arguments = {pin_name: expression(source) for pin_name, source in cell_inputs.items()}
        names[net] = f"cone_{len(names)}"
        statements.append(f"  assign {names[net]} = {verilog_expression(functions[master][pin], arguments)};")
        return names[net]

    drives = []
    outputs_list = []
    register_inputs = defaultdict(dict)
    for instance, pin, net in endpoints:
        output = f"drive_{len(outputs_list)}"
        statements.append(f"  assign {output} = {expression(net)};")
        outputs_list.append(output)
        if pin == "D":
            drives.append({"register": cone.start_name(instance), "output": output, "new": instance in new})
        else:
            register_inputs[instance][pin] = output
    new_registers = {}
    for instance in new:
        master, pins = netlist.instances[instance]
        clock = pins["CLK"][0]
        siblings = sorted(cone.start_name(other) for other, (_, other_pins) in netlist.instances.items()
                          if other != instance and other_pins.get("CLK") == [clock]
                          and cone.start_name(other) in components)
        if not siblings:
            fail(f"new register {instance} shares its clock with no register of the start layout")
        new_registers[instance] = {"master": master, "inputs": register_inputs[instance],
                                   "clock_siblings": siblings, "replaces": replaces.get(instance)}

    # straps: the tie cell that now drives the strap's loads
    members = defaultdict(int)
    for instance, nets in pin_nets.items():
        for net in nets.values():
            members[net] += 1
    strap_moves = []
    for strap in straps:
        ties = {}
        for tie, pin in (("u_tie_high", "H"), ("u_tie_low", "L")):
            instance = f"{strap}/{tie}"
            if instance not in netlist.instances or instance not in components:
                fail(f"strap {strap} has no {tie} in both netlists")
            net = netlist.instances[instance][1][pin]
            loads = net and any(net[0] in nets for other, (_, other_pins) in netlist.instances.items()
                                if other != instance for nets in other_pins.values())
            ties[tie] = (pin, bool(loads))
        chosen = [tie for tie, (_, loaded) in ties.items() if loaded]
        if len(chosen) != 1:
            fail(f"strap {strap}: {len(chosen)} of its tie cells drive logic in the resynthesized netlist")
        start_pins = [tie for tie, (pin, _) in ties.items()
                      if members.get(pin_nets.get(f"{strap}/{tie}", {}).get(pin), 0) > 1]
        if len(start_pins) != 1:
            fail(f"strap {strap}: {len(start_pins)} of its tie cells drive a net in the start layout")
        source, target = start_pins[0], chosen[0]
        if source == target:
            print(f"eco: strap {strap} already takes {target}")
            continue
        strap_moves.append({"strap": strap, "from": [f"{strap}/{source}", ties[source][0]],
                            "to": [f"{strap}/{target}", ties[target][0]]})

    with open(args.cone, "w") as handle:
        handle.write("module eco_cone (\n")
        handle.write(",\n".join([f"  input wire {name}" for name in inputs.values()] +
                                [f"  output wire {name}" for name in outputs_list]))
        handle.write("\n);\n")
        for name in sorted(names.values()):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(statements) + "\n")
        handle.write("endmodule\n")

    plan = {"inputs": {name: json.loads(key) for key, name in inputs.items()}, "drives": drives,
            "new_registers": new_registers, "straps": strap_moves, "cone_cells": len(cone.cells),
            "new_cells": len(names), "reused_nets": sorted(reused), "boundary": len(variables),
            "exhaustive": exhaustive}
    json.dump(plan, open(args.plan, "w"), indent=1)

    # the spare kinds of plain logic, which alone the mapping may use
    kinds = sorted(set(master for master in read_mix(args.settings).values() if master in functions
                       and not SEQUENTIAL.match(master)))
    with open(args.kinds, "w") as handle:
        handle.write("\n".join(kinds) + "\n")
    print(f"eco cones: {len(changed)} registers ({len(new)} new, {len(replaces)} of them in place of a register "
          f"of another kind, {len(cone.renamed)} renamed by synthesis), "
          f"{len(cone.cells)} cells in the new cones, {len(names)} of them left after reusing {len(reused)} "
          f"start nets ({'every pattern' if exhaustive else '4,096 random patterns'} of {len(variables)} "
          f"boundary nets), {len(strap_moves)} straps moved")


def read_mix(path):
    text = open(path).read()
    match = re.search(r"^set spare_mix \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        fail(f"no spare_mix in {path}")
    mix = {}
    for line in match.group(1).splitlines():
        words = re.match(r"^\s*(\S+)\s+\{([^}]*)\}\s*$", line)
        if not words:
            fail(f"cannot read '{line.strip()}' in spare_mix")
        for name in words.group(2).split():
            mix[name] = words.group(1)
    return mix


def assign(args):
    plan = json.load(open(args.plan))
    components, pin_nets, _ = read_def(args.start_def)
    mix = read_mix(args.settings)
    mapped = verilog_netlist.read(args.mapped, "eco_cone") if plan["drives"] else None
    outputs, _ = read_lef(args.lef)

    # Free spares by kind: a gate with every input on a tie net, a register
    # with its data input on one. The spare registers are clocked and on the
    # scan chains from the start.
    free = defaultdict(list)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match and match.group(2) in mix:
            pins = pin_nets.get(name, {})
            if SEQUENTIAL.match(master):
                tied = pins.get("D", "").startswith("spare_c")
            else:
                tied = all(net.startswith("spare_c") for pin, net in pins.items()
                           if pin not in outputs.get(master, ()))
            if tied:
                free[master].append((name, match.group(1), x, y))

    lines = []
    used = []

    # the nearest free spare of a kind to the places of its cone, within reach of one of them
    def take(master, role, places):
        if not places:
            fail(f"no place to measure the reach of {role} from")
        cx = sum(x for x, _ in places) / len(places)
        cy = sum(y for _, y in places) / len(places)
        candidates = sorted(free.get(master, []), key=lambda spare: (abs(spare[2] - cx) + abs(spare[3] - cy),
                                                                     spare[0]))
        for spare in candidates:
            reach = min(abs(spare[2] - x) + abs(spare[3] - y) for x, y in places)
            if reach <= args.reach:
                free[master].remove(spare)
                used.append((spare[0], master, spare[1], role, reach))
                return spare
        fail(f"no free spare {master} within {args.reach:g} um of the cone for {role}")

    # the mapped cone, with buffers read as wires
    driven = {}
    assigns = dict(mapped.assigns) if mapped else {}
    if mapped:
        for instance, (master, pins) in mapped.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    driven[net[0]] = (instance, pin)

    def resolve(net):
        while True:
            if net in assigns:
                net = assigns[net]
            elif net in driven and mapped.instances[driven[net][0]][0].startswith("BUF"):
                net = mapped.instances[driven[net][0]][1]["A"][0]
            else:
                return net

    def cone_gates(net, gates, places):
        net = resolve(net)
        if net in plan["inputs"]:
            reference = plan["inputs"][net]
            if reference[0] == "pin":
                places.append(components[reference[1]][1:])
            return
        if net not in driven:
            return
        instance = driven[net][0]
        master, pins = mapped.instances[instance]
        if master.startswith("TIE") or instance in gates:
            return
        gates.append(instance)
        for pin, nets in pins.items():
            if pin not in outputs.get(master, ()):
                cone_gates(nets[0], gates, places)

    spare_of = {}
    gate_spare = {}

    def source(net, cluster):
        net = resolve(net)
        constant = CONSTANT.match(net)
        if constant:
            value = constant.group(1) or constant.group(2)
            return f"tie {'high' if value == '1' else 'low'} {cluster}"
        if net in plan["inputs"]:
            reference = plan["inputs"][net]
            if reference[0] == "pin":
                return f"pin {reference[1]} {reference[2]}"
            if reference[0] == "port":
                return f"port {reference[1]}"
            if reference[0] == "new_register":
                return f"pin {spare_of[reference[1]]} QN"
            if reference[0] == "net":
                return f"net {reference[1]}"
            fail(f"unknown boundary {reference}")
        if net not in driven:
            fail(f"mapped net {net} has no driver")
        master = mapped.instances[driven[net][0]][0]
        if master.startswith("TIEHI"):
            return f"tie high {cluster}"
        if master.startswith("TIELO"):
            return f"tie low {cluster}"
        return f"new eco_{net.strip('_').replace('[', '_').replace(']', '')}"

    # new registers at the cell they replace, or at their cone
    for instance, data in sorted(plan["new_registers"].items()):
        master = "DFFASRHQNx1_ASAP7_75t_L" if data["master"].startswith("DFFASRHQN") else "SDFHx1_ASAP7_75t_L"
        if data["master"].startswith(("DFFL", "DHL", "DLL", "ICG")):
            fail(f"new register {instance} is a {data['master']}, which no spare register replaces")
        places = []
        if data.get("replaces"):
            places.append(components[data["replaces"]][1:])
        else:
            output = next((drive["output"] for drive in plan["drives"] if drive["register"] == instance), None)
            if output and mapped:
                cone_gates(output, [], places)
        spare = take(master, f"register {instance}", places)
        spare_of[instance] = spare[0]
        sibling = min(data["clock_siblings"], key=lambda name: (abs(components[name][1] - spare[2])
                                                                + abs(components[name][2] - spare[3]), name))
        lines.append(f"connect {spare[0]} CLK pin {sibling} CLK")
        if data.get("replaces"):
            lines.append(f"move_loads {data['replaces']} QN {spare[0]} QN SI")

    # each endpoint's gates on spares near the endpoint and the cone's boundary cells
    endpoints = []
    for drive in plan["drives"]:
        register = spare_of.get(drive["register"], drive["register"])
        endpoints.append((register, "D", drive["output"]))
    for instance, data in sorted(plan["new_registers"].items()):
        for pin, output in sorted(data["inputs"].items()):
            endpoints.append((spare_of[instance], pin, output))
    for register, pin, output in endpoints:
        gates = []
        places = [components[register][1:]]
        if mapped:
            cone_gates(output, gates, places)
        for instance in gates:
            if instance not in gate_spare:
                gate_spare[instance] = take(mapped.instances[instance][0], f"gate {instance} for {register}/{pin}",
                                            places)
        cluster = SPARE.match(register).group(1) if SPARE.match(register) else None
        connection = source(output, cluster) if mapped else None
        current = pin_nets.get(register, {}).get(pin)
        if connection and not (connection.startswith("tie ") and current and current.startswith("spare_c")
                               and ("high" in connection) == ("high" in current)):
            lines.append(f"connect {register} {pin} {connection}")

    for instance, spare in sorted(gate_spare.items()):
        master, pins = mapped.instances[instance]
        for pin, net in sorted(pins.items(), key=lambda item: item[0] not in outputs.get(master, ())):
            lines.append(f"connect {spare[0]} {pin} {source(net[0], spare[1])}")

    for move in plan["straps"]:
        lines.append(f"move_loads {move['from'][0]} {move['from'][1]} {move['to'][0]} {move['to'][1]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("spare\tkind\tcluster\trole\treach_um\n")
        for spare, master, cluster, role, reach in used:
            handle.write(f"{spare}\t{master}\t{cluster}\t{role}\t{reach:.1f}\n")
    counts = Counter(master for _, master, _, _, _ in used)
    print(f"eco assign: {len(used)} spares ({', '.join(f'{n} {m}' for m, n in sorted(counts.items()))}), "
          f"{len(plan['straps'])} straps, {len(lines)} connections")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cones_parser = commands.add_parser("cones")
    cones_parser.add_argument("netlist")
    cones_parser.add_argument("start_def")
    cones_parser.add_argument("--points", required=True)
    cones_parser.add_argument("--lef", action="append", required=True)
    cones_parser.add_argument("--liberty", action="append", required=True)
    cones_parser.add_argument("--settings", required=True)
    cones_parser.add_argument("--top", required=True)
    cones_parser.add_argument("--cone", required=True)
    cones_parser.add_argument("--plan", required=True)
    cones_parser.add_argument("--kinds", required=True)
    assign_parser = commands.add_parser("assign")
    assign_parser.add_argument("start_def")
    assign_parser.add_argument("--plan", required=True)
    assign_parser.add_argument("--mapped", required=True)
    assign_parser.add_argument("--lef", action="append", required=True)
    assign_parser.add_argument("--settings", required=True)
    assign_parser.add_argument("--reach", type=float, default=24.0)
    assign_parser.add_argument("--out", required=True)
    assign_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "cones":
        cones(args)
    else:
        assign(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
