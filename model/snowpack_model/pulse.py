from dataclasses import dataclass, field
from itertools import accumulate

from .common import SAMPLE_MAX, SAMPLE_MIN, TIMESTAMP_MASK, check_range, check_signed, delayed, multiply
from .discriminator import CFD_SEARCH, SETTLE, cfd_search, cfd_signal, discriminate
from .formats import HISTOGRAM_BINS, ListModeEvent

SHAPING_LIMIT = 1024
PULSE_SETTLE = 4096
LOOKAHEAD = 16
TOP_BITS = 34
STEP_LIMIT = 1 << 17
ENERGY_MAX = 0xFFFF
BIN_SHIFT = 5
COUNT_MAX = 0xFFFFFFFF


class ShapingRefused(ValueError):
    pass


def check_shaping(rise, flat):
    check_range("rise", rise, 0, 2047)
    check_range("flat", flat, 0, 2047)
    if rise < 1 or rise + flat > SHAPING_LIMIT:
        raise ShapingRefused(f"rise {rise} with flat top {flat} is outside rise >= 1, rise + flat <= 1024")


@dataclass(frozen=True)
class PulseSettings:
    rise: int = 100
    flat: int = 20
    pole_zero: int = 0
    energy_shift: int = 0
    gain: int = 65536
    peak: int = 110
    pileup: int = 120
    pulse_threshold: int = 100
    bl_holdoff: int = 256
    bl_weight: int = 256
    cfd_delay: int = 2
    cfd_fraction: int = 128
    hist_pileup: int = 0

    def __post_init__(self):
        check_shaping(self.rise, self.flat)
        check_range("pole_zero", self.pole_zero, 0, (1 << 24) - 1)
        check_range("energy_shift", self.energy_shift, 0, 31)
        check_range("gain", self.gain, 0, (1 << 17) - 1)
        check_range("peak", self.peak, 0, 2047)
        check_range("pileup", self.pileup, 0, 2047)
        check_range("pulse_threshold", self.pulse_threshold, -32768, 32767)
        check_range("bl_holdoff", self.bl_holdoff, 0, 4095)
        check_range("bl_weight", self.bl_weight, 0, 0xFFFF)
        check_range("cfd_delay", self.cfd_delay, 1, 15)
        check_range("cfd_fraction", self.cfd_fraction, 0, 255)
        check_range("hist_pileup", self.hist_pileup, 0, 1)


class ShapingRegister:
    """rise and flat top are written together and a write outside the limit is refused"""

    def __init__(self, rise=100, flat=20):
        check_shaping(rise, flat)
        self.rise = rise
        self.flat = flat
        self.refused = False

    def write(self, rise, flat):
        try:
            check_shaping(rise, flat)
        except ShapingRefused:
            self.refused = True
            return False
        self.rise, self.flat = rise, flat
        return True


def pole_zero_coefficient(decay):
    """pole_zero code for an exponential decay time constant given in samples"""
    from math import exp
    return round(256 / (exp(1 / decay) - 1))


