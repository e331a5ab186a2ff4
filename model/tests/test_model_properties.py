import random

from snowpack_model.discriminator import SETTLE, DiscriminatorSettings, discriminate
from snowpack_model.pulse import PulseSettings, shape
from snowpack_model.waveform import CoincidenceSettings, WaveformSettings, admit, coincidence


def reference_admission(fires, settings, arm, delays, channels, end):
    """sample by sample, as the buffers of each channel see it"""
    buffers = [[{"state": "live", "since": arm}, {"state": "free"}] for _ in range(channels)]
    fired = dict(fires)
    filled = [0] * channels
    admitted, lost = [], []
    for n in range(arm, end):
        for channel in range(channels):
            pair = buffers[channel]
            for buffer in pair:
                if buffer["state"] == "post" and buffer["end"] == n:
                    buffer["state"] = "busy"
            for buffer in pair:
                if buffer["state"] == "busy" and buffer["release"] == n:
                    buffer["state"] = "free"
            if not any(b["state"] in ("live", "post") for b in pair):
                for buffer in pair:
                    if buffer["state"] == "free":
                        buffer.update(state="live", since=n)
                        break
        if n not in fired:
            continue
        members = [c for c in range(channels) if fired[n] >> c & 1]
        ready = all(any(b["state"] == "live" and n - b["since"] >= settings[c].pretrigger for b in buffers[c])
                    for c in members)
        if not ready:
            lost.append(n)
            continue
        admitted.append(n)
        for c in members:
            buffer = next(b for b in buffers[c] if b["state"] == "live")
            end_sample = n + settings[c].record_length - settings[c].pretrigger
            delay = delays[c][filled[c]]
            filled[c] += 1
            buffer.update(state="post", end=end_sample, release=None if delay is None else end_sample + delay)
            if end_sample == n:
                buffer["state"] = "busy"
                for other in buffers[c]:
                    if other["state"] == "free":
                        other.update(state="live", since=n)
                        break
    return admitted, lost


class DelayedReleases:
    def __init__(self, delays):
        self.delays = delays
        self.filled = [0] * len(delays)

    def schedule(self, n, records):
        answer = {}
        for channel, (end, words) in records.items():
            delay = self.delays[channel][self.filled[channel]]
            self.filled[channel] += 1
            answer[channel] = None if delay is None else end + delay
        return answer


def test_admission_matches_a_sample_by_sample_reference(trials=60):
    rng = random.Random(2024)
    for trial in range(trials):
        channels = 3
        settings = []
        for _ in range(channels):
            length = 2 * rng.randint(1, 40)
            settings.append(WaveformSettings(record_length=length, pretrigger=rng.randint(0, length)))
        arm = rng.randint(0, 50)
        times = sorted(rng.sample(range(arm, arm + 1500), rng.randint(5, 60)))
        fires = [(n, rng.randint(1, 7)) for n in times]
        delays = [[rng.choice([1, 2, 5, 30, 120, 400, None if rng.random() < 0.05 else 60])
                   for _ in range(len(fires))] for _ in range(channels)]
        expected = reference_admission(fires, settings, arm, delays, channels, arm + 1600)
        result = admit(fires, settings, arm, DelayedReleases(delays), channels)
        assert ([a.sample for a in result.admitted], result.lost) == expected, trial


def reference_coincidence(crosses, settings, arm, end):
    window = settings.window
    countdown = [0] * 16
    fires = []
    for n in range(end):
        crossing = [c for c in range(16) if n in crosses[c]]
        for c in range(16):
            if c in crossing and settings.coinc_mask >> c & 1:
                countdown[c] = window
            elif countdown[c] > 0 and n > 0:
                countdown[c] -= 1
        participants = sum(1 << c for c in range(16) if countdown[c] > 0)
        fire = any(settings.coinc_mask >> c & 1 for c in crossing) and bin(participants).count("1") >= \
            settings.multiplicity and n >= arm
        if fire:
            fires.append((n, participants if settings.readout_self else settings.readout_mask))
            countdown = [0] * 16
    return fires


def test_coincidence_matches_the_countdown_formula():
    rng = random.Random(77)
    for trial in range(40):
        settings = CoincidenceSettings(coinc_mask=rng.randint(0, 0xFFFF), multiplicity=rng.randint(1, 5),
                                       window=rng.choice([1, 2, 3, 8, 20]), readout_mask=rng.randint(0, 0xFFFF),
                                       readout_self=rng.randint(0, 1))
        crosses = [set(rng.sample(range(400), rng.randint(0, 25))) for _ in range(16)]
        arm = rng.randint(0, 100)
        expected = reference_coincidence(crosses, settings, arm, 400)
        assert coincidence([sorted(c) for c in crosses], settings, arm) == expected, trial


def test_discriminator_matches_the_formulas_written_out():
    rng = random.Random(5)
    for trial in range(6):
        settings = DiscriminatorSettings(polarity=rng.randint(0, 1), fast_length=rng.randint(0, 3),
                                         bl_shift=rng.randint(4, 15), holdoff=rng.randint(0, 40),
                                         threshold=rng.randint(-50, 300))
        samples = [rng.randint(-300, 300) for _ in range(1400)]
        for n in rng.sample(range(1000, 1400), 12):
            samples[n] = rng.randint(-8192, 8191)
        trace = discriminate(samples, settings)
        length = 1 << settings.fast_length
        v = [-x if settings.polarity else x for x in samples]
        big = v[0] * 65536
        big_before = 0
        hold = 0
        above_before = False
        for n in range(len(v)):
            total = sum(v[m] for m in range(n - length + 1, n + 1) if m >= 0)
            fast = (total >> settings.fast_length) - (big_before >> 16)
            big_before = big
            above = n >= SETTLE and (fast >= settings.threshold or above_before and fast >= settings.threshold // 2)
            cross = above and not above_before
            assert (trace.fast[n], trace.above[n], trace.cross[n]) == (fast, above, cross)
            if n < SETTLE or (not cross and hold == 0):
                big = big + ((v[n] * 65536 - big) >> settings.bl_shift)
            hold = settings.holdoff if cross else max(hold - 1, 0)
            above_before = above


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def test_trapezoid_matches_its_closed_form_and_wraps():
    rng = random.Random(8)
    for trial in range(5):
        rise = rng.randint(1, 60)
        flat = rng.randint(0, 30)
        pole_zero = rng.randint(0, (1 << 24) - 1)
        v = [rng.choice([-8192, 8191, rng.randint(-8192, 8191)]) for _ in range(600)]
        trace = shape(v, PulseSettings(rise=rise, flat=flat, pole_zero=pole_zero))

        def window(n):
            return sum(v[m] for m in range(n - rise + 1, n + 1) if m >= 0)

        p_wrapped = s_wrapped = 0
        for n in range(len(v)):
            p = window(n) - window(n - rise - flat)
            s = 256 * sum(window(m) for m in range(n - rise - flat + 1, n + 1)) + pole_zero * p
            assert (trace.p[n], trace.s[n]) == (p, s)
            p_wrapped = wrap(p_wrapped + trace.d[n], 25)
            s_wrapped = wrap(s_wrapped + wrap((p_wrapped << 8) + pole_zero * trace.d[n], 41), 50)
            assert (p_wrapped, s_wrapped) == (p, s)
