# Reference model checks

import random

import numpy as np
import pytest

from model import scenario as engine_model
from model.discriminator import LATENCY_ALIGN, interpolate, table_correction
from model.front_end import CHIPS, EPOCH, CodeReplica, gold_chips, gold_step
from model.generate import filter_wide
from model.kalman import EXTRA, PAIRS, STATES, Filter, Settings, wrap
from model.scenario import Channel, Engine, Scenario
from model.signal import Signal, lfsr_step

PAIRING_OFFSET = LATENCY_ALIGN - engine_model.READ_LATENCY


def register_period(feedback_taps):
    state = 1
    for step in range(1, 4096):
        feedback = 0
        for tap in feedback_taps:
            feedback ^= (state >> tap) & 1
        state = ((state << 1) | feedback) & 0x7FF
        if state == 1:
            return step
    return None


def test_gold_registers_are_maximal():
    print("G1 and G2 periods")
    assert register_period((10, 1)) == 2047
    assert register_period((10, 7, 4, 1)) == 2047


@pytest.mark.parametrize("sel", [0x001, 0x2A5, 0x3C1, 0x0F5, 0x2F3, 0x7FF])
def test_gold_code_balance(sel):
    # Run the registers through a whole 2,047-chip period for the Gold bound.
    g1, g2 = 0x7FF, sel
    bits = []
    for _ in range(2047):
        bits.append(((g1 >> 10) ^ (g2 >> 10)) & 1)
        g1, g2 = gold_step(g1, g2)
    ones = sum(bits)
    print(f"code 0x{sel:03x}: {ones} ones in 2047 chips")
    assert abs(2 * ones - 2047) <= 65
    assert gold_chips(sel) == bits[:CHIPS]


def full_period(sel):
    g1, g2 = 0x7FF, sel
    bits = []
    for _ in range(2047):
        bits.append(((g1 >> 10) ^ (g2 >> 10)) & 1)
        g1, g2 = gold_step(g1, g2)
    return 1 - 2 * np.asarray(bits)


def test_gold_cross_correlation_bound():
    first = full_period(0x001)
    second = full_period(0x2A5)
    worst = max(abs(int(np.dot(first, np.roll(second, shift)))) for shift in range(2047))
    print(f"largest cross-correlation {worst}")
    assert worst <= 65


def test_replica_repeats_every_epoch():
    replica = CodeReplica(0x001)
    first_rep, first = replica.run_epoch(0x40000000, 0x001)
    second_rep, second = replica.run_epoch(0x40000000, 0x001)
    expected = np.repeat(np.asarray(gold_chips(0x001), dtype=np.int8), 4)
    assert first_rep == second_rep == 0
    assert np.array_equal(first, expected)
    assert np.array_equal(second, expected)


def test_slew_moves_replica_phase():
    replica = CodeReplica(0x001)
    replica.run_epoch(0x40000000, 0x001, slew=4980)
    rep, _ = replica.run_epoch(0x40000000, 0x001)
    assert rep == 4980 * 256


def test_lfsr_period():
    state = 0xACE1
    for step in range(1, 70000):
        state = lfsr_step(state)
        if state == 0xACE1:
            break
    assert step == 65535


def test_signal_check_words():
    signal = Signal(sel=0x001, delay=5, frac=1, freq=0x02000000, phase=0x40000000, amp=200, seed=0xACE1)
    i_words, q_words = signal.words([0, 1, 2, 3, 4, 5, 6, 7, 100000, 100001, 100002, 100003])
    assert list(i_words) == [1, 3, -12, -20, -42, 15, 50, 59, -203, 91, 196, 196]
    assert list(q_words) == [194, 191, 199, 203, 193, -102, -199, -191, -7, 2, 23, 12]


def parabola(vertex, curvature, peak, taps=48):
    # Build an exact integer parabola with its vertex at vertex / 4096 taps.
    return [peak - curvature * (4096 * k - vertex) ** 2 for k in range(taps)]


def test_interpolation_against_vertex():
    rng = random.Random(7)
    worst = 0.0
    for _ in range(2000):
        vertex = rng.randrange(4096 * 2, 4096 * 45)
        power = parabola(vertex, rng.randrange(1, 50), 1 << 40)
        kmax, delta, edge = interpolate(power)
        assert not edge
        error = abs(kmax + delta / 256 - vertex / 4096)
        worst = max(worst, error)
        assert abs(delta) <= 128
    print(f"worst interpolation error {worst * 256:.3f}/256 sample")
    assert worst < 1 / 256


