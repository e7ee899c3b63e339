# Random filter runs and the model's registers after each
import argparse
import random

from model.kalman import STATES, Filter, Settings

RANDOM = 0
BACK_TO_BACK = 1
RESET = 2

# Shortest run lengths in cycles with g of 0 or 1, by channel update and pair, and what a larger g
# adds. A pair that matches makes the run longer, and an update that ends at S <= 0 shorter.
SHORTEST = {(None, False): 33, (None, True): 66, ("rx", False): 144, ("rx", True): 177,
            ("lb", False): 123, ("lb", True): 156}
LONG_GAP = 71


class Measurement:

    def __init__(self, channel, value):
        self.channel = channel
        self.value = value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def pick_variance(rng):
    return rng.choice([1, 2, 0x100, 0x4000, 0x10000, 0x0100_0000, 0x2000_0000, 0x7FFF_FFFF, rng.randint(1, 0x7FFF_FFFF)])


def pick_noise(rng):
    return rng.choice([1, 3, 0x100, 0x4000, 0x10000, 0x40_0000, rng.randint(1, 0x7FFF_FFFF)])


def pick_process(rng):
    return rng.choice([0, 1, 0x10, 0x400, 0x10000, rng.randint(0, 0x7FFF_FFFF)])


def pick_small(rng, values):
    return rng.choice(values + [rng.randint(0, 3)])


