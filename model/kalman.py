# Kalman filter

LIMIT = 1 << 31
EXTRA = 8
COVARIANCE_LIMIT = LIMIT << EXTRA
GAIN_MAX = (1 << 17) - 1
HALF_PERIOD = 1047552
PERIOD = 2095104
ROWS = {"rx": (1, 1, 1), "lb": (0, 0, 1), "partner": (-1, 1, 1)}
PAIRS = (("o", "o"), ("r", "r"), ("h", "h"), ("o", "r"), ("o", "h"), ("r", "h"))
STATES = ("o", "r", "h")
RING_ENTRIES = 32
EPOCH_MASK = 0xFFFFFFFF
TAG_MASK = 0xFFF
AGE_LIMIT = 2048
LOADING = 6


def sat(value):
    return max(-LIMIT, min(LIMIT - 1, value))


def sat_covariance(value):
    return max(-COVARIANCE_LIMIT, min(COVARIANCE_LIMIT - 1, value))


def rnd(value):
    return (value + (1 << 15)) >> 16


def wrap(value):
    return (value + HALF_PERIOD) % PERIOD - HALF_PERIOD


def gain(g, s):
    """Gain of one state, as the restoring divider forms it."""
    magnitude = abs(g)
    if magnitude >= 4 * s:
        quotient = GAIN_MAX
    else:
        quotient = min((((magnitude << 17) // s) + 1) >> 1, GAIN_MAX)
    return -quotient if g < 0 else quotient


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


class Settings:
    """Filter registers of a scenario."""

    def __init__(self, q=(0, 0, 0), r=(0x10000, 0x10000, 0x10000), p0=0x01000000,
                 x0=(0, 0, 0)):
        self.q = q
        self.r = dict(zip(("rx", "lb", "partner"), r))
        self.p0 = p0
        self.x0 = x0
        self.enable_from = None
        self.load_at = None
        self.pairs = {}

    def partner_values(self, epoch):
        return self.pairs.get(epoch)

    def build(self):
        return Filter(self)


class Filter:

    def __init__(self, settings):
        self.settings = settings
        self.skipped_updates = 0
        self.reset()

    def reset(self):
        """State after core reset, with an empty ring and g = 1 for the next run."""
        self.x = dict.fromkeys(STATES, 0)
        self.p = {pair: 0 for pair in PAIRS}
        self.ring = [None] * RING_ENTRIES
        self.ring_next = 0
        self.rejects = 0
        self.epoch = 0
        self.fresh = True

    def covariance(self, a, b):
        if (a, b) in self.p:
            return self.p[(a, b)]
        return self.p[(b, a)]

    def load_covariance(self, p0):
        self.p = {pair: (signed32(p0) << EXTRA if pair[0] == pair[1] else 0) for pair in PAIRS}

    def update(self, row, noise, innovation):
        h = dict(zip(STATES, row))
        g = {i: sum(h[j] * self.covariance(i, j) for j in STATES) for i in STATES}
        s = sum(h[i] * g[i] for i in STATES) + (signed32(noise) << EXTRA)
        if s <= 0:
            self.skipped_updates += 1
            return
        k = {i: gain(g[i], s) for i in STATES}
        d = {i: g[i] - rnd(s * k[i]) for i in STATES}
        for i in STATES:
            self.x[i] = sat(self.x[i] + rnd(k[i] * innovation))

        # P - K g' - g K' + S K K', as K_a g_b + K_b d_a with d = g - S K
        for a, b in PAIRS:
            term = sat_covariance(self.p[(a, b)] - rnd(k[a] * g[b]))
            if a == b:
                self.p[(a, b)] = sat_covariance(term - (rnd(k[b] * d[a]) - LOADING))
            else:
                self.p[(a, b)] = sat_covariance(term - rnd(k[b] * d[a]))

    def predict(self, row):
        return sum(c * self.x[i] for c, i in zip(row, STATES))

    def run(self, epoch, measurement, pair):
        """One run after the end of an epoch. Return the events it raised."""
        settings = self.settings
        enabled = settings.enable_from is not None and epoch >= settings.enable_from
        events = set()

        # add the process noise of every epoch since the previous run
        gap = 1 if self.fresh else (epoch - self.epoch) & EPOCH_MASK
        for name, q in zip(STATES, settings.q):
            self.p[(name, name)] = sat_covariance(self.p[(name, name)] + ((gap * signed32(q)) << EXTRA))

        # drop the ring entries that are 2,048 epochs old or more, by their 12-bit tags
        if gap >= AGE_LIMIT:
            self.ring = [None] * RING_ENTRIES
        else:
            for place, entry in enumerate(self.ring):
                if entry and (epoch - entry[0]) & TAG_MASK >= AGE_LIMIT:
                    self.ring[place] = None

        # update with the channel measurement
        if enabled and measurement:
            row = ROWS[measurement.channel]
            innovation = wrap(measurement.value - self.predict(row))
            self.update(row, settings.r[measurement.channel], innovation)
            if measurement.channel == "rx":
                prediction = wrap(sat(self.predict(ROWS["partner"])))
                self.ring[self.ring_next] = (epoch & TAG_MASK, prediction)
                self.ring_next = (self.ring_next + 1) % RING_ENTRIES

        # update with the partner pair
        if enabled and pair:
            value, tag = pair
            match = None
            recent = (epoch - tag) & EPOCH_MASK < AGE_LIMIT
            for step in range(1, RING_ENTRIES + 1):
                entry = self.ring[(self.ring_next - step) % RING_ENTRIES]
                if recent and entry and entry[0] == tag & TAG_MASK:
                    match = entry
                    break
            if match:
                innovation = wrap(signed32(value) - match[1])
                self.update(ROWS["partner"], settings.r["partner"], innovation)
            else:
                self.rejects = min(self.rejects + 1, 0xFFFF)
                events.add("PARTNER_REJECT")

        # finish the run
        self.epoch = epoch & EPOCH_MASK
        self.fresh = False
        events.add("SOLUTION")
        if settings.load_at == epoch:
            for name, value in zip(STATES, settings.x0):
                self.x[name] = signed32(value)
            self.load_covariance(settings.p0)
            self.ring = [None] * RING_ENTRIES
        return events

    def registers(self):
        values = [self.x[i] for i in STATES] + [self.p[pair] >> EXTRA for pair in PAIRS]
        return [v & 0xFFFFFFFF for v in values] + [self.epoch & 0xFFFFFFFF, self.rejects]