def test_interpolation_edges():
    power = [10] * 48
    power[0] = 100
    assert interpolate(power) == (0, 0, True)
    power = [10] * 48
    power[47] = 100
    assert interpolate(power) == (47, 0, True)
    assert interpolate([5] * 48) == (0, 0, True)
    flat = [0] * 48
    flat[19] = flat[20] = flat[21] = 9
    assert interpolate(flat) == (19, 128, False)


def test_table_interpolation():
    table = [None] * 256
    table[100], table[101] = 1000, -600
    table[255] = 300
    table[10], table[11] = -50, 77
    assert table_correction(table, 0x6400) == 1000
    assert table_correction(table, 0x6440) == 1000 + ((-1600 * 64) >> 8)
    assert table_correction(table, 0x6440) == 600
    assert table_correction(table, 0x64FF) == 1000 + ((-1600 * 255) >> 8)
    assert table_correction(table, 0xFFC0) == 300
    assert table_correction(table, 0x0A01) == -50 + ((127 * 1) >> 8)
    assert table_correction(table, 0x0A80) == -50 + 63
    # check that a negative slope rounds towards minus infinity
    table[20], table[21] = 0, -1
    assert table_correction(table, 0x1401) == -1


@pytest.mark.parametrize("delay,frac", [(3, 0), (5, 1), (17, 2), (23, 3)])
def test_known_delay_recovered(delay, frac):
    case = Scenario("delay", 2, Signal(sel=0x001, delay=delay, frac=frac, amp=150, seed=0x1234))
    case.tables["rx"] = {0: 0, 1: 0}
    results = Engine(case).run()
    measurement = results[-1][1]
    measured = (measurement.raw / 256 + PAIRING_OFFSET + EPOCH / 2) % EPOCH - EPOCH / 2
    print(f"delay {delay + frac / 4}: measured {measured:.4f}")
    assert abs(measured - (delay + frac / 4)) <= 0.25


def test_slewed_delay_recovered():
    case = Scenario("slew", 4, Signal(sel=0x001, delay=5000, amp=150, seed=0x1D2C), block_length=2)
    case.slews = {("rx", 2): 4980}
    case.tables["rx"] = {0: 0, 1: 0}
    measurements = [result[1] for result in Engine(case).run() if result[1]]
    assert [m.epoch for m in measurements] == [4]
    measured = measurements[0].raw / 256 + PAIRING_OFFSET
    print(f"slewed delay measured {measured:.4f}")
    assert measurements[0].kmax == 5000 + engine_model.READ_LATENCY + 3 - 4980
    assert abs(measured - 5000) <= 0.25


def two_channel_case(last_epoch, slews):
    rx = Signal(sel=0x001, delay=20, amp=160, seed=0x4B1D)
    lb = Signal(sel=0x2A5, delay=22, frac=2, amp=200, seed=0x6C0F)
    case = Scenario("two_channel", last_epoch, rx, lb, lb=Channel(code_sel=0x2A5), cal_period=3)
    case.slews = slews
    case.tables["tx"] = {0: 0, 1: 0}
    case.tables["rx"] = {0: 0, 1: 0}
    return case


def validity(results):
    return {record.epoch: (record.channel, record.valid) for record, *_ in results if record.processed}


def test_first_records_follow_the_move_flags():
    # Both flags are set from core reset, and the replicas are still held in epoch 0's last cycle.
    results = Engine(two_channel_case(8, {})).run()
    print(f"records {validity(results)}")
    assert validity(results) == {1: ("rx", False), 2: ("lb", False), 3: ("rx", True), 4: ("rx", True),
                                 5: ("lb", True), 6: ("rx", True), 7: ("rx", True), 8: ("lb", True)}
    assert {m.epoch for _, m, *_ in results if m} == {3, 4, 5, 6, 7, 8}


