#!/usr/bin/env python3
"""Share of flip-flops behind a functional clock gate, from a flat netlist.

Reads a synthesized (pre-tree) flat Verilog netlist, finds every clock gate
cell and every flip-flop, and counts the flip-flops and SRAM clock pins whose
clock net is driven by a functional gate's output, that is by a gate outside
the clock generation (whose rate gates drive the whole core root). Prints a
table by top-level unit and the totals.

Fails, rather than reporting a share, when the netlist holds no flip-flop or
no functional gate, when a gate lacks its clock input or output, or when a
cell's clock pin cannot be read.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def instances(path):
    """(master, name, {pin: net}) for each cell of the netlist."""
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
            elif line.strip().startswith(");"):
                yield current
                current = None
            elif line.strip():
                raise ValueError(f"unparsed line in cell {current[1]}: {line.rstrip()}")


def unit(name):
    return name.split("/")[0] if "/" in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--gate-prefix", default="ICG", help="clock gate cells' master prefix")
    parser.add_argument("--flop-pattern", default=r"^(DFF|SDF|ASYNC_DFF)", help="flip-flop masters")
    parser.add_argument("--macro-pattern", default=r"^fake", help="SRAM masters")
    parser.add_argument("--macro-clock-pins", default="clk,rclk,wclk")
    parser.add_argument("--generation", default="u_clock_control/",
                        help="instance prefix of the clock generation, whose gates are not functional")
    args = parser.parse_args()

    flop = re.compile(args.flop_pattern)
    macro = re.compile(args.macro_pattern)
    macro_pins = args.macro_clock_pins.split(",")
    gated_nets = {}
    gates = []
    flops = []
    macro_clocks = []
    try:
        for master, name, pins in instances(args.netlist):
            if master.startswith(args.gate_prefix):
                if "GCLK" not in pins or "CLK" not in pins:
                    raise ValueError(f"clock gate {name} lacks its CLK or GCLK connection")
                if not name.startswith(args.generation):
                    gated_nets[pins["GCLK"]] = name
                    gates.append(name)
            elif flop.search(master):
                if "CLK" not in pins:
                    raise ValueError(f"flip-flop {name} has no CLK connection")
                flops.append((name, pins["CLK"]))
            elif macro.search(master):
                found = [pins[pin] for pin in macro_pins if pin in pins]
                if not found:
                    raise ValueError(f"SRAM {name} has none of the clock pins {args.macro_clock_pins}")
                macro_clocks.extend((name, net) for net in found)
    except (OSError, ValueError) as error:
        print(f"FAIL gated share: {error}")
        return 1
    if not flops or not gates:
        print(f"FAIL gated share: {len(flops)} flip-flops and {len(gates)} functional gates in {args.netlist}")
        return 1

    by_unit = collections.defaultdict(lambda: [0, 0])
    for name, net in flops:
        counts = by_unit[unit(name)]
        counts[0] += 1
        counts[1] += net in gated_nets
    used = {gated_nets[net] for _, net in flops + macro_clocks if net in gated_nets}
    macro_gated = sum(net in gated_nets for _, net in macro_clocks)

    print(f"{'unit':<16} {'flip-flops':>10} {'gated':>8} {'share':>7}")
    for name in sorted(by_unit):
        total, gated = by_unit[name]
        print(f"{name:<16} {total:>10} {gated:>8} {100.0 * gated / total:>6.1f}%")
    total = len(flops)
    gated = sum(counts[1] for counts in by_unit.values())
    print(f"{'all':<16} {total:>10} {gated:>8} {100.0 * gated / total:>6.1f}%")
    print(f"functional gates: {len(gates)}, {len(used)} of them driving flip-flops or SRAM clock pins; "
          f"SRAM clock pins gated: {macro_gated} of {len(macro_clocks)}")
    unused = sorted(set(gates) - used)
    if unused:
        print(f"FAIL gated share: {len(unused)} functional gates drive no flip-flop or SRAM directly: "
              + ", ".join(unused[:5]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
