import pytest

from snowpack_model.discriminator import (DiscriminatorSettings, cfd_search, cfd_signal, discriminate,
                                          trigger_out)
from snowpack_model.generator import PulseSource, generate


def test_fast_filter_on_constant_input():
    trace = discriminate([100] * 6, DiscriminatorSettings(fast_length=2, bl_shift=4))
    assert trace.moving_sum == [100, 200, 300, 400, 400, 400]
    assert trace.baseline == [100] * 6
    assert trace.fast == [25, -50, -25, 0, 0, 0]


def test_polarity_negates_the_input():
    trace = discriminate([-100] * 6, DiscriminatorSettings(polarity=1, fast_length=2, bl_shift=4))
    assert trace.v == [100] * 6
    assert trace.fast == [25, -50, -25, 0, 0, 0]


def test_baseline_steps_and_rounding():
    rising = discriminate([0] + [16] * 4, DiscriminatorSettings(bl_shift=4))
    assert rising.baseline == [0, 0, 1, 1, 2]
    falling = discriminate([0] + [-16] * 4, DiscriminatorSettings(bl_shift=4))
    assert falling.baseline == [0, 0, -1, -2, -3]


def test_nothing_is_reported_while_settling():
    samples = [0] * 1100
    samples[1000:1004] = [500] * 4
    samples[1023] = 500
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, threshold=100))
    assert not any(trace.above[:1024])
    assert trace.crosses() == []
    samples[1024] = 500
    assert discriminate(samples, DiscriminatorSettings(fast_length=0, threshold=100)).crosses() == [1024]


def test_above_cross_holdoff_and_update():
    samples = [0] * 1040
    samples[1030:1034] = [200] * 4
    samples[1036:] = [32] * 4
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=3, threshold=100))
    assert [n for n in range(1040) if trace.above[n]] == [1030, 1031, 1032, 1033]
    assert trace.crosses() == [1030]
    assert [n for n in range(1025, 1040) if not trace.update[n]] == list(range(1030, 1034))
    assert trace.baseline[1030:1040] == [0] * 7 + [2, 3, 5]


def test_rearm_below_half_the_threshold():
    samples = [0] * 1060
    samples[1030:1041] = [100, 60, 50, 49, 100, 99, 50, 49, 60, 100, 0]
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=40, threshold=100))
    assert trace.fast[1030:1041] == samples[1030:1041]
    assert [n for n in range(1060) if trace.above[n]] == [1030, 1031, 1032, 1034, 1035, 1036, 1039]
    assert trace.crosses() == [1030, 1034, 1039]


@pytest.mark.parametrize("threshold, level", [(101, 50), (100, 50), (2, 1), (1, 0)])
def test_rearm_level_is_half_the_threshold_rounded_down(threshold, level):
    samples = [0] * 1030 + [threshold, level, level - 1, level, 0]
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, bl_shift=15, holdoff=100,
                                                        threshold=threshold))
    assert trace.fast[1030:] == samples[1030:]
    assert trace.above[1030:] == [True, True, False, False, False]


@pytest.mark.parametrize("threshold", [0, -1, -40])
def test_no_hysteresis_without_a_positive_threshold(threshold):
    samples = [0] * 1024 + [(-1) ** n * (n % 50) for n in range(200)]
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, bl_shift=15, holdoff=0, threshold=threshold))
    assert trace.above[1024:] == [f >= threshold for f in trace.fast[1024:]]


def test_baseline_holds_from_the_cross_only():
    samples = [0] * 1100
    samples[1030:] = [400] * 70
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=10, threshold=100))
    assert trace.crosses() == [1030]
    assert [n for n in range(1025, 1100) if not trace.update[n]] == list(range(1030, 1041))
    assert trace.baseline[1041] == 0 and trace.baseline[1042] == 25
    assert trace.above[1030:1047] == [True] * 17 and not any(trace.above[1080:])


def test_one_cross_per_pulse_on_long_tails():
    times = tuple(2000.5 + 2500 * k for k in range(40))
    source = PulseSource(count=103_000, times=times, amplitude=((100.0, 3), (1000.0, 1)), rise=4.0,
                         decay=4000.0, baseline=-500.0, noise=2.0, seed=8)
    trace = discriminate(generate(source).samples,
                         DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64, threshold=20))
    crosses = trace.crosses()
    assert len(crosses) == len(times)
    assert all(0 < cross - time < 12 for cross, time in zip(crosses, times))


def test_a_pulse_on_the_tail_of_a_larger_one_is_found():
    times = (2000.0, 2800.0, 8000.0, 8400.0)
    source = PulseSource(count=12_000, times=times, amplitude=lambda rng, sizes=iter([1000.0, 100.0] * 2): next(sizes),
                         rise=4.0, decay=4000.0, baseline=-500.0, noise=2.0, seed=4)
    trace = discriminate(generate(source).samples,
                         DiscriminatorSettings(fast_length=2, bl_shift=6, holdoff=64, threshold=20))
    assert [cross - time < 12 for cross, time in zip(trace.crosses(), times)] == [True] * 4
    assert len(trace.crosses()) == 4


def test_threshold_is_inclusive():
    samples = [0] * 1030
    samples[1025] = 100
    samples[1027] = 99
    trace = discriminate(samples, DiscriminatorSettings(fast_length=0, threshold=100))
    assert trace.crosses() == [1025]


def test_trigger_out_is_the_masked_or_of_crosses():
    crosses = [[False, True, False, False], [False, False, True, False], [True, False, False, True]]
    assert trigger_out(crosses, 0b011) == [False, True, True, False]
    assert trigger_out(crosses, 0b100) == [True, False, False, True]


def test_cfd_signal_and_floor():
    c = cfd_signal([0, 0, 100, 200, 150, -3], delay=2, fraction=128)
    assert c == [0, 0, 50, 100, -25, -2 - 200]


def test_cfd_fraction():
    c = cfd_signal([0, 0, 100, 200, 150, 0, 0], delay=2, fraction=128)
    result = cfd_search(c, 2)
    assert (result.zero, result.fraction, result.done) == (3, 819, 4)


def test_cfd_fraction_limit():
    c = cfd_signal([0, 0, 100, 200, 200, 0, 0], delay=2, fraction=128)
    result = cfd_search(c, 2)
    assert (result.zero, result.fraction) == (3, 1023)


def test_cfd_without_zero_crossing():
    c = [0] + [10] * 30
    result = cfd_search(c, 1)
    assert not result.valid
    assert result.done == 17
    assert cfd_search(c[:10], 1).done is None


def test_cfd_search_reaches_sixteen_samples():
    c = [0] + [10] * 16 + [-10]
    late = cfd_search(c, 1)
    assert (late.zero, late.fraction, late.done) == (16, 512, 17)
    assert not cfd_search(c, 0).valid


def test_settings_are_range_checked():
    with pytest.raises(ValueError):
        DiscriminatorSettings(bl_shift=3)
    with pytest.raises(ValueError):
        discriminate([8192], DiscriminatorSettings())
