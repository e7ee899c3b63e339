# Front end and code replica

import math

import numpy as np

CHIPS = 2046


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


COS_TABLE = [round_away(127 * math.cos(2 * math.pi * k / 64)) for k in range(64)]
SIN_TABLE = [round_away(127 * math.sin(2 * math.pi * k / 64)) for k in range(64)]


def gold_step(g1, g2):
    f1 = ((g1 >> 10) ^ (g1 >> 1)) & 1
    f2 = ((g2 >> 10) ^ (g2 >> 7) ^ (g2 >> 4) ^ (g2 >> 1)) & 1
    return ((g1 << 1) | f1) & 0x7FF, ((g2 << 1) | f2) & 0x7FF


def gold_chips(sel):
    """Chip bits 0 .. 2045 of the code that starts from G2 = sel."""
    g1 = 0x7FF
    g2 = sel & 0x7FF
    bits = []
    for _ in range(CHIPS):
        bits.append(((g1 >> 10) ^ (g2 >> 10)) & 1)
        g1, g2 = gold_step(g1, g2)
    return bits


EPOCH = 8184
PHASE_UNITS = EPOCH * 256
MASK32 = 0xFFFFFFFF


class CodeReplica:
    """Code NCO and Gold generator of one channel, in core cycles."""

    def __init__(self, sel=0x001):
        self.fraction = 0
        self.count = 0
        self.g1 = 0x7FF
        self.g2 = sel & 0x7FF

    def phase(self):
        value = 1024 * self.count + (self.fraction >> 22)
        return (-value) % PHASE_UNITS

    def chip(self):
        return ((self.g1 >> 10) ^ (self.g2 >> 10)) & 1

    def run_epoch(self, rate, sel, slew=0):
        """Run one epoch. Return the replica phase latched at its start and its chips."""
        rep = self.phase()
        rate &= MASK32
        sel &= 0x7FF
        chips = np.empty(EPOCH, dtype=np.int8)
        hold = slew
        for n in range(EPOCH):
            chips[n] = ((self.g1 >> 10) ^ (self.g2 >> 10)) & 1

            # hold still while a slew runs
            if hold:
                hold -= 1
                continue

            total = self.fraction + rate
            self.fraction = total & MASK32
            if total >> 32:
                self.count += 1
                if self.count == CHIPS:
                    self.count = 0
                    self.g1 = 0x7FF
                    self.g2 = sel
                else:
                    self.g1, self.g2 = gold_step(self.g1, self.g2)
        return rep, chips


def carrier_index(phase, freq, count=EPOCH):
    steps = np.arange(count, dtype=np.uint64)
    theta = (np.uint64(phase & MASK32) + np.uint64(freq & MASK32) * steps) & np.uint64(MASK32)
    return (theta >> np.uint64(26)).astype(np.int64)


def mix(i_words, q_words, index):
    cos = np.asarray(COS_TABLE, dtype=np.int64)[index]
    sin = np.asarray(SIN_TABLE, dtype=np.int64)[index]
    i_mixed = i_words * cos + q_words * sin
    q_mixed = q_words * cos - i_words * sin
    return i_mixed, q_mixed


def requantize(values, shift):
    shift = max(4, min(15, shift))
    return np.clip((values + (1 << (shift - 1))) >> shift, -63, 63)
