import random
import statistics

from snowpack_model.generator import PulseSource, draw_amplitude, generate


def test_same_seed_same_samples():
    source = PulseSource(count=20000, rate=0.002, amplitude=[(500, 1), (1500, 2)], noise=3.0,
                         drift_amplitude=5.0, drift_period=7000, seed=11)
    first, second = generate(source), generate(source)
    assert first.samples == second.samples and first.times == second.times
    assert first.samples != generate(PulseSource(**{**source.__dict__, "seed": 12})).samples


def test_pulse_shape_without_noise():
    signal = generate(PulseSource(count=200, times=(10.0,), amplitude=1000.0, rise=2.0, decay=50.0))
    assert signal.samples[:10] == [0] * 10
    peak = max(signal.samples)
    assert 800 < peak < 1000
    assert signal.samples[199] < signal.samples[60] < peak
    assert signal.samples[60] == round(1000 * (2.718281828 ** (-50 / 50) - 2.718281828 ** (-50 / 2)))


def test_clipping_and_quantization():
    signal = generate(PulseSource(count=100, times=(5.5,), amplitude=30000.0, rise=0.5, decay=10.0,
                                  baseline=-100.3, polarity=1))
    assert min(signal.samples) == -8192
    assert signal.samples[0] == -100
    assert all(isinstance(x, int) and -8192 <= x <= 8191 for x in signal.samples)
    high = generate(PulseSource(count=100, times=(5.0,), amplitude=30000.0, rise=0.5, decay=10.0))
    assert max(high.samples) == 8191


def test_pileup_rate_is_poisson():
    signal = generate(PulseSource(count=400_000, rate=0.005, amplitude=0.0, seed=3))
    assert 1900 < len(signal.times) < 2100
    gaps = [b - a for a, b in zip(signal.times, signal.times[1:])]
    assert 180 < statistics.mean(gaps) < 220
    assert 0.9 < statistics.stdev(gaps) / statistics.mean(gaps) < 1.1


def test_noise_and_drift():
    quiet = generate(PulseSource(count=50000, noise=4.0, baseline=200.0, seed=5))
    assert 3.8 < statistics.stdev(quiet.samples) < 4.2
    assert abs(statistics.mean(quiet.samples) - 200) < 0.2
    drift = generate(PulseSource(count=1000, drift_amplitude=50.0, drift_period=1000.0))
    assert drift.samples[250] == 50 and drift.samples[750] == -50 and drift.samples[0] == 0


def test_amplitude_lines_follow_their_weights():
    rng = random.Random(4)
    draws = [draw_amplitude([(500, 1), (1500, 3)], rng) for _ in range(4000)]
    assert set(draws) == {500.0, 1500.0}
    assert 0.22 < draws.count(500.0) / len(draws) < 0.28
