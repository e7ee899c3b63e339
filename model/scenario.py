# Scenario and engine model

import numpy as np

from model.correlator import NUM_TAPS, correlate, dump_round, pack_word
from model.discriminator import Discriminator, wrap
from model.front_end import EPOCH, CodeReplica, carrier_index, mix, requantize
from model.kalman import Settings
from model.signal import Signal

READ_LATENCY = 3
CHANNELS = ("rx", "lb")

# A CTRL write of a scenario completes in this cycle of its epoch, after cycle 0
# and before the loopback request rises.
WRITE_CYCLE = 4000


class Channel:
    """Register settings of one channel."""

    def __init__(self, carr_freq=0, carr_phase=0, code_rate=0x40000000, code_sel=0x001):
        self.carr_freq = carr_freq
        self.carr_phase = carr_phase
        self.code_rate = code_rate
        self.code_sel = code_sel


class Scenario:

    def __init__(self, name, last_epoch, rx_signal, lb_signal=None, rx=None, lb=None,
                 block_length=1, requant_shift=10, cal_period=0, num_taps=NUM_TAPS):
        self.name = name
        self.last_epoch = last_epoch
        self.signals = {"rx": rx_signal, "lb": lb_signal or Signal()}
        self.channels = {"rx": rx or Channel(), "lb": lb or Channel()}
        self.block_length = block_length
        self.requant_shift = requant_shift
        self.cal_period = cal_period
        self.num_taps = num_taps
        self.occupancy = {}
        self.slews = {}
        self.temps = {0: 0}
        self.tables = {"tx": {}, "rx": {}}
        self.filter = Settings()
        self.history_epochs = []
        self.controls = {}
        self.lb_lead = 256

    def occupancy_of(self, port, epoch):
        return self.occupancy.get((port, epoch), 3)

    def temp_at(self, epoch):
        return self.temps[max(e for e in self.temps if e <= epoch)]

    def enables_after(self, epoch):
        """RX_EN and CAL_EN once the CTRL writes up to this epoch are done."""
        if epoch < 0:
            return False, False
        enables = (True, bool(self.cal_period))
        for write_epoch in sorted(self.controls):
            if 0 < write_epoch <= epoch:
                enables = self.controls[write_epoch]
        return enables

    def is_calibration(self, epoch):
        # The schedule for an epoch is decided at the start of the epoch before it.
        period = self.cal_period
        cal_enable = self.enables_after(epoch - 2)[1]
        return bool(period) and cal_enable and epoch % period == period - 1

    def ranging(self, epoch):
        """Whether ranging is on in the first, the last, every and any cycle of an epoch."""
        rise = EPOCH - max(64, min(EPOCH - 1, self.lb_lead))
        calibration = self.is_calibration(epoch)
        calibration_next = self.is_calibration(epoch + 1)
        before = any(self.enables_after(epoch - 1))
        after = any(self.enables_after(epoch))
        write = WRITE_CYCLE if epoch == 0 or epoch in self.controls else EPOCH

        def on(cycle):
            enabled = before if cycle < write else after
            return enabled or calibration or (calibration_next and cycle >= rise)

        # check one cycle of every stretch between changes
        values = [on(cycle) for cycle in sorted({0, min(write, EPOCH - 1), rise, EPOCH - 1})]
        return Ranging(on(0), on(EPOCH - 1), all(values), any(values))

    def buffer_mode(self, port, epoch):
        """Whether a port's buffer runs through an epoch ("all"), not at all ("none"), or neither."""
        if port == "lb":
            return "all" if self.is_calibration(epoch) else "none"
        before = self.enables_after(epoch - 1)[0]
        after = self.enables_after(epoch)[0]
        if epoch >= 1 and before and after:
            return "all"
        if not before and not after:
            return "none"
        return None

    def table(self, name):
        # Entries the testbench never writes are undefined in the design.
        table = [None] * 256
        for index, value in self.tables[name].items():
            table[index] = value
        return table


