import pytest

from snowpack_model.discriminator import DiscriminatorSettings
from snowpack_model.formats import ListModeEvent
from snowpack_model.pulse import (PulseSettings, ShapingRefused, ShapingRegister, detect, energy_gain, restore,
                                  run_pulse, shape)

DISCRIMINATOR = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=1000)


def impulses(count, at, height=100):
    samples = [0] * count
    for n in at:
        samples[n] = height
    return samples


def test_r8_shaping_limit():
    PulseSettings(rise=944, flat=80)
    PulseSettings(rise=1, flat=1023)
    PulseSettings(rise=1024, flat=0)
    for rise, flat in ((945, 80), (1025, 0), (0, 10), (1024, 1)):
        with pytest.raises(ShapingRefused):
            PulseSettings(rise=rise, flat=flat)


def test_refused_write_keeps_the_previous_setting():
    register = ShapingRegister(rise=100, flat=20)
    assert register.write(944, 80)
    assert not register.write(945, 80)
    assert (register.rise, register.flat, register.refused) == (944, 80, True)


def test_r8_longest_delay_lines():
    settings = PulseSettings(rise=944, flat=80, pole_zero=0)
    trace = shape(impulses(2200, [100], height=10), settings)
    assert trace.s[99] == 0 and trace.s[100] == 2560
    assert trace.s[100 + 943] == 2416640
    assert trace.s[100 + 1023] == 2416640
    assert trace.s[100 + 1024] == 2416640 - 2560
    assert trace.s[100 + 2 * 944 + 80 - 2] == 2560
    assert trace.s[100 + 2 * 944 + 80 - 1:] == [0] * (2200 - 2067)


def test_trapezoid_with_pole_zero():
    v = [64, 32, 16, 8, 4, 2, 1, 0, 0, 0, 0, 0, 0]
    trace = shape(v, PulseSettings(rise=2, flat=1, pole_zero=256, energy_shift=4, gain=32768))
    assert trace.e == [64, 32, -48, -24, -12, -6, -3, -2, -1, 0, 0, 0, 0]
    assert trace.d == [64, 32, -48, -88, -44, 42, 21, 10, 5, 3, 2, 1, 0]
    assert trace.p == [64, 96, 48, -40, -84, -42, -21, -11, -6, -3, -1, 0, 0]
    assert trace.s == [32768, 65536, 65536, 32768, 0, 0, 0, -256, -512, -512, -256, 0, 0]
    assert trace.top[:3] == [2048, 4096, 4096]
    assert trace.y[1] == 2048 and trace.y[7] == -8


def test_gain_floor_and_clamp():
    trace = shape([0, 0, 5, 5], PulseSettings(rise=1, flat=0, pole_zero=0, energy_shift=8, gain=98304))
    assert trace.s == [0, 0, 1280, 1280]
    assert trace.top == [0, 0, 5, 5] and trace.y == [0, 0, 7, 7]
    negative = shape([0, 0, -5, -5], PulseSettings(rise=1, flat=0, pole_zero=0, energy_shift=8, gain=98304))
    assert negative.y == [0, 0, -8, -8]
    big = shape([0, 8191, 8191], PulseSettings(rise=1, flat=0, pole_zero=(1 << 24) - 1, energy_shift=0))
    assert big.top_clamped == [False, True, False]
    assert big.top[1] == (1 << 33) - 1


def test_energy_gain_helper():
    shift, gain = energy_gain(rise=4, pole_zero=0, scale=1)
    assert (shift, gain) == (10, 65536)


def test_slope_filter():
    moving = [0] * 1030
    moving[1026:1030] = [40, 100, 100, 40]
    slope = detect(moving, 0, 50)
    assert slope.slope[1025:1030] == [0, 40, 60, 0, -60]
    assert slope.crosses() == [1027]
    early = [0] * 1000 + [100] * 30
    assert detect(early, 0, 50).crosses() == [] and not any(detect(early, 0, 50).above)
    twice = detect([0] * 1025 + [0, 8, 16, 24, 32], 1, 4)
    assert twice.slope[1025:1030] == [0, 4, 8, 8, 8]
    assert twice.crosses() == [1026]


def test_restorer_settle_follow_and_clamp():
    y = [1000] * 4200 + [1100] * 100 + [1_001_100] * 200
    settings = PulseSettings(bl_weight=32768, bl_holdoff=3)
    base = [q >> 16 for q in restore(y, [False] * len(y), settings)]
    assert base[16] == 0 and base[17] == 1000
    assert base[4216:4226] == [1000, 1050, 1100, 1125, 1125, 1112, 1100, 1094, 1094, 1097]
    assert base[4316] == 1100 and base[4317] == 1100 + 65535