def energy_gain(rise, pole_zero, scale):
    """(energy_shift, gain) that make the energy about scale units per ADC unit of step height"""
    top = rise * (pole_zero + 256)
    shift = max(0, min(31, (top // scale).bit_length() - 1))
    gain = round(scale * (1 << (shift + 16)) / top)
    if not 0 <= gain < 1 << 17:
        raise ValueError("no gain setting reaches that scale")
    return shift, gain


def clamp(value, low, high):
    return low if value < low else high if value > high else value


@dataclass
class ShapingTrace:
    e: list
    d: list
    p: list
    r: list
    s: list
    top: list
    top_clamped: list
    y: list
    base: list


def shape(v, settings):
    rise, flat = settings.rise, settings.flat
    pole_zero = settings.pole_zero
    e = [a - b for a, b in zip(v, delayed(v, rise))]
    d = [a - b for a, b in zip(e, delayed(e, rise + flat))]
    p = list(accumulate(d))
    r = [(pn << 8) + multiply(pole_zero, dn) for pn, dn in zip(p, d)]
    s = list(accumulate(r))

    limit = 1 << (TOP_BITS - 1)
    shift = settings.energy_shift
    top, clamped = [], []
    for value in s:
        t = value >> shift
        clamped.append(not -limit <= t < limit)
        top.append(clamp(t, -limit, limit - 1))
    gain = settings.gain
    y = [multiply(t, gain) >> 16 for t in top]
    for name, values, bits in (("e", e, 15), ("d", d, 16), ("p", p, 25), ("r", r, 41), ("s", s, 50), ("y", y, 35)):
        check_width(name, values, bits)
    return ShapingTrace(e, d, p, r, s, top, clamped, y, [0] * len(v))


def check_width(name, values, bits):
    if values:
        check_signed(name, min(values), bits)
        check_signed(name, max(values), bits)


def restore(y, above, settings):
    """base[n] is the restorer state seen at sample n, with 16 fractional bits; the step is taken from the state
    one sample older, base[n-1]"""
    count = len(y)
    base = [0] * count
    state = 0
    older = 0
    hold = 0
    weight = settings.bl_weight
    for n in range(count):
        base[n] = state
        delayed_y = y[n - LOOKAHEAD] if n >= LOOKAHEAD else 0
        following = state
        if not above[n] and hold == 0:
            if n < PULSE_SETTLE:
                following = delayed_y << 16
            else:
                step = clamp(delayed_y - (older >> 16), -STEP_LIMIT, STEP_LIMIT - 1)
                following = state + multiply(step, weight)
        older, state = state, following
        if above[n]:
            hold = settings.bl_holdoff
        elif hold > 0:
            hold -= 1
    check_width("restorer", base, 51)
    return base


@dataclass
class SlopeTrace:
    slope: list
    above: list
    cross: list

    def crosses(self):
        return [n for n, flag in enumerate(self.cross) if flag]


def detect(moving_sum, fast_length, threshold):
    """threshold is one value, or one value per sample"""
    length = 1 << fast_length
    slope = [check_signed("slope", (a - b) >> fast_length, 16)
             for a, b in zip(moving_sum, delayed(moving_sum, length))]
    if isinstance(threshold, int):
        threshold = [threshold] * len(slope)
    above = [n >= SETTLE and k >= threshold[n] for n, k in enumerate(slope)]
    cross = [flag and not (n and above[n - 1]) for n, flag in enumerate(above)]
    return SlopeTrace(slope, above, cross)


@dataclass
class Pulse:
    channel: int
    cross: int
    done: int
    event: ListModeEvent
    energy_raw: int
    histogram_bin: object


@dataclass
class PulseRun:
    pulses: list
    words: list
    histograms: list
    pending: list
    traces: list = field(default_factory=list)
    shaping: list = field(default_factory=list)


# settings that the model can change in mid-run, each at one sample
RUNNING_CHANGES = ("peak", "pulse_threshold")


def in_force(settings, changes, count):
    """the settings of every sample, from the run's settings and (sample, settings) pairs in sample order"""
    result = [settings] * count
    for start, changed in sorted(changes, key=lambda change: change[0]):
        fixed = [name for name in PulseSettings.__dataclass_fields__
                 if name not in RUNNING_CHANGES and getattr(changed, name) != getattr(settings, name)]
        if fixed:
            raise ValueError(f"the model changes only {', '.join(RUNNING_CHANGES)} in mid-run, not {fixed[0]}")
        result[start:] = [changed] * (count - start)
    return result


def pulse_channel(samples, discriminator, settings, channel=0, arm=0, changes=()):
    """changes are (sample, settings) pairs: the settings take effect at that sample of the run, the peak delay
    for every pulse whose pcross lies at or after it"""
    trace = discriminate(samples, discriminator)
    count = len(samples)
    force = in_force(settings, changes, count)
    slope = detect(trace.moving_sum, discriminator.fast_length, [f.pulse_threshold for f in force])
    shaping = shape(trace.v, settings)
    shaping.base = restore(shaping.y, slope.above, settings)
    crosses = slope.crosses()
    c = cfd_signal(slope.slope, settings.cfd_delay, settings.cfd_fraction)
    span = 2 * settings.rise + settings.flat
    rail = [x in (SAMPLE_MIN, SAMPLE_MAX) for x in samples]
    last_rail = list(accumulate((n if flag else -1 for n, flag in enumerate(rail)), max))

    pulses, pending = [], []
    for index, s in enumerate(crosses):
        if s < arm or s < PULSE_SETTLE:
            continue
        peak = force[s].peak
        t = s + peak
        done = s + max(peak, settings.pileup - 1, CFD_SEARCH)
        if done >= count:
            pending.append(s)
            continue
        neighbours = crosses[max(0, index - 1):index] + crosses[index + 1:index + 2]
        pileup = any(abs(other - s) < settings.pileup for other in neighbours)
        timing = cfd_search(c, s)
        raw = shaping.y[t] - (shaping.base[t] >> 16)
        saturated = raw > ENERGY_MAX or shaping.top_clamped[t] or last_rail[t] > t - span
        energy = clamp(raw, 0, ENERGY_MAX)
        stamp = timing.zero if timing.valid else s
        event = ListModeEvent(channel=channel, timestamp=(stamp - arm) & TIMESTAMP_MASK, energy=energy,
                              pileup=pileup, saturated=saturated, cfd_valid=timing.valid,
                              cfd_fraction=timing.fraction)
        binned = energy >> BIN_SHIFT if settings.hist_pileup or not pileup else None
        pulses.append(Pulse(channel, s, done, event, raw, binned))
    trace.slope = slope
    return pulses, pending, trace, shaping


def run_pulse(samples, discriminator, settings, arm=0, histograms=None, changes=None):
    """changes maps a channel to its (sample, settings) pairs, as pulse_channel takes them"""
    changes = changes or {}
    channels = len(samples)
    if not isinstance(discriminator, (list, tuple)):
        discriminator = [discriminator] * channels
    if not isinstance(settings, (list, tuple)):
        settings = [settings] * channels
    histograms = [list(h) for h in histograms] if histograms else [[0] * HISTOGRAM_BINS for _ in range(channels)]
    run = PulseRun([], [], histograms, [])
    for channel in range(channels):
        pulses, pending, trace, shaping = pulse_channel(samples[channel], discriminator[channel],
                                                        settings[channel], channel, arm, changes.get(channel, ()))
        run.pulses += pulses
        run.pending += [(channel, s) for s in pending]
        run.traces.append(trace)
        run.shaping.append(shaping)
        for pulse in pulses:
            if pulse.histogram_bin is not None:
                bins = histograms[channel]
                bins[pulse.histogram_bin] = min(COUNT_MAX, bins[pulse.histogram_bin] + 1)
    run.pulses.sort(key=lambda pulse: (pulse.done, pulse.channel))
    run.words = [pulse.event.encode() for pulse in run.pulses]
    return run
