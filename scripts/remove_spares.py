#!/usr/bin/env python3
"""Copy a flat Verilog netlist without its spare cells.

Spare gates drive nothing and spare registers hold a tied data input, so they
are no part of the function; the equivalence of the stitched netlist with the
synthesized one is judged without them. The chain links that their registers
drove are tied low, and scan_en held low leaves them unread.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\w+\s+\\?(spare_c\d+_\S+)\s*\(.*?\);\s*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    removed = []
    outputs = []

    def remove(match):
        removed.append(match.group(1))
        outputs.extend(re.findall(r"\.(?:QN|Y)\(\s*(\S+?)\s*\)", match.group(0)))
        return ""

    text = INSTANCE.sub(remove, text)
    if not removed:
        sys.exit(f"remove_spares: no spare cell in {args.netlist}")

    # a spare register's chain link is tied low in its place
    ties = "".join(f"  assign {net} = 1'b0;\n" for net in sorted(set(outputs))
                   if re.search(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])", text))
    end = text.rfind("endmodule")
    text = text[:end] + ties + text[end:]
    open(args.output, "w").write(text)
    print(f"remove_spares: {len(removed)} spare cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
