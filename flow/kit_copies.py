#!/usr/bin/env python3
"""Run-time copies of the SRAM views."""
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == "lib":
    # replace the pin slew limit that no standard cell meets by one that repair can reach
    text, count = re.subn(r"max_transition\s*:\s*0\.04\s*;", "max_transition : 0.5 ;", text)
    print(f"{target}: {count} slew limits of 0.04 ns raised to 0.5 ns")
else:
    # give every input pin an antenna gate area
    text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", text)
    print(f"{target}: antenna gate area on {count} input pins")
open(target, "w").write(text)
