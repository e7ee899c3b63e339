#!/usr/bin/env python3
"""Probe files of the reset phase run."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__(sdf|df|edf|sedf)\w*_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")


def fail(message):
    print(f"reset_phase_probes: FAIL: {message}")
    sys.exit(1)


def netlist_instances(path):
    text = Path(path).read_text()
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text)]


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def rtl_path(name):
    """RTL register bit of a netlist flop, or None for one that synthesis named itself."""
    base = SUFFIX.sub("", name)
    if base == name or base.startswith("_") or "$" in base:
        return None
    return base


def write_reference(args):
    flops = [name for cell, name in netlist_instances(args.netlist) if FLOP_CELL.match(cell)]
    lines = []
    unnamed = 0
    for name in flops:
        path = rtl_path(name)
        if path is None:
            unnamed += 1
            continue
        lines.append(f'    $display("RESET_VALUE %s %b", "{name}", dut.{path});')
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"reset_phase_probes: {len(lines)} of {len(flops)} flops probed in the RTL, {unnamed} without an RTL name")


def sdf_clock_to_q(path, instance, delays):
    """Rise and fall delays of a flop's clock to Q arc, in ns, from the SDF."""
    arc = re.compile(r"\(IOPATH (?:\(posedge CLK\)|CLK) Q \(([-\d.]*):[-\d.]*:([-\d.]*)\) \(([-\d.]*):[-\d.]*:([-\d.]*)\)\)")
    current = False
    with open(path) as sdf:
        for line in sdf:
            if line.startswith("  (INSTANCE"):
                current = line.strip()[len("(INSTANCE"):-1].strip().replace("\\", "") == instance
            elif current:
                found = arc.search(line)
                if found:
                    rise_low, rise_high, fall_low, fall_high = found.groups()
                    pick = (lambda low, high: high) if delays == "max" else (lambda low, high: low)
                    return float(pick(rise_low, rise_high)), float(pick(fall_low, fall_high))
    return None


def one_flop(flops, pattern, what):
    matched = sorted(name for name in flops if fnmatch.fnmatchcase(name, pattern))
    if len(matched) != 1:
        fail(f"{len(matched)} flops match {what} pattern {pattern} in the netlist, not one: {' '.join(matched[:4])}")
    return matched[0]


def settle_lines(args, flops):
    """Probes of the synchronizer register whose resolution the settle sweeps force, and of the
    clocked reset register behind it."""
    settle = one_flop(flops, args.settle, "settle")
    clocked = one_flop(flops, args.clocked, "clocked reset")
    limits = sdf_limits(args.sdf, {settle}, args.delays).get(settle, {})
    setup = limits.get(("SETUP", "negedge", "D"))
    hold = limits.get(("HOLD", "negedge", "D"))
    if setup is None or hold is None:
        fail(f"no setup or hold of {settle}/D on its fall in {args.sdf}")
    delays = sdf_clock_to_q(args.sdf, settle, args.delays)
    if delays is None:
        fail(f"no clock to Q arc of {settle} in {args.sdf}")
    settle_ref = f"dut.{escaped(settle)}"
    clocked_ref = f"dut.{escaped(clocked)}"
    print(f"reset_phase_probes: settle register {settle}, setup {setup:.4f} ns and hold {hold:.4f} ns of its D fall, "
          f"clock to Q {delays[0]:.4f} ns rising and {delays[1]:.4f} ns falling; clocked reset register {clocked}")
    return [
        f"  localparam string SETTLE_NAME = \"{settle}\";",
        f"  localparam string CLOCKED_NAME = \"{clocked}\";",
        f"  localparam real SETTLE_SETUP_NS = {setup:.4f};",
        f"  localparam real SETTLE_HOLD_NS = {hold:.4f};",
        f"  localparam real SETTLE_RISE_NS = {delays[0]:.4f};",
        f"  localparam real SETTLE_FALL_NS = {delays[1]:.4f};",
        f"  wire settle_clk = {settle_ref}.CLK;",
        f"  wire settle_d = {settle_ref}.D;",
        f"  wire settle_q = {settle_ref}.Q;",
        f"  wire clocked_q = {clocked_ref}.Q;",
        "  task automatic settle_force(input bit value);",
        f"    if (value) force {settle_ref}.Q = 1'b1;",
        f"    else force {settle_ref}.Q = 1'b0;",
        "  endtask",
        "  task automatic settle_release();",
        f"    release {settle_ref}.Q;",
        "  endtask",
    ]


