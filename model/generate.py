# Expected results for the testbench

import argparse
import pathlib
import sys

from model import scenario as engine_model
from model.kalman import Settings
from model.scenario import Channel, Engine, Scenario
from model.signal import Signal

COMMAND = "python3 -m model.generate"
EPOCH_RECORD = 32
HISTORY_RECORD = 64
SETUP_BASE = 0x100
TIMED_BASE = 0x200
EPOCH_BASE = 0x400

REGISTERS = {
    "CTRL": 0x004, "CAL_PERIOD": 0x014, "TEMP": 0x028,
    "RX_CARR_FREQ": 0x040, "RX_CODE_RATE": 0x044, "RX_CODE_SEL": 0x048, "RX_CODE_SLEW": 0x04C,
    "LB_CARR_FREQ": 0x050, "LB_CODE_RATE": 0x054, "LB_CODE_SEL": 0x058, "LB_CODE_SLEW": 0x05C,
    "RX_CARR_PHASE": 0x060, "LB_CARR_PHASE": 0x064,
    "PARTNER_MEAS": 0x0C0, "PARTNER_EPOCH": 0x0C4, "KF_CTRL": 0x0E0,
    "KF_Q_OFFSET": 0x0E4, "KF_Q_RANGE": 0x0E8, "KF_Q_HW": 0x0EC,
    "KF_R_RX": 0x0F0, "KF_R_LB": 0x0F4, "KF_R_PARTNER": 0x0F8, "KF_P0": 0x0FC,
    "KF_X_OFFSET": 0x200, "KF_X_RANGE": 0x204, "KF_X_HW": 0x208,
}
TABLE_WINDOWS = {"tx": 0x3000, "rx": 0x3400}
RESULT_ORDER = ["RX_RAW", "RX_MEAS", "RX_PEAK", "RX_POWER", "LB_RAW", "LB_MEAS", "LB_PEAK",
                "LB_POWER", "RX_REP", "LB_REP", "RX_MEAS_EPOCH", "LB_MEAS_EPOCH"]
EVENT_BITS = {"RX_MEAS": 16, "LB_MEAS": 17, "PARTNER_REJECT": 18, "SOLUTION": 19}


def near():
    rx = Signal(sel=0x001, delay=5, frac=1, freq=0x01234567, phase=0x10000000, amp=200, seed=0xACE1)
    case = Scenario("near", 4, rx, rx=Channel(carr_freq=0x01234567))
    case.temps = {0: 0x6440, 3: 0xFFC0, 4: 0x0A01}
    case.tables["rx"] = {100: 1000, 101: -600, 255: 300, 10: -50, 11: 77}
    case.tables["tx"] = {100: 40, 101: 41, 255: -2, 10: 0, 11: 0}
    case.history_epochs = [2, 3, 4]
    return case


def slew():
    rx = Signal(sel=0x001, delay=5000, amp=150, seed=0x1D2C)
    case = Scenario("slew", 6, rx, block_length=2)
    case.slews = {("rx", 2): 4980}
    case.temps = {0: 0x2000}
    case.tables["rx"] = {32: 512, 33: 0}
    case.tables["tx"] = {32: 0, 33: 0}
    case.history_epochs = [2, 4]
    return case


def replica_phase():
    rx = Signal(sel=0x001, delay=20, amp=160, seed=0x4B1D)
    lb = Signal(sel=0x2A5, delay=22, frac=2, amp=200, seed=0x6C0F)
    case = Scenario("replica_phase", 8, rx, lb, lb=Channel(code_sel=0x2A5), cal_period=3)
    case.slews = {("rx", 3): 8, ("lb", 5): 24}
    case.temps = {0: 0x5AC7}
    case.tables["tx"] = {90: 0x3C5A7E19, 91: -0x52B19C47}
    case.tables["rx"] = {90: -0x0E3D5B6A, 91: 0x7A1B2C3D}
    case.history_epochs = [4, 8]
    return case


