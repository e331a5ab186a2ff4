import os
import random
from dataclasses import replace

from snowpack_model.pulse import pulse_channel
from snowpack_model.pulse_vectors import channel_expectation
from pulselib import DISCRIMINATOR, TAIL, ChannelRun, pulses, run_channel, shaping


def spaced(start, gaps):
    times, t = [], start
    for gap in gaps:
        times.append(t)
        t += gap
    return times, t


def test_tails_pileup_and_drift():
    # pairs on either side of the slope filter's resolution and of the inspection interval
    settings = shaping()
    times, t = [], 5000.0
    for separation in (1, 6, 13, 14, 20, 60, 119, 120, 121, 240):
        times += [t, t + separation]
        t += 1500
    for k in range(6):
        times += [t + 47.3 * k]
    t += 2000
    first = ChannelRun("tails", pulses(int(t) + 1500, times, seed=3, drift=20.0), DISCRIMINATOR, settings, arm=4500)

    # Poisson pulses of three heights on a drifting, noisy baseline, restorer and pile-up at once
    count = 60000
    samples = pulses(count - 1500, rate=1 / 900, seed=5, amplitude=((300.0, 3), (1000.0, 2), (3000.0, 1)),
                     noise=3.0, drift=60.0, drift_period=17000) + [-500] * 1500
    second = ChannelRun("poisson", samples, DISCRIMINATOR, shaping(bl_weight=512, pileup=200), arm=0)

    # a short decay without pole-zero correction, the other polarity, histogram of piled-up events too
    negative = replace(DISCRIMINATOR, polarity=1)
    samples = pulses(26000, [], seed=7, decay=300.0, rate=1 / 700, baseline=400.0, polarity=1, noise=1.5,
                     amplitude=((600.0, 1), (2500.0, 1)))[:24500] + [400] * 1500
    third = ChannelRun("short_decay", samples, negative,
                       shaping(rise=40, flat=8, decay=300.0, scale=4, pole_zero=0, hist_pileup=1), arm=100)
    logs = run_channel("tails", [first, second, third])
    assert sum(1 for value in first.expected.events if value >> 96 >> 19 & 1) >= 10
    assert len(second.expected.events) > 40 and len(third.expected.events) > 20
    assert len(third.expected.bins) == len(third.expected.events)
    assert all(len(log.events) > 0 for log in logs)


def clipped_pulse(count, start, amplitude, polarity=0, baseline=-500.0):
    return pulses(count, [start], seed=11, amplitude=amplitude, baseline=baseline, polarity=polarity, noise=1.0)


def rail_boundary(samples, discriminator, settings):
    """the peak delay that puts the first pulse's last rail sample at the first sample of its window"""
    rails = [n for n, x in enumerate(samples) if x in (-8192, 8191)]
    pulses_found = pulse_channel(samples, discriminator, settings)[0]
    cross = pulses_found[0].cross
    last = max(n for n in rails if n < cross + 2000)
    span = 2 * settings.rise + settings.flat
    return last + span - 1 - cross, cross


def test_full_scale_and_clipped_pulses():
    count = 16000
    # clipped at the top of the range, energy kept below the limit, and the window edge on either side
    samples = clipped_pulse(count, 6000, 10000.0)
    settings = shaping(scale=1)
    peak, cross = rail_boundary(samples, DISCRIMINATOR, settings)
    inside = ChannelRun("rail_in", samples, DISCRIMINATOR, replace(settings, peak=peak, pileup=0))
    outside = ChannelRun("rail_out", samples, DISCRIMINATOR, replace(settings, peak=peak + 1, pileup=0))

    # the bottom of the range with negative pulses
    negative = replace(DISCRIMINATOR, polarity=1)
    samples = clipped_pulse(count, 6000, 9000.0, polarity=1, baseline=400.0)
    bottom = ChannelRun("rail_bottom", samples, negative, shaping(scale=1))

    # pulses inside the code range whose energy passes 65,535, and the clamp of t alone
    samples = pulses(count, [5000, 8000, 11000], seed=12, amplitude=4000.0, baseline=-450.0, noise=0.5)
    high = ChannelRun("energy_limit", samples, DISCRIMINATOR, shaping(scale=20))
    clamp = ChannelRun("top_clamp", samples, DISCRIMINATOR, shaping(energy_shift=0, gain=0))
    run_channel("clipped", [inside, outside, bottom, high, clamp])

    def first(item):
        return item.expected.events[0] >> 96

    assert first(inside) >> 18 & 1 and not first(outside) >> 18 & 1
    assert all(value >> 96 >> 18 & 1 for value in bottom.expected.events)
    assert all(value >> 96 >> 18 & 1 and value >> 48 & 0xFFFF == 0xFFFF for value in high.expected.events)
    assert all(value >> 96 >> 18 & 1 and value >> 48 & 0xFFFF == 0 for value in clamp.expected.events)
    assert max(samples) < 8191 and min(samples) > -8192


