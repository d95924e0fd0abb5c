#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port of the top turned into a wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_output_port: no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if arguments.port not in ports:
        sys.exit(f"remove_output_port: {arguments.top} has no port {arguments.port}")
    ports.remove(arguments.port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(arguments.port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + arguments.port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_output_port: no output declaration of {arguments.port}")
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
