"""Fan-in cones of the changed registers, from the resynthesized netlist, as a
patch for the routed database that the ECO starts from."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
GENERATED = re.compile(r"^_\d+_$")


def read_registers(path):
    """Changed and new registers, and registers that only the new netlist
    names differently ("NEW was OLD")."""
    names = []
    renamed = {}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if len(words) == 3 and words[1] == "was":
            renamed[words[0]] = words[2]
        elif len(words) == 1:
            names.append(words[0])
        elif words:
            raise SystemExit(f"eco cones: {path}: cannot read '{line.strip()}'")
    if not names:
        raise SystemExit(f"eco cones: {path} lists no register")
    return names, renamed


def read_directions(lef_files):
    """Output pins and class of every LEF macro."""
    outputs = {}
    blocks = set()
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return outputs, blocks


def read_components(def_path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    components = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if inside:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    if not components:
        raise SystemExit(f"eco cones: {def_path} has no components")
    return components


def register_name(instance):
    """RTL name of a register instance, without the synthesis suffix."""
    return instance.split("$", 1)[0]


class Patch:
    def __init__(self, netlist, components, outputs, blocks, prefix):
        self.netlist = netlist
        self.components = components
        self.outputs = outputs
        self.blocks = blocks
        self.prefix = prefix
        self.driver = {}
        for instance, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if pin in outputs.get(master, ()):
                    for net in nets:
                        self.driver[net] = (instance, pin)
        self.aliases = {target: source for target, source in netlist.assigns}
        self.new_registers = set()
        self.cells = {}
        self.nets = {}
        self.ties = {}

    def is_boundary(self, instance):
        master = self.netlist.instances[instance][0]
        if instance in self.new_registers:
            return True
        if SEQUENTIAL.match(master) or master in self.blocks:
            if instance not in self.components:
                raise SystemExit(f"eco cones: register {instance} is neither in the start layout nor listed")
            return True
        if not GENERATED.match(instance):
            if instance not in self.components:
                raise SystemExit(f"eco cones: instantiated cell {instance} is not in the start layout")
            return True
        return False

    # A cone stops at a register, macro or instantiated cell that the start
    # layout holds under the same name, at a new register, or at a port. Gate
    # and net names of the two netlists do not match, so every cone cell and
    # net is created anew under the patch's prefix.
    def reference(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        if re.fullmatch(r"\d*'[bB][01]|[01]", net):
            return ["const", net[-1]]
        if net in self.netlist.ports and net not in self.driver:
            return ["port", net]
        if "[" in net and net.split("[")[0] in self.netlist.ports and net not in self.driver:
            return ["port", net]
        if net not in self.driver:
            raise SystemExit(f"eco cones: net {net} has no driver")
        instance, pin = self.driver[net]
        if self.is_boundary(instance):
            if instance in self.new_registers:
                return ["new", self.net_name(net)]
            return ["pin", instance, pin]
        self.add_cell(instance)
        return ["new", self.net_name(net)]

    def net_name(self, net):
        if net not in self.nets:
            self.nets[net] = f"{self.prefix}net_{len(self.nets)}"
        return self.nets[net]

    def add_cell(self, instance):
        if instance in self.cells:
            return
        master, pins = self.netlist.instances[instance]
        name = f"{self.prefix}{instance.strip('_')}"
        if name in self.components:
            raise SystemExit(f"eco cones: {name} is already in the start layout")
        self.cells[instance] = (name, master, {})
        connections = {}
        for pin, nets in pins.items():
            if len(nets) != 1:
                raise SystemExit(f"eco cones: pin {instance}/{pin} has {len(nets)} nets")
            if pin in self.outputs.get(master, ()):
                connections[pin] = ["new", self.net_name(nets[0])]
            else:
                connections[pin] = self.reference(nets[0])
        self.cells[instance] = (name, master, connections)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="resynthesized netlist")
    parser.add_argument("start_def", help="DEF of the start layout")
    parser.add_argument("--registers", required=True, help="list of changed and new registers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True, help="patch for the layout stage")
    arguments = parser.parse_args()

    netlist = verilog_netlist.read(arguments.netlist, arguments.top)
    components = read_components(arguments.start_def)
    outputs, blocks = read_directions(arguments.lef)
    patch = Patch(netlist, components, outputs, blocks, arguments.prefix)

    registers, renamed = read_registers(arguments.registers)

    # A register that the new netlist names differently (a one-bit synchronizer
    # that became a bus) takes its name in the start layout.
    start_registers = {}
    for instance, master in components.items():
        if SEQUENTIAL.match(master):
            start_registers.setdefault(register_name(instance), []).append(instance)
    for new_name, old_name in renamed.items():
        found = [instance for instance in netlist.instances if register_name(instance) == new_name]
        old = start_registers.get(old_name, [])
        if len(found) != 1 or len(old) != 1:
            raise SystemExit(f"eco cones: {new_name} was {old_name}: {len(found)} and {len(old)} instances")
        netlist.instances[old[0]] = netlist.instances.pop(found[0])
        for net, (instance, pin) in list(patch.driver.items()):
            if instance == found[0]:
                patch.driver[net] = (old[0], pin)

    # the listed registers as the new netlist names them
    by_rtl_name = {}
    for instance, (master, _) in netlist.instances.items():
        if SEQUENTIAL.match(master):
            by_rtl_name.setdefault(register_name(instance), []).append(instance)
    changed = []
    for name in registers:
        found = by_rtl_name.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"eco cones: register {name} matches {len(found)} instances of the netlist")
        changed.append(found[0])
    new = [instance for instance in changed if instance not in components]
    patch.new_registers.update(new)

    # every other register of the new netlist must stand in the start layout
    for instance, (master, _) in netlist.instances.items():
        if SEQUENTIAL.match(master) and instance not in components and instance not in new:
            raise SystemExit(f"eco cones: register {instance} is new but not listed")

    # cones of the D inputs
    drives = []
    for instance in changed:
        master, pins = netlist.instances[instance]
        drives.append((instance, patch.reference(pins["D"][0])))

    # New registers take the clock, scan enable and chain place of a register
    # of the same instance in the start layout, a changed one where there is
    # one.
    lines = []
    for instance in new:
        master, pins = netlist.instances[instance]
        parent = instance.rsplit("/", 1)[0]
        neighbours = [other for other in changed if other not in new and other.rsplit("/", 1)[0] == parent]
        neighbours += sorted(other for names in start_registers.values() for other in names
                             if other.rsplit("/", 1)[0] == parent and other not in neighbours)
        if not neighbours:
            raise SystemExit(f"eco cones: new register {instance} has no neighbour in {parent}")
        output = patch.net_name(pins["QN"][0]) if pins.get("QN") else ""
        lines.append(["register", instance, master, neighbours[0], output])
    for name, master, connections in patch.cells.values():
        lines.append(["cell", name, master])
    for name, master, connections in patch.cells.values():
        for pin, reference in sorted(connections.items()):
            lines.append(["connect", name, pin, *reference])
    for instance, reference in drives:
        lines.append(["drive", instance, *reference])

    with open(arguments.output, "w") as file:
        for line in lines:
            file.write(" ".join(line) + "\n")
    print(f"eco cones: {len(changed)} registers, {len(new)} new, {len(patch.cells)} cells, "
          f"{len(patch.nets)} nets")


if __name__ == "__main__":
    main()
