# Correlator bank and dump

import numpy as np

NUM_TAPS = 32


def correlate(i_samples, q_samples, live, chips, earlier_chips, num_taps=NUM_TAPS):
    """Tap sums of one epoch.

    chips holds the channel's generator chip of every cycle of the epoch, and
    earlier_chips the chips of the num_taps - 1 cycles before it.
    """
    history = np.concatenate([np.asarray(earlier_chips, dtype=np.int64)[-(num_taps - 1):],
                              np.asarray(chips, dtype=np.int64)])
    signs = 1 - 2 * history
    count = len(chips)
    i_live = np.where(live, i_samples, 0).astype(np.int64)
    q_live = np.where(live, q_samples, 0).astype(np.int64)

    i_sums = np.zeros(num_taps, dtype=np.int64)
    q_sums = np.zeros(num_taps, dtype=np.int64)
    for k in range(num_taps):
        start = num_taps - 1 - k
        tap_signs = signs[start:start + count]
        i_sums[k] = np.dot(i_live, tap_signs)
        q_sums[k] = np.dot(q_live, tap_signs)
    return i_sums, q_sums


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def dump_round(sums):
    """Round a 20-bit accumulator to its 16-bit history half."""
    return [wrap((wrap(int(a), 20) + 8) >> 4, 16) for a in sums]


def pack_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)