def calibration():
    rx = Signal(sel=0x001, delay=13, frac=3, freq=0x00800000, amp=180, seed=0xBEEF)
    lb = Signal(sel=0x2A5, delay=20, frac=1, freq=0xFF000000, phase=0x80000000, amp=220, seed=0x5A5A)
    case = Scenario("calibration", 8, rx, lb,
                    rx=Channel(carr_freq=0x00800000, code_rate=0x40004000),
                    lb=Channel(carr_freq=0xFF000000, code_sel=0x2A5), cal_period=3)
    case.temps = {0: 0x3080}
    case.tables["tx"] = {48: -300, 49: -280}
    case.tables["rx"] = {48: 150, 49: 170}
    case.history_epochs = [2, 3]
    return case


def occupancy():
    rx = Signal(sel=0x001, delay=20, amp=160, seed=0x0F0F)
    lb = Signal(sel=0x3C1, delay=20, frac=1, amp=160, seed=0x7777)
    case = Scenario("occupancy", 11, rx, lb, lb=Channel(code_sel=0x3C1), block_length=2, cal_period=4)
    case.occupancy = {("rx", 2): 4, ("rx", 5): 2, ("lb", 7): 2, ("lb", 11): 4}
    case.temps = {0: 0x0000}
    case.tables["tx"] = {0: 0, 1: 0}
    case.tables["rx"] = {0: 0, 1: 0}
    case.history_epochs = [2, 7]
    return case


def block16():
    rx = Signal(sel=0x2F3, delay=20, frac=3, freq=0x00400000, amp=40, seed=0x3141)
    case = Scenario("block16", 17, rx, rx=Channel(carr_freq=0x00400000, code_sel=0x2F3),
                    block_length=16, requant_shift=8)
    case.temps = {0: 0x0180}
    case.tables["rx"] = {1: 64, 2: -64}
    case.tables["tx"] = {1: 0, 2: 0}
    case.history_epochs = [2, 17]
    return case


def kalman():
    rx = Signal(sel=0x001, delay=12, amp=150, seed=0x2718)
    lb = Signal(sel=0x0F5, delay=7, frac=2, amp=150, seed=0x1618)
    case = Scenario("filter", 22, rx, lb, lb=Channel(code_sel=0x0F5), cal_period=6)
    case.temps = {0: 0x1000}
    case.tables["rx"] = {16: 256, 17: 256}
    case.tables["tx"] = {16: 0, 17: 0}
    settings = Settings(q=(0x100, 0x100, 0x40), x0=(0, 0, 0))
    settings.load_at = 1
    settings.enable_from = 1

    # submit partner values one partner epoch late, plus one untagged and one 65,536 epochs late
    truth = 1392
    previous = None
    for epoch in range(2, 23):
        if case.is_calibration(epoch):
            continue
        if previous is not None:
            settings.pairs[epoch] = (truth + (epoch * 37) % 41 - 20, previous)
        previous = epoch
    settings.pairs[8] = (truth, 5)
    settings.pairs[12] = (truth + 3, 4)
    settings.pairs[21] = (truth, 12 + 0x10000)
    case.filter = settings
    case.history_epochs = [11]
    return case


def slew_cross():
    rx = Signal(sel=0x001, delay=110, amp=160, seed=0x51E7)
    lb = Signal(sel=0x2A5, delay=14, amp=200, seed=0x7E57)
    case = Scenario("slew_cross", 69, rx, lb, lb=Channel(code_sel=0x2A5), block_length=4, cal_period=10)

    # each slew runs in an epoch of the other channel
    case.slews = {("rx", 9): 100, ("lb", 25): 12}
    case.temps = {0: 0x1000}
    case.tables["rx"] = {16: 200, 17: 210}
    case.tables["tx"] = {16: -50, 17: -40}
    settings = Settings(q=(0x100, 0x100, 0x40))
    settings.load_at = 1
    settings.enable_from = 1
    case.filter = settings
    case.history_epochs = [10, 29]
    return case


