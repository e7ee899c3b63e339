#!/usr/bin/env python3
# Capture test setup

import argparse
import random
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3",
           "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s",
           "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
LATCHES = {"dlxtn", "dlxtp"}
CHAINS = 8
GROUPS = 4
SAMPLE_BITS = 7
LOW_BITS = 8


def fail(message):
    print(f"capture: {message}")
    print("CAPTURE FAIL: setup could not finish")
    sys.exit(1)


def base_cell(master):
    if not master.startswith(PREFIX):
        return master
    return re.sub(r"_\d+$", "", master[len(PREFIX):])


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find(");")
    if start < 0:
        fail(f"{path} has no module header")
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
    for body in text[start + 2:].split(";"):
        body = body.strip()
        if not body or body.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        if body.startswith("assign"):
            fail(f"unexpected assignment in the netlist: {body[:80]}")
        match = statement.match(body)
        if not match:
            continue
        master, name, pins = match.groups()
        instances[name] = (master, {p: n for p, n in pin.findall(pins) if n})
    return instances


def bare(name):
    return name[1:] if name.startswith("\\") else name


def hier(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


class Netlist:
    def __init__(self, path):
        self.instances = read_netlist(path)
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin_name, net in pins.items():
                if pin_name not in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"):
                    self.loads.setdefault(net, []).append((name, pin_name))

    def is_scan_flop(self, name):
        pins = self.instances[name][1]
        return "SCD" in pins and "CLK" in pins

    # Follow a net through buffers, inverters and latches to the pins it reaches, with the inversion on the way.
    def reach(self, net, stop_pins):
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, parity = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append((None, net, parity))
            for name, pin_name in self.loads.get(net, []):
                master, pins = self.instances[name]
                cell = base_cell(master)
                if pin_name in stop_pins and self.is_scan_flop(name):
                    found.append((name, pin_name, parity))
                elif cell in BUFFERS and pin_name == "A" and "X" in pins:
                    todo.append((pins["X"], parity))
                elif cell in INVERTERS and pin_name == "A" and "Y" in pins:
                    todo.append((pins["Y"], parity ^ 1))
                elif cell in LATCHES and pin_name == "D" and "Q" in pins:
                    todo.append((pins["Q"], parity))
        return found

    # Trace one chain from its scan_in port to its scan_out port.
    def chain(self, index):
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = []
        parity = 0
        while True:
            found = self.reach(net, {"SCD"})
            pins = [(name, step) for name, pin_name, step in found if name is not None]
            ends = [step for name, seen_net, step in found if name is None and seen_net == end]
            if len(pins) + len(ends) != 1:
                fail(f"chain {index} branches or stops after {len(flops)} flops at net {net}")
            if ends:
                return flops, parity ^ ends[0]
            name, step = pins[0]
            parity ^= step
            flops.append((name, parity))
            if len(flops) > 100000:
                fail(f"chain {index} does not end")
            net = self.instances[name][1].get("Q")
            if net is None:
                fail(f"{bare(name)} has no Q net")


def read_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"^Scan: chain (\d+) has (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def register_name(instance):
    return re.sub(r"\$.*$", "", bare(instance)).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the routed netlist
    print(f"capture: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    print(f"capture: {len(netlist.instances)} instances", flush=True)

    # trace every chain and hold it to the placement log
    logged = read_lengths(args.lengths)
    chains = []
    mismatch = False
    for index in range(CHAINS):
        flops, _ = netlist.chain(index)
        chains.append(flops)
        log_length = logged.get(index)
        inverted = sum(parity for _, parity in flops)
        print(f"capture: chain {index} traced with {len(flops)} flops ({inverted} loaded inverted), "
              f"{log_length} in {args.lengths}")
        if log_length != len(flops):
            print(f"capture: chain {index} length does not match")
            mismatch = True
    if mismatch:
        print("CAPTURE FAIL: a chain length does not match the placement log")
        sys.exit(1)
    position = {}
    for index, flops in enumerate(chains):
        for place, (name, parity) in enumerate(flops):
            position[register_name(name)] = (index, place, parity)

    # find the upper gates and the registers behind them
    gates = []
    group_taps = args.taps // GROUPS
    for group in range(GROUPS):
        for tap in range(group_taps):
            for part in ("i", "q"):
                path = f"u_corr.g_group[{group}].u_group.g_tap[{tap}].u_tap"
                name = f"\\{path}.u_gate_high_{part}.u_cell"
                if name not in netlist.instances or "sdlclkp" not in netlist.instances[name][0]:
                    fail(f"gate {bare(name)} not found")
                pins = netlist.instances[name][1]
                if "GATE" not in pins or "GCLK" not in pins:
                    fail(f"gate {bare(name)} has no GATE or GCLK net")
                behind = [found for found, pin_name, _ in netlist.reach(pins["GCLK"], {"CLK"}) if found]
                if not behind:
                    fail(f"no flop behind gate {bare(name)}")
                gates.append((name, path, part, behind, pins.get("SCE")))
    print(f"capture: {len(gates)} upper gates found, "
          f"{min(len(g[3]) for g in gates)} to {max(len(g[3]) for g in gates)} flops behind each")

    # name the port behind the upper gates' test enables
    port_of = {}
    for port in ("scan_mode", "scan_en"):
        for _, seen_net, _ in netlist.reach(port, set()):
            port_of[seen_net] = port
    sources = {}
    for _, _, _, _, sce in gates:
        source = port_of.get(sce, f"net {sce}")
        sources[source] = sources.get(source, 0) + 1
    for source, count in sorted(sources.items()):
        print(f"capture: {count} upper gates take their test enable from {source}")

    # Set every enable high in pattern 0 and low in pattern 1. A group sample of +1 with chip 0
    # carries out of low bits of 0xFF and not out of 0x00, and first is clear, so the upper
    # bits step by one in a capture with the enable high, and would step with it low.
    patterns = [1, 0]
    shifts = max(len(flops) for flops in chains)
    bits = []
    for number, enable in enumerate(patterns):
        generator = random.Random(1000 + number)
        values = [[generator.getrandbits(1) for _ in flops] for flops in chains]
        wanted = {}
        for group in range(GROUPS):
            path = f"u_corr.g_group[{group}].u_group"
            wanted[f"{path}.group_first"] = 0
            for bit in range(SAMPLE_BITS):
                wanted[f"{path}.group_i[{bit}]"] = int(bit == 0)
                wanted[f"{path}.group_q[{bit}]"] = int(bit == 0)
            for tap in range(group_taps):
                wanted[f"{path}.group_chips[{tap}]"] = 0
                for bit in range(LOW_BITS):
                    wanted[f"{path}.g_tap[{tap}].u_tap.low_i[{bit}]"] = enable
                    wanted[f"{path}.g_tap[{tap}].u_tap.low_q[{bit}]"] = enable
        for register, value in wanted.items():
            if register not in position:
                fail(f"register {register} is on no chain")
            index, place, _ = position[register]
            values[index][place] = value

        # Shift the bit for flop j of a chain of length L in cycle shifts-1-j, inverted as the path inverts.
        for index, flops in enumerate(chains):
            for cycle in range(shifts):
                place = shifts - 1 - cycle
                bit = values[index][place] ^ flops[place][1] if place < len(flops) else 0
                bits.append(bit)
        print(f"capture: pattern {number} sets every upper enable to {enable}, {len(wanted)} registers set, "
              f"the rest at random")

    # write the shift data
    with open(f"{args.out}/capture_patterns.mem", "w") as out:
        out.write("// pattern, chain, shift cycle\n")
        out.writelines(f"{bit}\n" for bit in bits)
    with open(f"{args.out}/capture_chains.txt", "w") as out:
        for index, flops in enumerate(chains):
            for place, (name, parity) in enumerate(flops):
                out.write(f"{index} {place} {parity} {bare(name)}\n")

    # find the macros
    macros = sorted(name for name, (master, pins) in netlist.instances.items()
                    if master.startswith("sky130_sram_") and "csb0" in pins)
    print(f"capture: {len(macros)} macros, held deselected")

    # write the testbench include
    lines = [
        "// Generated by capture_setup.py from the routed netlist",
        f"localparam int GATES = {len(gates)};",
        f"localparam int PATTERNS = {len(patterns)};",
        f"localparam int SHIFTS = {shifts};",
        "localparam int TRACED_LENGTH [CHAINS] = '{" + ", ".join(str(len(f)) for f in chains) + "};",
        "localparam logic PATTERN_ENABLE [PATTERNS] = '{" + ", ".join(f"1'b{e}" for e in patterns) + "};",
        "string gate_names [GATES] = '{",
        ",\n".join(f'  "{path}.u_gate_high_{part}"' for _, path, part, _, _ in gates),
        "};",
        "",
        "task automatic force_gate(input int gate, input logic value);",
        "  case (gate)",
    ]
    for number, (name, _, _, _, _) in enumerate(gates):
        lines.append(f"    {number}: if (value) force {hier(name)}.GATE = 1'b1; else force {hier(name)}.GATE = 1'b0;")
    lines += ["    default: $fatal(1, \"no gate %0d\", gate);", "  endcase", "endtask", ""]
    lines += ["task automatic release_gate(input int gate);", "  case (gate)"]
    for number, (name, _, _, _, _) in enumerate(gates):
        lines.append(f"    {number}: release {hier(name)}.GATE;")
    lines += ["    default: $fatal(1, \"no gate %0d\", gate);", "  endcase", "endtask", ""]
    lines += ["function automatic logic gate_enable(input int gate);", "  case (gate)"]
    for number, (name, _, _, _, _) in enumerate(gates):
        lines.append(f"    {number}: return {hier(name)}.GATE;")
    lines += ["  endcase", "  return 1'bx;", "endfunction", ""]
    lines += ["// flops behind the gate whose next value differs from their state",
              "function automatic int gate_moves(input int gate);", "  int moves = 0;", "  case (gate)"]
    for number, (_, _, _, behind, _) in enumerate(gates):
        terms = " + ".join(f"int'(({hier(flop)}.D ^ {hier(flop)}.Q) === 1'b1)" for flop in behind)
        lines.append(f"    {number}: moves = {terms};")
    lines += ["  endcase", "  return moves;", "endfunction", ""]
    lines += ["task automatic hold_macros();"]
    for name in macros:
        lines.append(f"  force {hier(name)}.csb0 = 1'b1;")
        lines.append(f"  force {hier(name)}.csb1 = 1'b1;")
    lines += ["endtask", ""]
    with open(f"{args.out}/capture_faults.svh", "w") as out:
        out.write("\n".join(lines))
    print(f"capture: wrote {len(bits)} shift bits and the fault tasks to {args.out}")


if __name__ == "__main__":
    main()