def test_slews_of_both_channels():
    # The loopback slew runs in partner epoch 4, so its flag makes loopback epoch 5 invalid.
    results = Engine(two_channel_case(6, {("rx", 3): 8, ("lb", 4): 24})).run()
    registers = {record.epoch: values for record, _, values, *_ in results}
    measurements = {m.epoch: m for m in (result[1] for result in results) if m}
    assert registers[4]["RX_REP"] == 8 * 256
    assert registers[5]["LB_REP"] == 24 * 256
    assert validity(results)[5] == ("lb", False)
    assert set(measurements) == {4, 6}

    # A loopback slew in its own epoch invalidates that epoch only.
    results = Engine(two_channel_case(8, {("rx", 3): 8, ("lb", 5): 24})).run()
    measurements = {m.epoch: m for m in (result[1] for result in results) if m}
    assert set(measurements) == {4, 6, 7, 8}
    for epoch, delay in ((4, 20), (6, 20), (8, 22.5)):
        measured = measurements[epoch].raw / 256 + PAIRING_OFFSET
        print(f"epoch {epoch}: delay {delay}, measured {measured:.4f}")
        assert abs(measured - delay) <= 0.25


def test_slew_in_the_other_channel_epoch():
    # An rx slew of 100 written in epoch 8 runs in calibration epoch 9.
    rx = Signal(sel=0x001, delay=110, amp=160, seed=0x2D2D)
    lb = Signal(sel=0x2A5, delay=20, amp=160, seed=0x5E5E)
    case = Scenario("slew_cross", 19, rx, lb, lb=Channel(code_sel=0x2A5), block_length=4, cal_period=10)
    case.slews = {("rx", 9): 100, ("lb", 12): 40}
    case.tables["tx"] = {0: 0, 1: 0}
    case.tables["rx"] = {0: 0, 1: 0}
    results = Engine(case).run()
    records = validity(results)
    measurements = {m.epoch: m for _, m, *_ in results if m and m.channel == "rx"}
    print(f"records {records}")
    assert records[10] == ("rx", False) and records[11] == ("rx", True)
    assert records[19] == ("lb", False)
    assert set(measurements) == {5, 14, 18}
    for epoch in (14, 18):
        measured = measurements[epoch].raw / 256 + PAIRING_OFFSET
        print(f"block ending at epoch {epoch}: measured {measured:.4f}")
        assert abs(measured - 110) <= 0.25


def test_calibration_clear_before_scheduled_epoch():
    # CAL_EN and RX_EN are cleared in epoch 8; calibration epoch 9 was decided at its start.
    case = two_channel_case(16, {})
    case.cal_period = 5
    case.controls = {8: (False, False), 12: (True, True)}
    results = Engine(case).run()
    records = {record.epoch: record for record, *_ in results}
    events = {record.epoch: found for record, _, _, _, found in results}
    assert records[8].processed and not records[8].valid
    assert records[9].processed and records[9].channel == "lb" and not records[9].valid
    assert records[9].rep == 0
    assert "LB_MEAS" not in events[9] and "SOLUTION" in events[9]
    for epoch in (10, 11):
        assert not records[epoch].processed and not events[epoch]

    # Ranging comes back on in epoch 12, and the next epoch of each channel is invalid.
    print(f"records {validity(results)}")
    assert validity(results)[12] == ("rx", False)
    assert validity(results)[13] == ("rx", False)
    assert validity(results)[14] == ("lb", False)
    assert validity(results)[15] == ("rx", True)


def test_ranging_restart_loses_slews_and_counts():
    case = two_channel_case(20, {("lb", 5): 24})
    case.block_length = 2
    case.controls = {9: (False, False), 11: (True, True)}
    results = Engine(case).run()
    records = validity(results)
    measurements = [m for _, m, *_ in results if m and m.channel == "lb"]
    print(f"records {records}")

    # Loopback epoch 8 leaves a block half full, and epoch 14 after the restart is invalid.
    assert records[8] == ("lb", True) and records[14] == ("lb", False)
    assert 10 not in records and records[11] == ("rx", False)
    assert [m.epoch for m in measurements] == [20]

    # The slew of epoch 5 is lost with the replica's position.
    assert results[7][2]["LB_REP"] == 24 * 256
    assert measurements[0].rep == 0
    measured = measurements[0].raw / 256 + PAIRING_OFFSET
    assert abs(measured - 22.5) <= 0.25


