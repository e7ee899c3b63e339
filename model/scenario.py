# Scenario and engine model

import numpy as np

from model.correlator import NUM_TAPS, correlate, dump_round, pack_word
from model.discriminator import Discriminator, wrap
from model.front_end import EPOCH, CodeReplica, carrier_index, mix, requantize
from model.kalman import Settings
from model.signal import Signal

READ_LATENCY = 3
CHANNELS = ("rx", "lb")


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

    def occupancy_of(self, port, epoch):
        return self.occupancy.get((port, epoch), 3)

    def temp_at(self, epoch):
        return self.temps[max(e for e in self.temps if e <= epoch)]

    def is_calibration(self, epoch):
        # The schedule for epoch 1 is decided before CTRL is written in epoch 0.
        period = self.cal_period
        return bool(period) and epoch >= 2 and epoch % period == period - 1

    def table(self, name):
        # Entries the testbench never writes are undefined in the design.
        table = [None] * 256
        for index, value in self.tables[name].items():
            table[index] = value
        return table


class EpochRecord:

    def __init__(self, epoch, channel, occupancy, valid, rep, i_words, q_words):
        self.epoch = epoch
        self.channel = channel
        self.occupancy = occupancy
        self.valid = valid
        self.rep = rep
        self.i_words = i_words
        self.q_words = q_words

    def words(self):
        return [pack_word(i, q) for i, q in zip(self.i_words, self.q_words)]


class Engine:
    """Epoch-level model of the engine from the first ranging epoch on."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.replicas = {name: CodeReplica(scenario.channels[name].code_sel) for name in CHANNELS}
        self.last_chips = {name: np.zeros(scenario.num_taps, dtype=np.int64) for name in CHANNELS}
        self.discriminators = {name: Discriminator(name, scenario.num_taps, scenario.block_length)
                               for name in CHANNELS}
        self.registers = dict.fromkeys(
            ["RX_RAW", "RX_MEAS", "RX_PEAK", "RX_POWER", "LB_RAW", "LB_MEAS", "LB_PEAK",
             "LB_POWER", "RX_REP", "LB_REP", "RX_MEAS_EPOCH", "LB_MEAS_EPOCH"], 0)
        self.filter = scenario.filter.build()

    def samples(self, port, epoch):
        """Front-end input words of one epoch, read register order."""
        scenario = self.scenario
        cycles = EPOCH * epoch + np.arange(EPOCH, dtype=np.int64)
        lag = np.full(EPOCH, READ_LATENCY + scenario.occupancy_of(port, epoch), dtype=np.int64)
        lag[0] = READ_LATENCY + scenario.occupancy_of(port, epoch - 1)
        return scenario.signals[port].words(cycles - lag)

    def run_epoch(self, epoch):
        scenario = self.scenario
        channel = "lb" if scenario.is_calibration(epoch) else "rx"
        settings = scenario.channels[channel]

        # advance both replicas
        chips = {}
        reps = {}
        for name in CHANNELS:
            config = scenario.channels[name]
            slew = scenario.slews.get((name, epoch), 0)
            reps[name], chips[name] = self.replicas[name].run_epoch(config.code_rate, config.code_sel, slew)

        # run the front end
        i_words, q_words = self.samples(channel, epoch)
        index = carrier_index(settings.carr_phase, settings.carr_freq)
        i_mixed, q_mixed = mix(i_words, q_words, index)
        i_samples = requantize(i_mixed, scenario.requant_shift)
        q_samples = requantize(q_mixed, scenario.requant_shift)

        # correlate and dump
        live = np.ones(EPOCH, dtype=bool)
        i_sums, q_sums = correlate(i_samples, q_samples, live, chips[channel],
                                   self.last_chips[channel], scenario.num_taps)
        for name in CHANNELS:
            self.last_chips[name] = chips[name][-scenario.num_taps:]
        valid = (channel, epoch) not in scenario.slews
        record = EpochRecord(epoch, channel, scenario.occupancy_of(channel, epoch), valid,
                             reps[channel], dump_round(i_sums), dump_round(q_sums))
        prefix = channel.upper()
        self.registers[prefix + "_REP"] = reps[channel]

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
        events |= self.filter.run(epoch, measurement, scenario.filter.partner_values(epoch))
        filter_registers = self.filter.registers()

        return record, measurement, dict(self.registers), filter_registers, events

    def run(self):
        results = []
        for epoch in range(1, self.scenario.last_epoch + 1):
            results.append(self.run_epoch(epoch))
        return results
