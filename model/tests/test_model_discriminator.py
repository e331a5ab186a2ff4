import pytest

from snowpack_model.discriminator import (DiscriminatorSettings, cfd_search, cfd_signal, discriminate,
                                          trigger_out)


def test_fast_filter_on_constant_input():
    trace = discriminate([100] * 6, DiscriminatorSettings(fast_length=2, bl_shift=4))
    assert trace.moving_sum == [100, 200, 300, 400, 400, 400]
    assert trace.baseline == [100] * 6
    assert trace.fast == [-75, -50, -25, 0, 0, 0]


def test_polarity_negates_the_input():
    trace = discriminate([-100] * 6, DiscriminatorSettings(polarity=1, fast_length=2, bl_shift=4))
    assert trace.v == [100] * 6
    assert trace.fast == [-75, -50, -25, 0, 0, 0]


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
    assert [n for n in range(1025, 1040) if not trace.update[n]] == list(range(1030, 1037))
    assert trace.baseline[1030:1039] == [0] * 8 + [2]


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