def test_idle_epochs_are_not_processed():
    case = two_channel_case(9, {})
    case.cal_period = 0
    case.controls = {3: (False, False), 7: (True, False)}
    case.filter = Settings(q=(0x100, 0x200, 0x300))
    results = Engine(case).run()
    processed = [record.epoch for record, *_ in results if record.processed]
    solutions = [record.epoch for record, _, _, _, found in results if "SOLUTION" in found]
    assert processed == solutions == [1, 2, 3, 7, 8, 9]

    # The run after epoch 7 covers the three idle epochs and its own.
    covariance = {record.epoch: values[3:6] for record, _, _, values, _ in results}
    assert covariance[3] == [4 * q for q in (0x100, 0x200, 0x300)]
    assert covariance[7] == [8 * q for q in (0x100, 0x200, 0x300)]


def test_recentring_inside_block():
    case = Scenario("occupancy", 5, Signal(sel=0x001, delay=20, frac=2, amp=150, seed=0x4321), block_length=4)
    case.tables["rx"] = {0: 0, 1: 0}
    steady = [r[1] for r in Engine(case).run() if r[1]][0]
    case.occupancy = {("rx", 3): 4, ("rx", 4): 2}
    moved = [r[1] for r in Engine(case).run() if r[1]][0]
    print(f"raw steady {steady.raw}, with re-centring {moved.raw}")
    assert abs(moved.raw - steady.raw) <= 8


class Synthetic:

    def __init__(self, channel, epoch, value):
        self.channel = channel
        self.epoch = epoch
        self.value = value


def test_filter_separates_offset_and_range():
    rng = random.Random(11)
    settings = Settings(q=(0x400, 0x400, 0x10), r=(0x10000, 0x10000, 0x10000), p0=0x01000000)
    settings.enable_from = 0
    kalman = Filter(settings)
    kalman.x = dict.fromkeys(STATES, 0)
    kalman.load_covariance(settings.p0)

    # Offset and range move in opposite directions, so only the partner value can split them.
    def truth(epoch):
        return 512 + 2 * epoch, 3000 - 3 * epoch, 640

    def noisy(value):
        return int(round(value + rng.gauss(0, 64)))

    pending = None
    for epoch in range(1, 400):
        offset, range_, hardware = truth(epoch)
        if epoch % 5 == 4:
            measurement = Synthetic("lb", epoch, noisy(hardware))
        else:
            measurement = Synthetic("rx", epoch, noisy(offset + range_ + hardware))
        kalman.run(epoch, measurement, pending)
        pending = None
        if measurement.channel == "rx":
            pending = (noisy(-offset + range_ + hardware), epoch)

    offset, range_, hardware = truth(399)
    errors = [kalman.x["o"] - offset, kalman.x["r"] - range_, kalman.x["h"] - hardware]
    print(f"final errors in 1/256 sample: {errors}, rejects {kalman.rejects}")
    assert kalman.rejects == 0
    assert all(abs(error) <= 96 for error in errors)


def test_filter_rejects_old_and_unknown_epochs():
    settings = Settings()
    settings.enable_from = 0
    kalman = Filter(settings)
    for epoch in range(1, 34):
        kalman.run(epoch, Synthetic("rx", epoch, 100), None)
    kalman.run(34, None, (100, 1))
    assert kalman.rejects == 1
    kalman.run(35, None, (100, 2))
    assert kalman.rejects == 1
    kalman.run(36, None, (100, 999))
    assert kalman.rejects == 2


def test_filter_rejects_a_tag_65536_epochs_later():
    settings = Settings()
    settings.enable_from = 0
    kalman = Filter(settings)
    kalman.run(5, Synthetic("rx", 5, 100), None)

    # An idle stretch of 65,536 epochs clears the ring, and the stored epoch is then too old.
    kalman.run(5 + 65536, None, (100, 5 + 65536))
    assert kalman.rejects == 1
    kalman.run(5 + 65537, None, (100, 5))
    assert kalman.rejects == 2


