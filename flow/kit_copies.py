#!/usr/bin/env python3
"""Run-time copies of the SRAM views and the layout technology."""
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == "lib":
    # Hold every data and control input to the plan's bound, in place of the 0.04 ns limit that no
    # standard cell meets, so that repair drives these pins from beside them.
    bound = sys.argv[4]
    text, raised = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    limited = 0
    for name in ("addr0", "din0", "wmask0", "csb0", "web0", "addr1", "csb1"):
        pattern = r"((?:bus|pin)\(" + name + r"\)\s*\{[^{}]*?\n(\s*)capacitance\s*:[^;]*;)"
        text, count = re.subn(pattern, r"\1\n\2max_transition : " + bound + " ;", text, count=1)
        limited += count
    if limited != 7:
        sys.exit(f"{source}: found {limited} of the 7 SRAM input groups")
    print(f"{target}: {raised} slew limits of 0.04 ns replaced, {limited} input groups held to {bound} ns")
elif kind == "lef":
    # give every input pin an antenna gate area
    text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", text)
    print(f"{target}: antenna gate area on {count} input pins")
else:
    # stream metal fill to the kit's fill layers, which the stock map leaves out
    fills = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
    entries = "".join(f"'{layer}.FILL : {gds}';" for layer, gds in fills.items())
    text, count = re.subn(r"<layer-map>layer_map\('", "<layer-map>layer_map(" + entries + "'", text, count=1)
    text = text.replace("<produce-fills>true</produce-fills>",
                        "<produce-fills>true</produce-fills>\n   <fills-suffix-string>.FILL</fills-suffix-string>\n   <fills-datatype-string>28</fills-datatype-string>")
    print(f"{target}: {len(fills) * count} fill layers mapped")
open(target, "w").write(text)