def sdf_limits(path, instances, delays):
    """Width, setup and hold limits of the listed instances, in ns, from the SDF. delays picks the
    minimum or maximum of each triple, as the simulator does."""
    limits = {}
    current = None
    check = re.compile(r"\((WIDTH|SETUP|HOLD) \((posedge|negedge) (\w+)\)(?: \((posedge|negedge) (\w+)\))? \(([-\d.]*):[-\d.]*:([-\d.]*)\)")
    with open(path) as sdf:
        for line in sdf:
            if line.startswith("  (INSTANCE"):
                name = line.strip()[len("(INSTANCE"):-1].strip().replace("\\", "")
                current = name if name in instances else None
            elif current and "(" in line:
                found = check.search(line)
                if found:
                    kind, edge, pin, _, _, low, high = found.groups()
                    value = high if delays == "max" and high else low
                    limits.setdefault(current, {})[(kind, edge, pin)] = float(value)
    return limits


def write_gate_probes(args):
    # The layout escapes brackets in names, and the netlist does not.
    rows = [line.replace("\\", "").split() for line in Path(args.gates).read_text().splitlines() if line.strip()]
    gates = []
    for row in rows:
        if row[1] not in gates:
            gates.append(row[1])
    others = [row for row in rows if row[0] == "other"]
    if others:
        fail(f"{len(others)} gated clock pins are neither registers, macros, buffers nor gates, first {others[0][2]}/{others[0][3]}")
    if args.gate not in gates:
        fail(f"no gate {args.gate} in {args.gates}")

    # Gated nets of the gate under test, each with the clock pins that it drives. A sink row follows
    # the row of the net that drives it.
    nets = []
    sinks = []
    for row in rows:
        if row[1] != args.gate:
            continue
        if row[0] == "net":
            nets.append((row[2], row[3], []))
        elif row[0] == "sink":
            nets[-1][2].append((row[2], row[3], row[4]))
            sinks.append((row[2], row[3], row[4]))
    watched = args.watch or [args.gate]
    wanted = {args.gate} | set(watched) | {inst for inst, _, _ in sinks}
    limits = sdf_limits(args.sdf, wanted, args.delays)

    # An overlay's checks replace the corner's, as they do in the simulator, which reads it last.
    if args.overlay:
        for inst, checks in sdf_limits(args.overlay, wanted, args.delays).items():
            limits.setdefault(inst, {}).update(checks)
            for (kind, edge, pin), value in sorted(checks.items()):
                print(f"reset_phase_probes: {inst}: {kind} of {edge} {pin} {value:.4f} ns from {Path(args.overlay).name}")

    # Take each flop's high and low limits from its clock pin's width checks in the SDF, which come
    # from the corner's Liberty.
    sink_limit = {}
    for inst, pin, master in sinks:
        own = limits.get(inst, {})
        high = own.get(("WIDTH", "posedge", pin))
        low = own.get(("WIDTH", "negedge", pin))
        if high is None or low is None:
            fail(f"no width check for {inst}/{pin} ({master}) in {args.sdf}")
        sink_limit[(inst, pin)] = (high, low)
    widest_high = max(high for high, _ in sink_limit.values())
    widest_low = max(low for _, low in sink_limit.values())

    # Watch each gated net at its driver. A net is judged against the widest limit of the pins that
    # it drives, or of every pin behind the gate where it drives only buffers and gates. Watching the
    # nets instead of each of the thousands of pins keeps the run short. The pins see the same pulse
    # less the difference of the rising and falling wire delays, a few picoseconds.
    net_lines = []
    sink_cases = []
    for index, (inst, pin, driven) in enumerate(nets):
        if driven:
            high = max(sink_limit[(sink, sink_pin)][0] for sink, sink_pin, _ in driven)
            low = max(sink_limit[(sink, sink_pin)][1] for sink, sink_pin, _ in driven)
            sink_cases.append(f"      {index}: begin")
            for sink, sink_pin, _ in driven:
                sink_high, sink_low = sink_limit[(sink, sink_pin)]
                sink_cases.append(f'        short_pin("{sink}/{sink_pin}", width < (high ? {sink_high:.4f} : {sink_low:.4f}));')
            sink_cases.append("      end")
        else:
            high, low = widest_high, widest_low
        net_lines.append(f'  `WATCH_PIN({index}, dut.{escaped(inst)}.{pin}, {high:.4f}, {low:.4f}, "{inst}/{pin}")')
    sink_lines = []
    judged = len(sink_limit)

    # setup and hold of each watched gate's enable at its clock pin
    window_lines = []
    for index, name in enumerate(watched):
        own = limits.get(name, {})
        window = []
        for edge in ("posedge", "negedge"):
            setup = own.get(("SETUP", edge, "GATE"))
            hold = own.get(("HOLD", edge, "GATE"))
            if setup is None or hold is None:
                fail(f"no setup or hold of {name}/GATE on its {edge} in {args.sdf}")
            window += [setup, hold]
        ref = f"dut.{escaped(name)}"
        values = ", ".join(f"{value:.4f}" for value in window)
        window_lines.append(f'  `WATCH_WINDOW({index}, {ref}.CLK, {ref}.GATE, "{name}", {values})')

    gate_ref = f"dut.{escaped(args.gate)}"
    names = ", ".join(f'"{name}"' for name in watched)
    lines = [
        f"  localparam string GATE_NAME = \"{args.gate}\";",
        f"  localparam real GATE_NET_LIMIT_NS = {widest_high:.4f};",
        f"  localparam int WINDOW_GATES = {len(watched)};",
        f"  localparam string WINDOW_GATE_NAMES[{len(watched)}] = '{{{names}}};",
        f"  localparam int WATCHED_NETS = {len(net_lines)};",
        f"  localparam int WATCHED_SINKS = {len(sinks)};",
        f"  localparam int JUDGED_SINKS = {judged};",
        f"  wire gate_clk = {gate_ref}.CLK;",
        f"  wire gate_enable = {gate_ref}.GATE;",
        f"  wire gate_out = {gate_ref}.GCLK;",
    ]
    lines += net_lines
    lines += window_lines
    lines.append("  task automatic start_watch();")
    lines.append("    fork")
    lines += [f"      watch_{i}();" for i in range(len(net_lines))]
    lines.append("    join_none")
    lines.append("  endtask")
    lines.append("  function automatic void short_pins(input int net, input bit high, input real width);")
    lines.append("    case (net)")
    lines += sink_cases
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  endfunction")

    # registers with a reset value
    values = {}
    for line in Path(args.reference).read_text().splitlines():
        if line.startswith("RESET_VALUE "):
            _, name, value = line.split()
            values[name] = value
    if not values:
        fail(f"no register values in {args.reference}")
    flops = {name for cell, name in netlist_instances(args.netlist) if FLOP_CELL.match(cell)}
    lines += settle_lines(args, flops)
    checked = [(name, value) for name, value in sorted(values.items()) if value in ("0", "1") and name in flops]
    lines.append(f"  localparam int CHECKED_REGISTERS = {len(checked)};")
    lines.append(f"  localparam int NETLIST_FLOPS = {len(flops)};")
    lines.append("  task automatic check_registers();")
    for name, value in checked:
        lines.append(f'    if ({"dut." + escaped(name)}.Q !== 1\'b{value}) register_off("{name}", 1\'b{value}, {"dut." + escaped(name)}.Q);')
    lines.append("  endtask")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"reset_phase_probes: {args.gate}: {len(net_lines)} gated nets, {len(sinks)} clock pins "
          f"({judged} with width checks), {len(checked)} registers with a reset value of {len(flops)} flops")
    print(f"reset_phase_probes: enables watched for their latch window at {', '.join(watched)}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    reference = sub.add_parser("reference")
    reference.add_argument("--netlist", required=True)
    reference.add_argument("--out", required=True)
    gate = sub.add_parser("gate")
    gate.add_argument("--netlist", required=True)
    gate.add_argument("--gates", required=True)
    gate.add_argument("--sdf", required=True)
    gate.add_argument("--overlay", help="SDF file read after --sdf, whose checks replace the corner's")
    gate.add_argument("--gate", required=True)
    gate.add_argument("--reference", required=True)
    gate.add_argument("--watch", action="append", help="gate whose enable is held to its latch window, once for each")
    gate.add_argument("--delays", choices=("min", "max"), default="min")
    gate.add_argument("--settle", default="u_core_rst.assert1*", help="name pattern of the register whose resolution is forced")
    gate.add_argument("--clocked", default="u_core_rst.srst_n*", help="name pattern of the clocked reset register")
    gate.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "reference":
        write_reference(args)
    else:
        write_gate_probes(args)


if __name__ == "__main__":
    main()