def test_filter_age_limit():
    settings = Settings()
    settings.enable_from = 0

    # accept the stored epoch up to 2,047 epochs later, over gaps below the limit
    kalman = Filter(settings)
    kalman.run(5, Synthetic("rx", 5, 100), None)
    kalman.run(1005, None, None)
    kalman.run(2005, None, None)
    kalman.run(5 + 2047, None, (100, 5))
    assert kalman.rejects == 0
    kalman.run(5 + 2048, None, (100, 5))
    print(f"age 2,047 accepted, age 2,048 rejects {kalman.rejects}")
    assert kalman.rejects == 1

    # a gap of 2,048 epochs or more clears the ring
    kalman = Filter(settings)
    kalman.run(5, Synthetic("rx", 5, 100), None)
    kalman.run(5 + 2048, None, (100, 5))
    assert kalman.rejects == 1
    assert kalman.ring == [None] * len(kalman.ring)

    # an entry whose 12-bit tag comes round again has been dropped before then
    kalman = Filter(settings)
    kalman.run(5, Synthetic("rx", 5, 100), None)
    for epoch in range(1005, 5 + 4096, 1000):
        kalman.run(epoch, None, None)
    kalman.run(5 + 4096, None, (100, 5 + 4096))
    assert kalman.rejects == 1

    # a pair from a later epoch than the run's finds nothing
    kalman = Filter(settings)
    kalman.run(5, Synthetic("rx", 5, 100), None)
    kalman.run(6, None, (100, 7))
    assert kalman.rejects == 1
    kalman.run(7, None, (100, 5))
    assert kalman.rejects == 1


def test_wrapped_prediction_keeps_the_innovation():
    rng = random.Random(5)
    for _ in range(2000):
        prediction = rng.randint(-(1 << 31), (1 << 31) - 1)
        value = rng.randint(-(1 << 31), (1 << 31) - 1)
        assert wrap(value - prediction) == wrap(value - wrap(prediction))


def variances(kalman):
    """The variances as KF_P_OO, KF_P_RR and KF_P_HH read them."""
    return [kalman.p[(name, name)] >> EXTRA for name in STATES]


def test_time_update_covers_idle_epochs():
    q = (0x123, 0x4567, 0x7FFFFFFF)
    gapped = Filter(Settings(q=q))
    stepped = Filter(Settings(q=q))
    for kalman in (gapped, stepped):
        kalman.load_covariance(-(1 << 30))
    gapped.run(3, None, None)
    stepped.run(3, None, None)
    for gap in (1, 2, 7, 1000):
        gapped.run(gapped.epoch + gap, None, None)
        for _ in range(gap):
            stepped.run(stepped.epoch + 1, None, None)
        print(f"gap {gap}: P diagonal {variances(gapped)}")
        assert gapped.p == stepped.p


def test_time_update_gap_after_reset_load_and_wrap():
    settings = Settings(q=(1, 2, 3))
    settings.load_at = 20
    kalman = Filter(settings)
    kalman.run(9, None, None)
    assert variances(kalman) == [1, 2, 3]
    kalman.run(20, None, None)
    assert variances(kalman) == [settings.p0] * 3
    # The run after the load counts the epochs from the loading run.
    kalman.run(26, None, None)
    assert variances(kalman) == [settings.p0 + 6, settings.p0 + 12, settings.p0 + 18]

    # A gap of nearly the whole count saturates the sum.
    kalman.run(25, None, None)
    assert variances(kalman) == [(1 << 31) - 1] * 3

    # The epoch count wraps, and the gap is taken modulo 2^32.
    kalman = Filter(Settings(q=(1, 2, 3)))
    kalman.run(0xFFFFFFFE, None, None)
    kalman.run(1, None, None)
    assert variances(kalman) == [4, 8, 12]


def test_wrap_range():
    assert wrap(1047551) == 1047551
    assert wrap(1047552) == -1047552
    assert wrap(-1047553) == 1047551
    assert wrap(EPOCH * 256 * 5 + 7) == 7


def test_filter_covariance_matches_spread():
    # Feed a fixed truth with the noise that R states, so P must match the spread of the runs.
    runs = 200
    errors = {name: [] for name in STATES}
    covariance = None
    for seed in range(runs):
        rng = random.Random(1000 + seed)
        settings = Settings(q=(0, 0, 0), r=(0x10000, 0x10000, 0x10000), p0=0x01000000)
        settings.enable_from = 0
        kalman = Filter(settings)
        kalman.load_covariance(settings.p0)
        offset, range_, hardware = 500, 3000, 640
        pending = None
        for epoch in range(1, 61):
            if epoch % 4 == 3:
                value = hardware + rng.gauss(0, 256)
                measurement = Synthetic("lb", epoch, int(round(value)))
            else:
                value = offset + range_ + hardware + rng.gauss(0, 256)
                measurement = Synthetic("rx", epoch, int(round(value)))
            kalman.run(epoch, measurement, pending)
            pending = None
            if measurement.channel == "rx":
                pending = (int(round(-offset + range_ + hardware + rng.gauss(0, 256))), epoch)
        for name, truth in zip(STATES, (offset, range_, hardware)):
            errors[name].append(kalman.x[name] - truth)
        covariance = {pair: value >> EXTRA for pair, value in kalman.p.items()}

    for name in STATES:
        spread = float(np.std(errors[name]))
        reported = covariance[(name, name)] ** 0.5
        print(f"state {name}: spread {spread:.1f}, reported {reported:.1f} (1/256 sample)")
        assert 0.75 <= spread / reported <= 1.33


