import math
import random
from dataclasses import dataclass, field

from .common import SAMPLE_MAX, SAMPLE_MIN


@dataclass(frozen=True)
class PulseSource:
    """synthetic detector signal, with times in samples and amplitudes in ADC units of step height"""
    count: int
    rate: float = 0.0
    amplitude: object = 1000.0
    rise: float = 4.0
    decay: float = 4000.0
    baseline: float = 0.0
    drift_amplitude: float = 0.0
    drift_period: float = 1e6
    noise: float = 0.0
    polarity: int = 0
    times: tuple = ()
    seed: int = 1


@dataclass
class Synthetic:
    samples: list
    times: list
    amplitudes: list = field(default_factory=list)


def draw_amplitude(amplitude, rng):
    if callable(amplitude):
        return float(amplitude(rng))
    if isinstance(amplitude, (list, tuple)):
        total = sum(weight for value, weight in amplitude)
        pick = rng.random() * total
        for value, weight in amplitude:
            pick -= weight
            if pick < 0:
                return float(value)
        return float(amplitude[-1][0])
    return float(amplitude)


def gaussian(rng):
    while True:
        u = rng.random()
        if u > 0.0:
            break
    return math.sqrt(-2.0 * math.log(u)) * math.cos(2.0 * math.pi * rng.random())


def arrivals(source, rng):
    times = [float(t) for t in source.times]
    if source.rate > 0:
        t = 0.0
        while True:
            t += -math.log(1.0 - rng.random()) / source.rate
            if t >= source.count:
                break
            times.append(t)
    return sorted(times)


def generate(source):
    """quantized and clipped 14-bit codes, the same for the same source and seed"""
    rng = random.Random(source.seed)
    times = arrivals(source, rng)
    amplitudes = [draw_amplitude(source.amplitude, rng) for _ in times]
    noise = random.Random(source.seed * 1_000_003 + 7)

    slow = math.exp(-1.0 / source.decay)
    fast = math.exp(-1.0 / source.rise) if source.rise > 0 else 0.0
    sign = -1.0 if source.polarity else 1.0
    tail_slow = tail_fast = 0.0
    index = 0
    samples = []
    for n in range(source.count):
        tail_slow *= slow
        tail_fast *= fast
        while index < len(times) and times[index] <= n:
            age = n - times[index]
            tail_slow += amplitudes[index] * math.exp(-age / source.decay)
            if source.rise > 0:
                tail_fast += amplitudes[index] * math.exp(-age / source.rise)
            index += 1
        value = source.baseline + sign * (tail_slow - tail_fast)
        if source.drift_amplitude:
            value += source.drift_amplitude * math.sin(2.0 * math.pi * n / source.drift_period)
        if source.noise:
            value += source.noise * gaussian(noise)
        code = math.floor(value + 0.5)
        samples.append(min(SAMPLE_MAX, max(SAMPLE_MIN, code)))
    return Synthetic(samples, times, amplitudes)
