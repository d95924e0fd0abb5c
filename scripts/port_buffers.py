#!/usr/bin/env python3
"""Buffers and delay cells between input ports and their first logic, from a netlist."""
import argparse
import re
import sys

import verilog_netlist

BUFFER = re.compile(r"^(BUF|HB\d)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--top", default="cyllene_pcon")
    args = parser.parse_args()

    try:
        netlist = verilog_netlist.read(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL port buffers: {args.netlist}: {error}")
        return 1

    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, master, pin))

    status = 0
    for port in args.port:
        if port not in netlist.ports:
            print(f"FAIL port buffers: no port {port} in {args.netlist}")
            status = 1
            continue
        buffers = {}
        ends = 0
        nets = [port]
        while nets:
            net = nets.pop()
            for name, master, pin in loads.get(net, []):
                if pin == "Y":
                    continue
                if BUFFER.match(master):
                    buffers[master] = buffers.get(master, 0) + 1
                    nets.extend(netlist.instances[name][1].get("Y", []))
                else:
                    ends += 1
        total = sum(buffers.values())
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(buffers.items()))
        print(f"{port}: {total} buffers and delay cells to {ends} loads{': ' + kinds if kinds else ''}")
    return status


if __name__ == "__main__":
    sys.exit(main())
