#!/usr/bin/env python3
# Development netlist with the upper gates on scan_en
#
# Moves the test enable of every tap upper gate in a routed netlist from its net to the scan_en port,
# as the metal change of the next release will. The copy is only for developing the capture test
# towards its detected case, and is never a layout.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: upper_gates_on_scan_en.py ROUTED_NETLIST COPY")
source, copy = sys.argv[1:]
text = open(source).read()

# rewrite each gate's SCE connection
gate = re.compile(r"(\\u_corr\.g_group\[\d+\]\.u_group\.g_tap\[\d+\]\.u_tap\.u_gate_high_[iq]\.u_cell\s+\([^;]*?\.SCE\()([^)]*)(\))")
moved = []


def to_scan_en(match):
    moved.append(match.group(2).strip())
    return match.group(1) + "scan_en" + match.group(3)


text = gate.sub(to_scan_en, text)
open(copy, "w").write(text)
print(f"moved {len(moved)} upper gates to scan_en, from {len(set(moved))} nets: {' '.join(sorted(set(moved)))}")
print(f"wrote {copy}")
