# Discriminator and delay tables

from model.front_end import PHASE_UNITS

LATENCY_ALIGN = 3
TABLE_DEPTH = 256


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def block_power(records, num_taps):
    """Non-coherent sum over a block, records oldest first."""
    newest = records[-1]
    power = [0] * num_taps
    for record in records:
        shift = record.occupancy - newest.occupancy
        for k in range(num_taps):
            tap = k + shift
            if 0 <= tap < num_taps:
                power[k] += record.i_words[tap] ** 2 + record.q_words[tap] ** 2
    return power


def interpolate(power):
    """Peak tap, fraction in 1/256 sample and edge flag."""
    num_taps = len(power)
    kmax = max(range(num_taps), key=lambda k: (power[k], -k))
    if kmax == 0 or kmax == num_taps - 1:
        return kmax, 0, True

    a, b, c = power[kmax - 1], power[kmax], power[kmax + 1]
    numerator = c - a
    denominator = 2 * (2 * b - a - c)
    if denominator == 0:
        return kmax, 0, False

    # divide magnitudes and truncate towards zero
    magnitude = (256 * abs(numerator)) // denominator
    delta = magnitude if numerator >= 0 else -magnitude
    return kmax, delta, False


def raw_delay(rep, kmax, delta, occupancy):
    return (rep + 256 * kmax + delta - 256 * occupancy - 256 * LATENCY_ALIGN) % PHASE_UNITS


def table_correction(table, temp):
    index = (temp >> 8) & 0xFF
    fraction = temp & 0xFF
    low = table[index]
    high = table[min(index + 1, TABLE_DEPTH - 1)]
    return low + (((high - low) * fraction) >> 8)


class Measurement:

    def __init__(self, channel, epoch, raw, value, kmax, delta, edge, power, rep):
        self.channel = channel
        self.epoch = epoch
        self.raw = raw
        self.value = value
        self.kmax = kmax
        self.delta = delta
        self.edge = edge
        self.power = power
        self.rep = rep

    def peak_register(self):
        return (self.kmax & 0x3F) | ((self.delta & 0x1FF) << 8) | (int(self.edge) << 24)

    def power_register(self):
        return (self.power >> 4) & 0xFFFFFFFF


class Discriminator:
    """Block forming and measurement of one channel."""

    def __init__(self, channel, num_taps, block_length):
        self.channel = channel
        self.num_taps = num_taps
        self.block_length = block_length
        self.records = []
        self.valid_run = 0

    def after_dump(self, record, temp, tx_table, rx_table):
        self.records = (self.records + [record])[-16:]
        if not record.valid:
            self.valid_run = 0
            return None
        self.valid_run += 1
        if self.valid_run < self.block_length:
            return None
        self.valid_run = 0

        # sum the block and find the peak
        block = self.records[-self.block_length:]
        power = block_power(block, self.num_taps)
        kmax, delta, edge = interpolate(power)
        raw = raw_delay(record.rep, kmax, delta, record.occupancy)

        # correct with the delay tables
        correction = table_correction(rx_table, temp)
        if self.channel == "lb":
            correction += table_correction(tx_table, temp)
        value = wrap(raw - correction, 32)
        return Measurement(self.channel, record.epoch, raw, value, kmax, delta, edge,
                           power[kmax], record.rep)
