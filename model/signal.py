# ADC signal generator

import numpy as np

from model.front_end import COS_TABLE, EPOCH, MASK32, SIN_TABLE, gold_chips


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


class Signal:
    """One port's ADC words as a function of the sample index."""

    def __init__(self, sel=0x001, delay=0, frac=0, freq=0, phase=0, amp=0, seed=0):
        self.sel = sel & 0x7FF
        self.delay = delay
        self.frac = frac
        self.freq = freq & MASK32
        self.phase = phase & MASK32
        self.amp = amp
        self.seed = seed & 0xFFFF
        self.chips = 1 - 2 * np.asarray(gold_chips(self.sel), dtype=np.int64)
        self.noise_states = np.zeros(0, dtype=np.int64)

    def _noise(self, last):
        # extend the LFSR sequence up to the last sample asked for
        known = len(self.noise_states)
        if last < known:
            return self.noise_states
        states = list(self.noise_states)
        state = self.seed if known == 0 else lfsr_step(int(states[-1]))
        for _ in range(known, last + 1):
            states.append(state)
            state = lfsr_step(state)
        self.noise_states = np.asarray(states, dtype=np.int64)
        return self.noise_states

    def words(self, samples):
        """Return the I and Q words of the given sample indices."""
        samples = np.asarray(samples, dtype=np.int64)
        positive = samples >= 0
        index = np.where(positive, samples, 0)

        # weigh the code with the quarter-sample fraction
        u = (index - self.delay) % EPOCH
        v = (index - self.delay - 1) % EPOCH
        weight = (4 - self.frac) * self.chips[u >> 2] + self.frac * self.chips[v >> 2]

        # look up the carrier
        theta = (np.uint64(self.phase) + np.uint64(self.freq) * index.astype(np.uint64)) & np.uint64(MASK32)
        k = (theta >> np.uint64(26)).astype(np.int64)
        cos = np.asarray(COS_TABLE, dtype=np.int64)[k]
        sin = np.asarray(SIN_TABLE, dtype=np.int64)[k]

        # add the noise
        states = self._noise(int(index.max()) if len(index) else 0)[index]
        noise_i = ((states & 0xF) ^ 0x8) - 0x8
        noise_q = (((states >> 8) & 0xF) ^ 0x8) - 0x8

        i_words = np.clip(((weight * self.amp * cos) >> 9) + noise_i, -512, 511)
        q_words = np.clip(((weight * self.amp * sin) >> 9) + noise_q, -512, 511)
        return np.where(positive, i_words, 0), np.where(positive, q_words, 0)
