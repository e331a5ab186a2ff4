from dataclasses import dataclass

from .common import check_range, check_samples, check_signed, multiply

SETTLE = 1024
CFD_SEARCH = 16


@dataclass(frozen=True)
class DiscriminatorSettings:
    polarity: int = 0
    fast_length: int = 2
    bl_shift: int = 8
    holdoff: int = 64
    threshold: int = 100

    def __post_init__(self):
        check_range("polarity", self.polarity, 0, 1)
        check_range("fast_length", self.fast_length, 0, 3)
        check_range("bl_shift", self.bl_shift, 4, 15)
        check_range("holdoff", self.holdoff, 0, 4095)
        check_range("threshold", self.threshold, -32768, 32767)


@dataclass
class DiscriminatorTrace:
    v: list
    moving_sum: list
    baseline: list
    fast: list
    above: list
    cross: list
    update: list

    def crosses(self):
        return [n for n, flag in enumerate(self.cross) if flag]


def discriminate(samples, settings):
    check_samples(samples)
    count = len(samples)
    shift = settings.fast_length
    length = 1 << shift
    k = settings.bl_shift
    rearm = settings.threshold >> 1
    v = [-x for x in samples] if settings.polarity else list(samples)

    trace = DiscriminatorTrace(v, [0] * count, [0] * count, [0] * count,
                               [False] * count, [False] * count, [False] * count)
    accumulator = v[0] << 16 if count else 0
    moving = 0
    hold = 0
    previous_above = False
    previous_b = 0
    for n in range(count):
        vn = v[n]
        moving += vn
        if n >= length:
            moving -= v[n - length]
        b = accumulator >> 16
        f = check_signed("fast filter", (moving >> shift) - previous_b, 16)
        settle = n < SETTLE
        above = not settle and (f >= settings.threshold or previous_above and f >= rearm)
        cross = above and not previous_above
        update = settle or (not cross and hold == 0)

        trace.moving_sum[n] = moving
        trace.baseline[n] = b
        trace.fast[n] = f
        trace.above[n] = above
        trace.cross[n] = cross
        trace.update[n] = update

        if update:
            accumulator += ((vn << 16) - accumulator) >> k
        if cross:
            hold = settings.holdoff
        elif hold > 0:
            hold -= 1
        previous_above = above
        previous_b = b
    return trace


def trigger_out(crosses, mask):
    """trig[n] before the shell stretches it, from one cross list per channel"""
    count = len(crosses[0]) if crosses else 0
    trig = [False] * count
    for channel, cross in enumerate(crosses):
        if mask >> channel & 1:
            for n, flag in enumerate(cross):
                if flag:
                    trig[n] = True
    return trig


def cfd_signal(fast, delay, fraction):
    check_range("cfd_delay", delay, 1, 15)
    check_range("cfd_fraction", fraction, 0, 255)
    return [check_signed("cfd", (multiply(fast[n], fraction) >> 8) - (fast[n - delay] if n >= delay else 0), 17)
            for n in range(len(fast))]


class CfdResult:
    __slots__ = ("cross", "zero", "fraction", "done")

    def __init__(self, cross, zero, fraction, done):
        self.cross = cross
        self.zero = zero
        self.fraction = fraction
        self.done = done

    @property
    def valid(self):
        return self.zero is not None

    def __repr__(self):
        return f"CfdResult(cross={self.cross}, zero={self.zero}, fraction={self.fraction}, done={self.done})"


def cfd_search(c, cross):
    """zero is the sample z-1 before the zero crossing, and done the last sample that the search needs"""
    for z in range(cross + 1, cross + CFD_SEARCH + 1):
        if z >= len(c):
            return CfdResult(cross, None, 0, None)
        before, after = c[z - 1], c[z]
        if before > 0 and after <= 0:
            fraction = min(1023, (before << 10) // (before - after))
            return CfdResult(cross, z - 1, fraction, z)
    return CfdResult(cross, None, 0, cross + CFD_SEARCH)