def positive_semidefinite(kalman):
    """All principal minors of P are 0 or more, in exact integers."""
    p = [[kalman.covariance(a, b) for b in STATES] for a in STATES]
    for i in range(3):
        if p[i][i] < 0:
            return False
    for i, j in ((0, 1), (0, 2), (1, 2)):
        if p[i][i] * p[j][j] - p[i][j] * p[j][i] < 0:
            return False
    determinant = (p[0][0] * (p[1][1] * p[2][2] - p[1][2] * p[2][1])
                   - p[0][1] * (p[1][0] * p[2][2] - p[1][2] * p[2][0])
                   + p[0][2] * (p[1][0] * p[2][1] - p[1][1] * p[2][0]))
    return determinant >= 0


def noise_free_run(p0, noise, q, seed, epochs=40):
    """Partner, loopback and partner pair values exactly o + r + h, h and -o + r + h, with a
    calibration epoch in every third epoch and each run taking the newest partner block's pair."""
    rng = random.Random(seed)
    settings = Settings(q=(q, q, q), r=(noise, noise, noise), p0=p0)
    settings.enable_from = 0
    kalman = Filter(settings)
    truth = {"o": rng.randint(-3000, 3000) * 256, "r": rng.randint(0, 3000) * 256, "h": rng.randint(0, 500) * 256}
    deviation = p0 ** 0.5
    kalman.x = {name: int(truth[name] + rng.uniform(-0.6, 0.6) * deviation) for name in STATES}
    kalman.load_covariance(p0)
    kalman.fresh = False
    semidefinite = True
    pair = None
    for epoch in range(1, epochs + 1):
        if epoch % 3 == 0:
            measurement = Synthetic("lb", epoch, truth["h"])
        else:
            measurement = Synthetic("rx", epoch, truth["o"] + truth["r"] + truth["h"])
        kalman.run(epoch, measurement, pair)
        semidefinite = semidefinite and positive_semidefinite(kalman)
        if measurement.channel == "rx":
            pair = (-truth["o"] + truth["r"] + truth["h"], epoch)
    errors = [(kalman.x[name] - truth[name]) / 256 for name in STATES]
    return errors, semidefinite, kalman


def test_filter_converges_with_a_large_initial_variance():
    for p0 in (0x1000_0000, 0x2000_0000, 0x4000_0000, 0x7FFF_FFFF):
        for seed in (1, 2, 3):
            errors, semidefinite, kalman = noise_free_run(p0, 0x4000, 1, seed)
            print(f"KF_P0 {p0:#x}, seed {seed}: errors {[f'{e:.2f}' for e in errors]} samples, variances {variances(kalman)}")
            assert semidefinite
            assert all(abs(error) <= 8 for error in errors)


def test_covariance_stays_positive_semidefinite():
    # Every update adds 6 LSB to each variance, which covers the six rounded terms of an update, so P
    # stays positive semidefinite and S stays at least R for every positive KF_P0 and KF_R_*.
    skipped = []
    original = Filter.update

    def update(kalman, row, noise, innovation):
        h = dict(zip(STATES, row))
        g = {i: sum(h[j] * kalman.covariance(i, j) for j in STATES) for i in STATES}
        if sum(h[i] * g[i] for i in STATES) + noise <= 0:
            skipped.append(row)
        original(kalman, row, noise, innovation)

    Filter.update = update
    try:
        for noise_power in range(0, 31, 3):
            for p0 in (1, 1 << 8, 1 << 16, 1 << 24, 1 << 28, 1 << 30, 0x7FFF_FFFF):
                for q in (0, 1, 0x100):
                    errors, semidefinite, kalman = noise_free_run(p0, 1 << noise_power, q, noise_power + p0 % 97)
                    assert semidefinite, (noise_power, p0, q)
    finally:
        Filter.update = original
    assert not skipped