def test_restorer_steps_from_the_state_one_sample_older():
    y = [0] * 4200 + [4000] * 300
    for weight, peak in ((16384, 4000), (32768, 5000), (65535, 8000)):
        base = [q >> 16 for q in restore(y, [False] * len(y), PulseSettings(bl_weight=weight))]
        assert base[4217:4219] == [(4000 * weight) >> 16, (8000 * weight) >> 16]
        assert max(base) == peak
    assert base[4216:4224] == [0, 3999, 7999, 8000, 4001, 1, 0, 3999]


def test_restorer_holds_after_a_pulse():
    y = [1000] * 4300 + [2000] * 200
    above = [False] * len(y)
    above[4316] = True
    settings = PulseSettings(bl_weight=32768, bl_holdoff=3)
    base = [q >> 16 for q in restore(y, above, settings)]
    assert base[4316:4322] == [1000, 1000, 1000, 1000, 1000, 1500]


def pulse_settings(**changes):
    settings = dict(rise=4, flat=2, pole_zero=0, energy_shift=8, gain=65536, peak=4, pileup=6,
                    pulse_threshold=50, bl_holdoff=20, bl_weight=4096, cfd_delay=1, cfd_fraction=128)
    settings.update(changes)
    return PulseSettings(**settings)


def test_energy_timing_and_histogram_of_one_pulse():
    samples = impulses(6000, [5000])
    run = run_pulse([samples], DISCRIMINATOR, pulse_settings(), arm=1000)
    assert len(run.pulses) == 1
    assert run.pulses[0].event == ListModeEvent(channel=0, timestamp=4000, energy=400, pileup=False,
                                                saturated=False, cfd_valid=True, cfd_fraction=256)
    assert run.pulses[0].done == 5016
    assert run.words == [[0x20020000, 4000, 400 << 16 | 256 << 6, 0]]
    assert run.histograms[0][12] == 1 and sum(run.histograms[0]) == 1


def test_pileup_is_flagged_and_kept():
    samples = impulses(6000, [5000, 5004])
    run = run_pulse([samples], DISCRIMINATOR, pulse_settings(), arm=0)
    assert [(p.cross, p.event.energy, p.event.pileup) for p in run.pulses] == [(5000, 500, True), (5004, 500, True)]
    assert sum(run.histograms[0]) == 0
    kept = run_pulse([samples], DISCRIMINATOR, pulse_settings(hist_pileup=1))
    assert kept.histograms[0][15] == 2
    apart = run_pulse([samples], DISCRIMINATOR, pulse_settings(pileup=4))
    assert [p.event.pileup for p in apart.pulses] == [False, False]
    off = run_pulse([samples], DISCRIMINATOR, pulse_settings(pileup=0))
    assert [p.event.pileup for p in off.pulses] == [False, False]


def test_energy_saturation():
    samples = impulses(6000, [5000])
    high = run_pulse([samples], DISCRIMINATOR, pulse_settings(energy_shift=0))
    assert (high.pulses[0].event.energy, high.pulses[0].event.saturated) == (65535, True)
    assert high.histograms[0][2047] == 1
    railed = impulses(6000, [5000])
    railed[4995] = 8191
    flagged = run_pulse([railed], DISCRIMINATOR, pulse_settings(pulse_threshold=9000))
    assert flagged.pulses == []
    rail = run_pulse([railed], DISCRIMINATOR, pulse_settings())
    assert [(p.cross, p.event.saturated) for p in rail.pulses] == [(4995, True), (5000, True)]
    outside = impulses(6000, [5000])
    outside[4994] = 8191
    clean = run_pulse([outside], DISCRIMINATOR, pulse_settings())
    assert [(p.cross, p.event.saturated) for p in clean.pulses] == [(4994, True), (5000, False)]


