#!/usr/bin/env python3
"""Writes the spare check's cases: one cluster of the flow's mix beside a few
logic cells, a case with a logic cell out of reach, and one with a spare
input on a logic net."""
import re
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
settings = (here / "../../../flow/settings.tcl").read_text()
mix = re.search(r"^set spare_mix \{\n(.*?)^\}", settings, re.M | re.S).group(1)
cells = []
for line in mix.splitlines():
    master, names = re.match(r"^\s*(\S+)\s+\{([^}]*)\}", line).groups()
    cells += [(name, master) for name in names.split()]
inputs = {"SDFHx1_ASAP7_75t_L": ["D", "SI", "SE", "CLK"], "DFFASRHQNx1_ASAP7_75t_L": ["D", "CLK", "SETN", "RESETN"],
          "INVx1_ASAP7_75t_L": ["A"], "BUFx2_ASAP7_75t_L": ["A"]}


def pins(master):
    if master in inputs:
        return inputs[master]
    if re.match(r"^(AO21|AOI21|OAI21)", master):
        return ["A1", "A2", "B"]
    if master.startswith("AO22"):
        return ["A1", "A2", "B1", "B2"]
    return ["A", "B"]


def write(name, far=False, untied=False):
    components = [f"    - spare_c00_{cell} {master} + FIRM ( {10000 + 600 * index} 10800 ) N ;"
                  for index, (cell, master) in enumerate(cells)]
    components += [f"    - spare_c00_tie_{tie} {master} + FIRM ( {10000 + 600 * (len(cells) + index)} 11070 ) N ;"
                   for index, (tie, master) in enumerate([("low_logic", "TIELOx1_ASAP7_75t_L"),
                                                          ("low_registers", "TIELOx1_ASAP7_75t_L"),
                                                          ("high", "TIEHIx1_ASAP7_75t_L")])]
    logic = [(5000, 5000), (20000, 20000), (30000, 12000)] + ([(55000, 10800)] if far else [])
    components += [f"    - _{index}_ NAND2xp5_ASAP7_75t_L + PLACED ( {x} {y} ) N ;" for index, (x, y) in enumerate(logic)]
    nets = {"spare_c00_tie_low_logic_net": ["( spare_c00_tie_low_logic L )"],
            "spare_c00_tie_low_registers_net": ["( spare_c00_tie_low_registers L )"],
            "spare_c00_tie_high_net": ["( spare_c00_tie_high H )"], "_net_": ["( _0_ Y )"],
            "scan_en": [], "clock": [], "chain": []}
    for cell, master in cells:
        for pin in pins(master):
            if master.startswith("DFFASRHQN") and pin in ("SETN", "RESETN"):
                net = "spare_c00_tie_high_net"
            elif pin in ("CLK", "SE", "SI"):
                net = {"CLK": "clock", "SE": "scan_en", "SI": "chain"}[pin]
            elif master.startswith(("SDFH", "DFFASRHQN")):
                net = "spare_c00_tie_low_registers_net"
            else:
                net = "spare_c00_tie_low_logic_net"
            if untied and cell == "nand2" and pin == "B":
                net = "_net_"
            nets[net].append(f"( spare_c00_{cell} {pin} )")
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cyllene_pcon ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 30000 ) ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", f"NETS {len(nets)} ;"]
    text += [f"    - {net} {' '.join(members)} + USE SIGNAL ;" for net, members in nets.items()]
    text += ["END NETS", "END DESIGN", ""]
    (here / name).write_text(f"# written by {Path(__file__).name}\n" + "\n".join(text))


write("spares_good.def")
write("spares_far.def", far=True)
write("spares_untied.def", untied=True)
sys.exit(0)