def partner_reach():
    rx = Signal(sel=0x0C3, delay=15, amp=150, seed=0x3C3C)
    case = Scenario("partner_reach", 37, rx, rx=Channel(code_sel=0x0C3))
    case.temps = {0: 0x0800}
    case.tables["rx"] = {8: 100, 9: 120}
    case.tables["tx"] = {8: 0, 9: 0}
    settings = Settings(q=(0x100, 0x100, 0x40))
    settings.load_at = 1
    settings.enable_from = 1

    # tag the 32nd newest partner block, then the 33rd, twice over
    settings.pairs[10] = (6250, 9)
    settings.pairs[11] = (6260, 1)
    settings.pairs[34] = (6240, 3)
    settings.pairs[35] = (6270, 3)
    settings.pairs[36] = (6255, 5)
    settings.pairs[37] = (6245, 5)
    case.filter = settings
    return case


def filter_wide():
    rx = Signal(sel=0x001, delay=14, frac=3, amp=150, seed=0x2A2A)
    lb = Signal(sel=0x0F5, delay=9, frac=1, amp=150, seed=0x5A5A)
    case = Scenario("filter_wide", 18, rx, lb, lb=Channel(code_sel=0x0F5), cal_period=4)
    case.temps = {0: 0x1000}
    case.tables["rx"] = {16: 256, 17: 256}
    case.tables["tx"] = {16: 0, 17: 0}
    case.controls = {9: (True, False)}

    # Start every variance at the top of its range, where the first time update saturates it, and
    # keep each covariance word for some runs outside -2^30 to 2^30 - 1 in register units, where
    # bit 38 of its 40-bit word differs from its sign. Until the pairs start in epoch 10 the offset
    # less the range goes unmeasured, and once the loopback stops after epoch 11 the range less the
    # hardware delay does, so the off-diagonal words grow large as well.
    settings = Settings(q=(0x2000_0000, 0x0800_0000, 0x2000_0000), p0=0x7FFF_FFFF, x0=(0, 0, 0))
    settings.load_at = 1
    settings.enable_from = 1
    truth = 1392
    previous = None
    for epoch in range(2, 19):
        if case.is_calibration(epoch):
            continue
        if previous is not None and epoch >= 10:
            settings.pairs[epoch] = (truth + (epoch * 29) % 37 - 18, previous)
        previous = epoch
    case.filter = settings
    return case


SCENARIOS = [near, slew, replica_phase, calibration, occupancy, block16, kalman, slew_cross, partner_reach, filter_wide]


def setup_writes(case):
    writes = [("TEMP", case.temps[0])]
    for name in ("tx", "rx"):
        for index, value in sorted(case.tables[name].items()):
            writes.append((TABLE_WINDOWS[name] + 4 * index, value))
    for prefix in ("RX", "LB"):
        channel = case.channels[prefix.lower()]
        writes += [(prefix + "_CARR_FREQ", channel.carr_freq), (prefix + "_CARR_PHASE", channel.carr_phase),
                   (prefix + "_CODE_RATE", channel.code_rate), (prefix + "_CODE_SEL", channel.code_sel)]
    writes.append(("CAL_PERIOD", case.cal_period))
    settings = case.filter
    writes += list(zip(("KF_Q_OFFSET", "KF_Q_RANGE", "KF_Q_HW"), settings.q))
    writes += list(zip(("KF_R_RX", "KF_R_LB", "KF_R_PARTNER"),
                       (settings.r["rx"], settings.r["lb"], settings.r["partner"])))
    writes.append(("KF_P0", settings.p0))
    writes += list(zip(("KF_X_OFFSET", "KF_X_RANGE", "KF_X_HW"), settings.x0))
    writes.append(("CTRL", control_word(case, True, bool(case.cal_period))))
    return [(REGISTERS.get(name, name), value & 0xFFFFFFFF) for name, value in writes]


def control_word(case, rx_enable, cal_enable):
    return int(rx_enable) | (int(cal_enable) << 1) | ((case.block_length - 1) << 4) | (case.requant_shift << 8)