def test_saturation_limits():
    edge = run_pulse([impulses(6000, [5000], height=64)], DISCRIMINATOR, pulse_settings(energy_shift=0))
    assert (edge.pulses[0].energy_raw, edge.pulses[0].event.energy, edge.pulses[0].event.saturated) == \
        (65536, 65535, True)
    below = run_pulse([impulses(6000, [5000], height=63)], DISCRIMINATOR, pulse_settings(energy_shift=0))
    assert (below.pulses[0].event.energy, below.pulses[0].event.saturated) == (64512, False)
    clipped = run_pulse([impulses(6000, [5000], height=8000)], DISCRIMINATOR,
                        pulse_settings(energy_shift=0, gain=0, peak=0, pole_zero=(1 << 24) - 1))
    assert (clipped.pulses[0].event.energy, clipped.pulses[0].event.saturated) == (0, True)


def test_energy_above_a_restored_baseline():
    samples = [10] * 6000
    samples[5000] = 110
    run = run_pulse([samples], DISCRIMINATOR, pulse_settings())
    assert run.shaping[0].y[4000] == 240
    assert run.pulses[0].event.energy == 400


def test_cfd_time_and_fraction():
    samples = [0] * 5000 + [60, 120] + [120] * 998
    timed = run_pulse([samples], DISCRIMINATOR, pulse_settings(cfd_delay=2, cfd_fraction=128), arm=100)
    event = timed.pulses[0].event
    assert (timed.pulses[0].cross, event.timestamp, event.cfd_valid, event.cfd_fraction) == (5000, 4901, True, 341)
    step = [0] * 5000 + [100] * 1000
    untimed = run_pulse([step], DISCRIMINATOR, pulse_settings(cfd_delay=1, cfd_fraction=0), arm=100)
    event = untimed.pulses[0].event
    assert (event.timestamp, event.cfd_valid, event.cfd_fraction) == (4900, False, 0)


def test_no_event_while_settling_or_disarmed():
    early = run_pulse([impulses(6000, [3000, 4095, 5000])], DISCRIMINATOR, pulse_settings(pileup=0))
    assert [p.cross for p in early.pulses] == [5000]
    samples = impulses(6000, [4096, 5000])
    assert [p.cross for p in run_pulse([samples], DISCRIMINATOR, pulse_settings(pileup=0)).pulses] == [4096, 5000]
    armed = run_pulse([samples], DISCRIMINATOR, pulse_settings(pileup=0), arm=4500)
    assert [p.cross for p in armed.pulses] == [5000]
    assert armed.pulses[0].event.timestamp == 500


def test_histogram_holds_at_full_count():
    histogram = [0] * 2048
    histogram[12] = 0xFFFFFFFF
    run = run_pulse([impulses(6000, [5000])], DISCRIMINATOR, pulse_settings(), histograms=[histogram])
    assert run.histograms[0][12] == 0xFFFFFFFF


def test_negative_energy_reads_zero():
    run = run_pulse([impulses(6000, [5000], height=-100)], DISCRIMINATOR, pulse_settings(peak=1))
    assert run.pulses[0].cross == 5001
    assert run.pulses[0].energy_raw == -300
    assert (run.pulses[0].event.energy, run.pulses[0].event.saturated) == (0, False)
    assert run.histograms[0][0] == 1


def test_event_completing_after_the_run_is_pending():
    done = run_pulse([impulses(5017, [5000])], DISCRIMINATOR, pulse_settings())
    assert len(done.pulses) == 1 and done.pending == []
    late = run_pulse([impulses(5016, [5000])], DISCRIMINATOR, pulse_settings())
    assert late.pulses == [] and late.pending == [(0, 5000)]


def test_widths_hold_at_full_scale():
    samples = [-8192] * 2048 + [8191] * 3072
    settings = PulseSettings(rise=1023, flat=1, pole_zero=(1 << 24) - 1, energy_shift=0, gain=(1 << 17) - 1)
    trace = shape(samples, settings)
    assert max(trace.p) == 1023 * 16383
    assert max(trace.e) == 16383 and max(trace.d) == 16383
    assert max(trace.s) < 1 << 49 and min(trace.s) >= -(1 << 49)
    assert max(trace.y) == ((1 << 33) - 1) * ((1 << 17) - 1) >> 16


def test_products_fit_the_multipliers():
    from snowpack_model.common import multiply
    for a, b in (((1 << 24) - 1, -32766), ((1 << 24) - 1, 32766), (-(1 << 33), (1 << 17) - 1),
                 ((1 << 33) - 1, (1 << 17) - 1), (-(1 << 17), 65535), (16383, 255)):
        assert multiply(a, b) == a * b
    with pytest.raises(OverflowError):
        multiply(1 << 35, 3)
    with pytest.raises(OverflowError):
        multiply(3, 1 << 17)
