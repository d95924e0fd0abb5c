#!/usr/bin/env python3
"""Write simulation models for every standard cell that a netlist instantiates."""

import argparse
import re
import sys
from pathlib import Path

import verilog_netlist

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.MULTILINE | re.DOTALL)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule)", re.MULTILINE | re.DOTALL)
PRIMITIVE_USE = re.compile(r"^\s*(altos_\w+)\s*\(", re.MULTILINE)


def kit_blocks(kit_dir):
    modules = {}
    primitives = {}
    # dff.v holds Verilator stand-ins for the flops, which the UDP models cover
    for path in sorted(Path(kit_dir).glob("*.v")):
        if path.name == "dff.v":
            continue
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            target = modules if kind == "module" else primitives
            target.setdefault(name, match.group())
    return modules, primitives


def functional(text, base, flavour):
    """The kit's RVT model renamed to the flavour, without its timing section."""
    text = text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
    text = TIMING.sub("", text)

    # the timing checks drove the delayed copies of the inputs
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    ports = header.group(1).replace(" ", "").split(",") if header else []
    copies = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports
                     if re.search(rf"\bwire\b[^;]*\bdelayed_{port}\b", text))
    text = text.replace("\t// Function\n", f"{copies}\n\t// Function\n", 1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = set()
    for path in args.netlists:
        netlist = verilog_netlist.read(path)
        wanted.update(master for master, _ in netlist.instances.values() if CELL.match(master))

    modules, primitives = kit_blocks(args.kit_dir)
    text = ["`timescale 1ns/1ps\n"]
    missing = []
    used = set()
    for cell in sorted(wanted):
        base, flavour = CELL.match(cell).groups()
        model = modules.get(f"{base}_ASAP7_75t_R")
        if model is None:
            missing.append(cell)
            continue
        model = functional(model, base, flavour)
        used.update(PRIMITIVE_USE.findall(model))
        text.append(model)
    if missing:
        print(f"cell_models: no kit model for {', '.join(missing)}", file=sys.stderr)
        return 1
    for name in sorted(used):
        if name not in primitives:
            print(f"cell_models: no primitive {name}", file=sys.stderr)
            return 1
        text.append(primitives[name])

    Path(args.output).write_text("".join(text))
    print(f"cell_models: {len(wanted)} cells, {len(used)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