def test_settings_at_their_limits():
    runs = []
    # R + G at the limit, and a flat top that fills the delay line
    for name, rise, flat in (("r944_g80", 944, 80), ("r1_g1023", 1, 1023), ("r1024_g0", 1024, 0),
                             ("r1_g0", 1, 0)):
        settings = shaping(rise=rise, flat=flat, scale=4, peak=rise + flat // 2, pileup=min(2047, 2 * rise + flat))
        times, t = spaced(5000, [2 * rise + flat + 900] * 4)
        runs.append(ChannelRun(name, pulses(t + 2 * rise + flat + 1500, times, seed=rise), DISCRIMINATOR,
                               settings, arm=4096))
    base = shaping()
    times, t = spaced(4500, [700, 15, 300, 40, 1200, 5, 400, 900])
    samples = pulses(t + 2500, times, seed=21, noise=3.0, amplitude=((400.0, 1), (1500.0, 1)))
    variants = {
        "peak0_pileup_off": dict(peak=0, pileup=0),
        "pileup1": dict(pileup=1, peak=2047),
        "pileup2047": dict(pileup=2047),
        "cfd_short": dict(cfd_delay=1, cfd_fraction=0),
        "cfd_long": dict(cfd_delay=15, cfd_fraction=255),
        "restorer_still": dict(bl_weight=0, bl_holdoff=0),
        "restorer_fast": dict(bl_weight=65535, bl_holdoff=4095),
        "gain_top": dict(gain=131071, energy_shift=31),
        "pole_zero_top": dict(pole_zero=(1 << 24) - 1, energy_shift=31, gain=70000),
        "threshold_low": dict(pulse_threshold=-3, hist_pileup=1, pileup=30),
    }
    for name, changes in variants.items():
        runs.append(ChannelRun(name, samples, DISCRIMINATOR, replace(base, **changes), arm=3000))
    # noise crosses a negative threshold everywhere but on the flat tail, and a reset follows
    runs[-1].samples = samples[:-1500] + [-500] * 1500
    runs[-1].reset = True
    for length in (0, 1, 3):
        discriminator = replace(DISCRIMINATOR, fast_length=length, bl_shift=4 + 3 * length,
                                holdoff=4095 * (length == 3))
        runs.append(ChannelRun(f"fast_length{length}", samples, discriminator,
                               replace(base, pulse_threshold=60 + 20 * length), arm=4200))
    run_channel("limits", runs)
    counts = {item.name: len(item.expected.events) for item in runs}
    assert all(counts[name] >= 4 for name in ("r944_g80", "r1_g1023", "r1024_g0", "r1_g0"))
    assert counts["threshold_low"] > 30 and counts["peak0_pileup_off"] >= 7


def test_arm_and_timestamp_wrap():
    # pulses before the arm produce no event but flag their neighbours, and timestamps wrap at 48 bits
    times = [4700, 4950, 5060, 5400, 9000, 12000, 12001.5, 15000]
    samples = pulses(18000, times, seed=31)
    settings = shaping(pileup=200)
    first = ChannelRun("arm", samples, DISCRIMINATOR, settings, arm=5000, base=(1 << 48) - 7000)
    late = ChannelRun("settle", pulses(9000, [600, 2000, 4000, 4094, 4097, 6000], seed=32), DISCRIMINATOR,
                      settings, arm=0, base=12345)
    run_channel("arm", [first, late])
    stamps = [(value >> 64) & (1 << 48) - 1 for value in first.expected.events]
    assert stamps[0] > (1 << 48) - 7000 and stamps[-1] < 4000
    assert any(value >> 96 >> 19 & 1 for value in first.expected.events[:1])


def test_runs_restart_and_reset():
    # every state clears while run is low, with other settings for the next run and a reset after it
    times = [4500, 6000, 6100, 9000]
    first = ChannelRun("first", pulses(11000, times, seed=41), DISCRIMINATOR, shaping(), arm=0, gap=200)
    second = ChannelRun("second", pulses(11000, [5000, 5030, 8000], seed=42, amplitude=2000.0),
                        replace(DISCRIMINATOR, fast_length=1), shaping(rise=60, flat=30, cfd_delay=5), arm=300,
                        base=1 << 40, reset=True, gap=30)
    third = ChannelRun("third", pulses(11000, times, seed=41), DISCRIMINATOR, shaping(), arm=0)
    logs = run_channel("restart", [first, second, third])
    assert first.expected.events == third.expected.events
    assert logs[0].events[0][1] == logs[2].events[0][1]


def test_queue_under_backpressure():
    # bursts at the slope filter's closest spacing while the merge serves one channel in sixteen cycles
    times = []
    for k in range(5):
        times += [5000 + 1200 * k + 14 * j for j in range(8)]
    samples = pulses(13000, times, seed=51, amplitude=300.0)
    busy = ChannelRun("burst", samples, DISCRIMINATOR, shaping(pileup=20), ready=(0, 16))
    steps = [5000 + 900 * k + 2 * j for k in range(4) for j in range(4)]
    fast = replace(DISCRIMINATOR, fast_length=0, bl_shift=4)
    step_run = ChannelRun("steps", pulses(10500, steps, seed=52, rise=0.0, amplitude=300.0, noise=0.0), fast,
                          shaping(pileup=0, pulse_threshold=150), ready=(0, 16))
    random_ready = ChannelRun("random_ready", samples, DISCRIMINATOR, shaping(pileup=20), ready=(30, 0))
    # ready held low over twelve bursts: the queue fills and every later event is lost whole
    times = [5000 + 400 * k + 14 * j for k in range(12) for j in range(8)]
    stalled = ChannelRun("stall", pulses(12000, times, seed=53, amplitude=300.0, decay=300.0), DISCRIMINATOR,
                         shaping(pileup=0, decay=300.0), ready=(100, 0), stall=(5000, 5000))
    logs = run_channel("queue", [busy, step_run, random_ready, stalled])
    assert len(busy.expected.events) == 40 and len(step_run.expected.events) == 16
    assert len(stalled.expected.events) == 96 and len(logs[3].events) < 96 and len(stalled.expected.bins) == 96


def random_run(rng, index):
    """settings drawn over their whole ranges and a pulse train that keeps the channel's queue from filling"""
    rise = rng.choice([1, 2, rng.randint(1, 300), rng.randint(1, 1024)])
    flat = rng.randint(0, 1024 - rise) if rng.random() < 0.7 else rng.choice([0, 1024 - rise])
    decay = rng.choice([50.0, 300.0, 4000.0, 30000.0])
    polarity = rng.randint(0, 1)
    discriminator = replace(DISCRIMINATOR, polarity=polarity, fast_length=rng.randint(0, 3),
                            bl_shift=rng.randint(4, 15), holdoff=rng.randint(0, 4095),
                            threshold=rng.randint(-2000, 2000))
    settings = shaping(rise=rise, flat=flat, decay=decay, scale=rng.choice([1, 4, 10, 30]),
                       peak=rng.choice([0, rise + flat // 2, rng.randint(0, 2047)]),
                       pileup=rng.choice([0, 1, rng.randint(0, 2047)]),
                       pulse_threshold=rng.choice([rng.randint(20, 400), rng.randint(-32768, 32767)]),
                       bl_holdoff=rng.randint(0, 4095), bl_weight=rng.choice([0, 65535, rng.randint(0, 65535)]),
                       cfd_delay=rng.randint(1, 15), cfd_fraction=rng.randint(0, 255),
                       hist_pileup=rng.randint(0, 1))
    if rng.random() < 0.3:
        settings = replace(settings, pole_zero=rng.randint(0, (1 << 24) - 1), energy_shift=rng.randint(0, 31),
                           gain=rng.randint(0, (1 << 17) - 1))
    span = max(settings.peak, settings.pileup - 1, 16)
    count = 4096 + 3 * span + rng.randint(4000, 9000) + 2500
    spacing = max(60.0, (span + 40) / 8)
    times, t = [], rng.uniform(3000, 5000)
    while t < count - 1500 - span:
        times.append(t)
        t += rng.expovariate(1 / spacing) + 2
    samples = pulses(count, times, 1000 + index, amplitude=((rng.uniform(50, 800), 3), (rng.uniform(800, 9000), 1)),
                     rise=rng.uniform(0.0, 6.0), decay=decay, baseline=rng.uniform(-3000, 3000), polarity=polarity,
                     noise=rng.choice([0.0, 1.0, 5.0]), drift=rng.uniform(0, 200))
    return ChannelRun(f"random{index}", samples, discriminator, settings, arm=rng.randint(0, 6000),
                      base=rng.randint(0, (1 << 48) - 1), ready=rng.choice([(100, 0), (50, 0), (0, 3)]))


def quiet_enough(item):
    """no more pulses in flight than the queue holds, and none in the run's tail"""
    expected = channel_expectation(item.samples, item.discriminator, item.settings)
    span = max(item.settings.peak, item.settings.pileup - 1, 16) + 40
    crosses = expected.pcross
    crowded = any(crosses[k + 24] - crosses[k] < span for k in range(len(crosses) - 24))
    return not crowded and not expected.pending and not [n for n in crosses if n >= len(item.samples) - TAIL]


def test_random_settings_and_signals():
    # PULSE_RANDOM_RUNS sets the number of runs, 8 in CI; every run is drawn again until it fits the queue
    rng = random.Random(int(os.environ.get("PULSE_RANDOM_SEED", "77")))
    runs = []
    while len(runs) < int(os.environ.get("PULSE_RANDOM_RUNS", "8")):
        item = random_run(rng, len(runs))
        if quiet_enough(item):
            runs.append(item)
    run_channel("random", runs)
    assert sum(len(item.expected.events) for item in runs) > 20


def acting_anywhere_near(run, reach=100):
    """the model's events are the same wherever within reach of its driven sample each change acts, so the test
    does not rest on the channel's pipeline depth"""
    outcomes = set()
    for shift in range(-reach, reach + 1, 25):
        expected = channel_expectation(run.samples, run.discriminator, run.settings, 11, run.arm, run.base,
                                       changes=run.in_force(shift))
        outcomes.add((tuple(expected.events), tuple(expected.bins), tuple(expected.pcross)))
    return len(outcomes) == 1


def test_settings_changed_in_mid_run():
    # the peak delay raised and lowered and the slope threshold raised above the smaller pulses and back, each
    # half way between two pulses
    settings = shaping()
    times = [5000.0 + 1500 * k for k in range(16)]
    samples = pulses(31000, times, seed=13, amplitude=((300.0, 1), (600.0, 1)))
    changes = ((10250, "peak", 160), (13250, "pulse_threshold", 250), (16250, "peak", 70),
               (22250, "pulse_threshold", 100))
    run = ChannelRun("mid_run", samples, DISCRIMINATOR, settings, arm=4500, changes=changes)
    steady = channel_expectation(samples, DISCRIMINATOR, settings, 11, 4500)
    assert acting_anywhere_near(run)
    run_channel("mid_run", [run])
    assert len(run.expected.events) < len(steady.events) == 16
    assert run.expected.events[:4] == steady.events[:4] and run.expected.events[4] != steady.events[4]


def test_peak_delay_lowered_with_a_pulse_in_flight():
    # the second pulse's energy sample, u2 + 100, comes before the first one's, u1 + 400
    settings = shaping(peak=400)
    samples = pulses(9000, [5000.0, 5220.0], seed=17, amplitude=800.0)
    run = ChannelRun("in_flight", samples, DISCRIMINATOR, settings, arm=4500, changes=((5110, "peak", 100),))
    assert acting_anywhere_near(run)
    first, second = channel_expectation(samples, DISCRIMINATOR, settings, 11, 4500, changes=run.in_force()).crosses
    assert second + 100 < first + 400
    run_channel("in_flight", [run])