class Runs:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.settings = Settings()
        self.kalman = Filter(self.settings)
        self.truth = {name: self.rng.randint(-2_000_000, 2_000_000) for name in STATES}
        self.epoch = self.rng.randint(0, 100)
        self.predictions = []
        self.lines = []

    def change_registers(self, small):
        rng = self.rng
        settings = self.settings
        if small:
            # Zero noise and variances let S reach 0, so the update ends before its gain.
            settings.q = tuple(pick_small(rng, [0] * 10 + [1, 0x10]) for _ in STATES)
            settings.r = {channel: pick_small(rng, [0] * 10 + [1, 0x100]) for channel in ("rx", "lb", "partner")}
            settings.p0 = pick_small(rng, [0] * 8 + [1, 0x100, 0x10000])
        else:
            settings.q = tuple(pick_process(rng) for _ in STATES)
            settings.r = {channel: pick_noise(rng) for channel in ("rx", "lb", "partner")}
            settings.p0 = pick_variance(rng)
        self.truth = {name: rng.randint(-2_000_000, 2_000_000) for name in STATES}
        settings.x0 = tuple(self.truth[name] + rng.randint(-20000, 20000) for name in STATES)

    def draw(self, run):
        rng = self.rng
        truth = self.truth
        load = (run % 40 == 0) or rng.random() < 0.02
        enable = rng.random() < 0.95
        self.settings.enable_from = 0 if enable else None
        self.settings.load_at = self.epoch if load else None

        # measurements near the truth, some far off
        kind = rng.random()
        if kind < 0.6:
            measurement = Measurement("rx", truth["o"] + truth["r"] + truth["h"] + rng.randint(-300, 300))
        elif kind < 0.9:
            measurement = Measurement("lb", truth["h"] + rng.randint(-300, 300))
        else:
            measurement = None
        if measurement and rng.random() < 0.05:
            measurement.value = rng.randint(-(1 << 31), (1 << 31) - 1)

        # a pair from a recent partner block, an unknown one, or none
        pair = None
        if rng.random() < 0.7 and self.predictions:
            tag = rng.choice(self.predictions[-4:])
            if rng.random() < 0.1:
                tag = rng.randint(0, 0xFFFFFFFF)
            pair = (signed32(-truth["o"] + truth["r"] + truth["h"] + rng.randint(-300, 300)), tag)
        return enable, load, measurement, pair

    def step(self):
        # mostly consecutive epochs, some idle gaps, rarely a long one
        rng = self.rng
        step = rng.choice([1] * 12 + [2, 3, 5, 100])
        if rng.random() < 0.01:
            step = rng.choice([2047, 2048, 5000])
        self.epoch = (self.epoch + step) & 0xFFFFFFFF

    def write(self, order, enable, load, measurement, pair, registers, skipped=0, reset_cycle=0, reset_delay=0):
        settings = self.settings
        fields = [order, skipped, reset_cycle, reset_delay]
        fields += [int(enable), int(load), int(measurement is not None), int(bool(measurement and measurement.channel == "lb")), int(pair is not None)]
        words = [self.epoch, measurement.value if measurement else 0, pair[0] if pair else 0, pair[1] if pair else 0]
        words += list(settings.q) + [settings.r["rx"], settings.r["lb"], settings.r["partner"], settings.p0] + list(settings.x0)
        words += registers
        self.lines.append(" ".join(f"{field:x}" for field in fields) + " " + " ".join(f"{word & 0xFFFFFFFF:08x}" for word in words))

    def random_runs(self, runs, corrupt):
        kalman = self.kalman
        for run in range(runs):
            # change the registers now and then, and load every so often
            if run % 40 == 0:
                self.change_registers(False)
            enable, load, measurement, pair = self.draw(run)

            kalman.run(self.epoch, measurement, pair)
            if measurement and measurement.channel == "rx" and enable:
                self.predictions.append(self.epoch)

            registers = kalman.registers()
            if run == corrupt:
                registers[3] += 1
            self.write(RANDOM, enable, load, measurement, pair, registers)
            self.step()

    def order_runs(self, runs):
        rng = self.rng
        kalman = self.kalman
        counts = {BACK_TO_BACK: 0, RESET: 0, "skipped": 0}
        fresh = False
        previous = RANDOM
        for run in range(runs):
            # two groups of 40 runs in three keep S near 0
            if run % 40 == 0:
                self.change_registers(run % 120 < 80)
            enable, load, measurement, pair = self.draw(run)

            # start in the first idle cycle after the last solution, or reset inside the run
            order = rng.choice([RANDOM] * 9 + [BACK_TO_BACK] * 8 + [RESET] * 3)
            if order == BACK_TO_BACK and previous == RESET:
                order = RANDOM
            counts[order] = counts.get(order, 0) + 1

            if order == RESET:
                # pick a cycle inside the run and a point between clock edges
                update = measurement.channel if (measurement and enable) else None
                shortest = SHORTEST[(update, bool(pair and enable))]
                if not fresh and (self.epoch - kalman.epoch) & 0xFFFFFFFF > 1:
                    shortest += LONG_GAP
                cycle = rng.randint(1, 32) if rng.random() < 0.3 else rng.randint(1, shortest - 1)
                delay = rng.choice([1, 2, 3, 4, 6, 7, 8, 9])
                kalman.reset()
                self.predictions = []
                self.write(order, enable, load, measurement, pair, kalman.registers(), 0, cycle, delay)
                fresh = True
            else:
                skipped = kalman.skipped_updates
                kalman.run(self.epoch, measurement, pair)
                skipped = kalman.skipped_updates - skipped
                counts["skipped"] += skipped
                if measurement and measurement.channel == "rx" and enable:
                    self.predictions.append(self.epoch)
                self.write(order, enable, load, measurement, pair, kalman.registers(), skipped)
                fresh = False
            previous = order
            self.step()
        return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path")
    parser.add_argument("runs", type=int)
    parser.add_argument("seed", type=int)
    parser.add_argument("--order-runs", type=int, default=0)
    parser.add_argument("--corrupt", type=int)
    arguments = parser.parse_args()

    runs = Runs(arguments.seed)
    runs.random_runs(arguments.runs, arguments.corrupt)
    counts = runs.order_runs(arguments.order_runs)
    with open(arguments.path, "w") as file:
        file.write("\n".join(runs.lines) + "\n")

    note = f", KF_P_OO of run {arguments.corrupt} off by one" if arguments.corrupt is not None else ""
    print(f"kalman-unit: wrote {arguments.runs} random runs from seed {arguments.seed} to {arguments.path}{note}")
    if arguments.order_runs:
        print(f"kalman-unit: then {arguments.order_runs} runs with {counts['skipped']} aborted updates, "
              f"{counts[RESET]} core resets and {counts[BACK_TO_BACK]} back-to-back starts")


if __name__ == "__main__":
    main()