class Ranging:

    def __init__(self, first, last, every, some):
        self.first = first
        self.last = last
        self.every = every
        self.some = some


class EpochRecord:
    """One epoch as the history controller records it.

    An idle epoch is not recorded (processed False). The words are None where
    they depend on the cycle of a CTRL write, which happens only in epochs
    recorded invalid.
    """

    def __init__(self, epoch, channel, occupancy, valid, rep, i_words, q_words, processed=True):
        self.epoch = epoch
        self.channel = channel
        self.occupancy = occupancy
        self.valid = valid
        self.rep = rep
        self.i_words = i_words
        self.q_words = q_words
        self.processed = processed

    def words(self):
        if self.i_words is None:
            return None
        return [pack_word(i, q) for i, q in zip(self.i_words, self.q_words)]


class Engine:
    """Epoch-level model of the engine from core reset on."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.replicas = dict.fromkeys(CHANNELS)
        self.last_chips = {name: np.zeros(scenario.num_taps, dtype=np.int64) for name in CHANNELS}
        self.discriminators = {name: Discriminator(name, scenario.num_taps, scenario.block_length)
                               for name in CHANNELS}
        self.registers = dict.fromkeys(
            ["RX_RAW", "RX_MEAS", "RX_PEAK", "RX_POWER", "LB_RAW", "LB_MEAS", "LB_PEAK",
             "LB_POWER", "RX_REP", "LB_REP", "RX_MEAS_EPOCH", "LB_MEAS_EPOCH"], 0)
        self.filter = scenario.filter.build()

        # state carried from one epoch to the next, as core reset leaves it
        self.moved = dict.fromkeys(CHANNELS, True)
        self.latched_rep = dict.fromkeys(CHANNELS, 0)
        self.pending_slews = {}
        self.stepping = False
        self.ranging_last = False
        self.window = True
        self.line_known = True
        self.pending_pair = None

    def samples(self, port, epoch):
        """Front-end input words of one epoch, read register order."""
        scenario = self.scenario
        cycles = EPOCH * epoch + np.arange(EPOCH, dtype=np.int64)
        lag = np.full(EPOCH, READ_LATENCY + scenario.occupancy_of(port, epoch), dtype=np.int64)
        lag[0] = READ_LATENCY + scenario.occupancy_of(port, epoch - 1)
        return scenario.signals[port].words(cycles - lag)

    def run_replicas(self, epoch, ranging):
        """Advance both replicas. Return the epoch's chips (None if unknown) and the move flags' sets."""
        scenario = self.scenario

        # continue, start from phase 0, or stay held
        continuing = self.stepping and self.ranging_last
        starting = not continuing and ranging.first
        normal = (continuing or starting) and ranging.every

        # queue the slews written in the epoch before
        for (name, slew_epoch), count in scenario.slews.items():
            if slew_epoch == epoch:
                self.pending_slews[name] = count

        chips = {}
        moved = {}
        for name in CHANNELS:
            config = scenario.channels[name]
            if starting:
                self.replicas[name] = CodeReplica(config.code_sel)

            # latch the phase where the front end takes the epoch start
            if ranging.first or self.window:
                self.latched_rep[name] = self.replicas[name].phase() if continuing else 0

            slew = 0
            if continuing or starting:
                slew = self.pending_slews.pop(name, 0)
            if normal:
                _, chips[name] = self.replicas[name].run_epoch(config.code_rate, config.code_sel, slew)
            else:
                chips[name] = None
                if continuing or starting:
                    self.replicas[name] = None
            moved[name] = bool(slew) or not normal

        # the delay lines hold while the replicas are held
        if normal:
            words_known = self.line_known
            self.line_known = True
        else:
            words_known = False
            if continuing or starting:
                self.line_known = False
        self.stepping = normal
        return chips, moved, not normal, words_known

    def correlate(self, epoch, channel, chips, words_known):
        """History words of the epoch's channel, or None where they are unknown."""
        scenario = self.scenario
        mode = scenario.buffer_mode(channel, epoch)
        if mode == "none":
            zeros = [0] * scenario.num_taps
            return zeros, list(zeros)
        if mode is None or not words_known:
            return None, None

        # run the front end
        settings = scenario.channels[channel]
        i_words, q_words = self.samples(channel, epoch)
        index = carrier_index(settings.carr_phase, settings.carr_freq)
        i_mixed, q_mixed = mix(i_words, q_words, index)
        i_samples = requantize(i_mixed, scenario.requant_shift)
        q_samples = requantize(q_mixed, scenario.requant_shift)

        # correlate and round for the history
        live = np.ones(EPOCH, dtype=bool)
        i_sums, q_sums = correlate(i_samples, q_samples, live, chips[channel],
                                   self.last_chips[channel], scenario.num_taps)
        return dump_round(i_sums), dump_round(q_sums)

    def run_epoch(self, epoch):
        scenario = self.scenario
        channel = "lb" if scenario.is_calibration(epoch) else "rx"
        ranging = scenario.ranging(epoch)
        processed = epoch == 0 or ranging.some

        # advance both replicas and correlate
        chips, sets, held_last, words_known = self.run_replicas(epoch, ranging)
        i_words, q_words = None, None
        if processed:
            i_words, q_words = self.correlate(epoch, channel, chips, words_known)
        for name in CHANNELS:
            if chips[name] is not None:
                self.last_chips[name] = chips[name][-scenario.num_taps:]
        self.ranging_last = ranging.last
        self.window = processed

        # collect the partner pair for the next filter run
        pair = scenario.filter.partner_values(epoch)
        if pair:
            self.pending_pair = pair

        # leave an idle epoch unrecorded, but keep its moves
        if not processed:
            for name in CHANNELS:
                self.moved[name] = self.moved[name] or sets[name]
            record = EpochRecord(epoch, channel, scenario.occupancy_of(channel, epoch), False, None,
                                 None, None, processed=False)
            return record, None, dict(self.registers), self.filter.registers(), set()

        # record the epoch with its channel's move flag
        running = scenario.buffer_mode(channel, epoch) == "all"
        valid = running and not (self.moved[channel] or sets[channel])
        for name in CHANNELS:
            if name == channel:
                self.moved[name] = held_last
            else:
                self.moved[name] = self.moved[name] or sets[name]
        record = EpochRecord(epoch, channel, scenario.occupancy_of(channel, epoch), valid,
                             self.latched_rep[channel], i_words, q_words)
        prefix = channel.upper()
        self.registers[prefix + "_REP"] = record.rep

        # run the discriminator
        events = set()
        measurement = self.discriminators[channel].after_dump(
            record, scenario.temp_at(epoch), scenario.table("tx"), scenario.table("rx"))
        if measurement:
            self.registers[prefix + "_RAW"] = measurement.raw
            self.registers[prefix + "_MEAS"] = measurement.value & 0xFFFFFFFF
            self.registers[prefix + "_PEAK"] = measurement.peak_register()
            self.registers[prefix + "_POWER"] = measurement.power_register()
            self.registers[prefix + "_MEAS_EPOCH"] = epoch & 0xFFFF
            events.add(prefix + "_MEAS")

        # run the filter
        pair, self.pending_pair = self.pending_pair, None
        events |= self.filter.run(epoch, measurement, pair)
        filter_registers = self.filter.registers()

        return record, measurement, dict(self.registers), filter_registers, events

    def run(self):
        """Results of epochs 1 to the last. Epoch 0, in which CTRL is written, is run but not listed."""
        results = []
        for epoch in range(self.scenario.last_epoch + 1):
            result = self.run_epoch(epoch)
            if epoch:
                results.append(result)
        return results