def timed_writes(case):
    writes = []
    for (channel, epoch), count in case.slews.items():
        writes.append((epoch - 1, channel.upper() + "_CODE_SLEW", count))
    for epoch, value in case.temps.items():
        if epoch:
            writes.append((epoch, "TEMP", value))
    for epoch, (rx_enable, cal_enable) in case.controls.items():
        writes.append((epoch, "CTRL", control_word(case, rx_enable, cal_enable)))
    settings = case.filter
    if settings.load_at is not None:
        writes.append((settings.load_at, "KF_CTRL", 3))
    for epoch, (value, tag) in settings.pairs.items():
        writes.append((epoch, "PARTNER_MEAS", value))
        writes.append((epoch, "PARTNER_EPOCH", tag))
    writes.sort(key=lambda write: write[0])
    return [(epoch, REGISTERS[name], value & 0xFFFFFFFF) for epoch, name, value in writes]


def signal_words(signal):
    return [signal.sel, signal.delay, signal.frac, signal.freq, signal.phase, signal.amp, signal.seed]


def scenario_memory(case, results):
    memory = {}
    setup = setup_writes(case)
    timed = timed_writes(case)

    # write the header
    header = [case.num_taps, case.last_epoch, len(setup), len(timed)]
    header += signal_words(case.signals["rx"]) + signal_words(case.signals["lb"])
    header += [engine_model.READ_LATENCY]
    for address, word in enumerate(header):
        memory[address] = word

    # list the register writes
    for index, (offset, value) in enumerate(setup):
        memory[SETUP_BASE + 2 * index] = offset
        memory[SETUP_BASE + 2 * index + 1] = value
    for index, (epoch, offset, value) in enumerate(timed):
        memory[TIMED_BASE + 3 * index] = epoch
        memory[TIMED_BASE + 3 * index + 1] = offset
        memory[TIMED_BASE + 3 * index + 2] = value

    # store the epoch records
    for record, measurement, registers, filter_registers, events in results:
        flags = int(record.channel == "lb") | (int(record.valid) << 1)
        flags |= case.occupancy_of("rx", record.epoch) << 4
        flags |= case.occupancy_of("lb", record.epoch) << 8
        for event, bit in EVENT_BITS.items():
            if event in events:
                flags |= 1 << bit
        words = [record.epoch, flags] + [registers[name] for name in RESULT_ORDER] + filter_registers
        base = EPOCH_BASE + EPOCH_RECORD * record.epoch
        for offset, word in enumerate(words):
            memory[base + offset] = word
    return memory, setup, timed


def write_hex(path, title, memory):
    lines = [f"// Generated by {COMMAND}; do not edit", f"// {title}"]
    expected = None
    for address in sorted(memory):
        if address != expected:
            lines.append(f"@{address:04x}")
        lines.append(f"{memory[address] & 0xFFFFFFFF:08x}")
        expected = address + 1
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--read-latency", type=int, default=engine_model.READ_LATENCY)
    arguments = parser.parse_args()
    engine_model.READ_LATENCY = arguments.read_latency
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for build in SCENARIOS:
        case = build()
        print(f"scenario {case.name}: epochs 1 to {case.last_epoch}", flush=True)
        results = Engine(case).run()

        # write the scenario file
        memory, setup, timed = scenario_memory(case, results)
        write_hex(out / f"{case.name}.hex", f"scenario {case.name}", memory)

        # write the history words
        history = {}
        for record, *_ in results:
            if record.epoch in case.history_epochs and record.words() is not None:
                for tap, word in enumerate(record.words()):
                    history[HISTORY_RECORD * record.epoch + tap] = word
        write_hex(out / f"{case.name}_history.hex", f"history words of scenario {case.name}", history)

        # print a summary
        for record, measurement, registers, filter_registers, events in results:
            if measurement:
                print(f"  epoch {record.epoch:2d} {record.channel} raw {measurement.raw / 256:9.4f}"
                      f" meas {measurement.value / 256:9.4f} kmax {measurement.kmax:2d}"
                      f" delta {measurement.delta:4d}", flush=True)
        print(f"  {len(setup)} setup writes, {len(timed)} timed writes, "
              f"{len(case.history_epochs)} history epochs", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
