# Random filter runs and the model's registers after each
import random
import sys

from model.kalman import STATES, Filter, Settings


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


def main(path, runs, seed, corrupt=None):
    rng = random.Random(seed)
    settings = Settings()
    kalman = Filter(settings)
    truth = {name: rng.randint(-2_000_000, 2_000_000) for name in STATES}
    epoch = rng.randint(0, 100)
    predictions = []
    lines = []
    for run in range(runs):
        # change the registers now and then, and load every so often
        if run % 40 == 0:
            settings.q = tuple(pick_process(rng) for _ in STATES)
            settings.r = {channel: pick_noise(rng) for channel in ("rx", "lb", "partner")}
            settings.p0 = pick_variance(rng)
            truth = {name: rng.randint(-2_000_000, 2_000_000) for name in STATES}
            settings.x0 = tuple(truth[name] + rng.randint(-20000, 20000) for name in STATES)
        load = (run % 40 == 0) or rng.random() < 0.02
        enable = rng.random() < 0.95
        settings.enable_from = 0 if enable else None
        settings.load_at = epoch if load else None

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
        if rng.random() < 0.7 and predictions:
            tag = rng.choice(predictions[-4:])
            if rng.random() < 0.1:
                tag = rng.randint(0, 0xFFFFFFFF)
            pair = (signed32(-truth["o"] + truth["r"] + truth["h"] + rng.randint(-300, 300)), tag)

        kalman.run(epoch, measurement, pair)
        if measurement and measurement.channel == "rx" and enable:
            predictions.append(epoch)

        registers = kalman.registers()
        if run == corrupt:
            registers[3] += 1
        fields = [int(enable), int(load), int(measurement is not None), int(bool(measurement and measurement.channel == "lb")), int(pair is not None)]
        words = [epoch, measurement.value if measurement else 0, pair[0] if pair else 0, pair[1] if pair else 0]
        words += list(settings.q) + [settings.r["rx"], settings.r["lb"], settings.r["partner"], settings.p0] + list(settings.x0)
        words += registers
        lines.append(" ".join(f"{field:x}" for field in fields) + " " + " ".join(f"{word & 0xFFFFFFFF:08x}" for word in words))

        # mostly consecutive epochs, some idle gaps, rarely a long one
        step = rng.choice([1] * 12 + [2, 3, 5, 100])
        if rng.random() < 0.01:
            step = rng.choice([2047, 2048, 5000])
        epoch = (epoch + step) & 0xFFFFFFFF

    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    note = f", KF_P_OO of run {corrupt} off by one" if corrupt is not None else ""
    print(f"kalman-unit: wrote {runs} runs from seed {seed} to {path}{note}")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]) if len(sys.argv) > 4 else None)