def test_filter_follows_exact_arithmetic():
    # The same update sequence in rationals, without rounding, loading or saturation.
    from fractions import Fraction

    def exact_update(kalman, row, noise, innovation):
        h = dict(zip(STATES, row))
        g = {i: sum(h[j] * kalman.covariance(i, j) for j in STATES) for i in STATES}
        s = sum(h[i] * g[i] for i in STATES) + (noise << EXTRA)
        for i in STATES:
            kalman.x[i] = kalman.x[i] + Fraction(g[i]) / s * innovation
        for a, b in kalman.p:
            kalman.p[(a, b)] = kalman.p[(a, b)] - Fraction(g[a] * g[b]) / s

    original = Filter.update
    worst = 0
    try:
        for noise in (1, 4, 0x100, 0x4000):
            for p0 in (1 << 16, 1 << 24, 0x7FFF_FFFF):
                for q in (0, 1):
                    fixed, _, _ = noise_free_run(p0, noise, q, 5)
                    Filter.update = exact_update
                    exact, _, _ = noise_free_run(p0, noise, q, 5)
                    Filter.update = original
                    difference = max(abs(a - b) for a, b in zip(fixed, exact))
                    worst = max(worst, difference)
                    print(f"KF_R {noise:#x}, KF_P0 {p0:#x}, Q {q}: fixed {[f'{e:.2f}' for e in fixed]}, "
                          f"exact {[f'{float(e):.2f}' for e in exact]} samples")
                    assert difference <= 5
                    if max(abs(error) for error in exact) <= 4:
                        assert all(abs(error) <= 8 for error in fixed)
    finally:
        Filter.update = original
    print(f"largest difference from exact arithmetic: {worst:.2f} samples")


def test_filter_reset_state():
    settings = Settings(q=(0x400, 0x400, 0x10))
    settings.enable_from = 0
    kalman = Filter(settings)
    for epoch in range(10, 20):
        kalman.run(epoch, Synthetic("rx", epoch, 5000), (700, epoch - 1))
    assert kalman.registers() != Filter(settings).registers()

    # every register returns to its reset value, and the ring is empty
    kalman.reset()
    assert kalman.registers() == [0] * 11
    assert kalman.ring == [None] * len(kalman.ring)

    # the next run takes g = 1 whatever its epoch, and finds no pair
    kalman.run(5000, None, (700, 19))
    assert kalman.p[("o", "o")] == 0x400 << EXTRA
    assert kalman.rejects == 1


def test_filter_skips_update_without_variance():
    settings = Settings(q=(0, 0, 0), r=(0, 0, 0), p0=0)
    settings.enable_from = 0
    kalman = Filter(settings)
    kalman.run(1, Synthetic("rx", 1, 5000), None)
    kalman.run(2, Synthetic("lb", 2, -300), (900, 1))
    print(f"updates skipped {kalman.skipped_updates}")
    assert kalman.skipped_updates == 3
    assert kalman.registers()[:9] == [0] * 9
    assert kalman.rejects == 0

    # a variance of 1 on the loopback row lets that update through
    settings.q = (0, 0, 1)
    kalman.run(3, Synthetic("lb", 3, -300), None)
    assert kalman.skipped_updates == 3
    assert kalman.x["h"] == -300


def test_filter_wide_case_reaches_the_upper_half_of_every_covariance():
    # Bit 38 of a 40-bit covariance word differs from its sign bit only while the register value
    # lies outside -2^30 to 2^30 - 1. The filter_wide case must start at least two runs so for each
    # of the six words, or a wrong sign extension of that word into the adder or the
    # multiply-accumulate unit could pass the bench.
    reached = {pair: [] for pair in PAIRS}
    original = Filter.run

    def run(kalman, epoch, measurement, pair):
        for key, value in kalman.p.items():
            if (value >> 38) & 1 != (value >> 39) & 1:
                reached[key].append(epoch)
        return original(kalman, epoch, measurement, pair)

    Filter.run = run
    try:
        Engine(filter_wide()).run()
    finally:
        Filter.run = original
    for (a, b), epochs in reached.items():
        print(f"KF_P_{a.upper()}{b.upper()} outside -2^30 to 2^30 - 1 at the start of the runs of epochs {epochs}")
    assert all(len(epochs) >= 2 for epochs in reached.values())
