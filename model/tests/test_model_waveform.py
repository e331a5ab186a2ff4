import pytest

from snowpack_model.discriminator import DiscriminatorSettings
from snowpack_model.formats import WaveformEvent
from snowpack_model.waveform import (CoincidenceSettings, DrainReadout, ListReleases, WaveformSettings, admit,
                                     coincidence, run_waveform)

QUIET = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=100)


def pulses(count, at, height=500, width=4):
    samples = [0] * count
    for n in at:
        samples[n:n + width] = [height] * width
    return samples


def ramp(count, channel):
    return [(n * 7 + channel * 101) % 2000 - 1000 for n in range(count)]


def crosses(samples_by_channel):
    return [[n for n in range(len(samples)) if samples[n]] for samples in samples_by_channel]


def test_countdown_multiplicity_and_clear():
    settings = CoincidenceSettings(coinc_mask=0b0111, multiplicity=2, window=3)
    lists = [[10, 30], [12, 40], [13, 42], [11]]
    assert coincidence(lists, settings) == [(12, 0b011), (42, 0b110)]


def test_window_edge():
    settings = CoincidenceSettings(coinc_mask=0b11, multiplicity=2, window=3)
    assert coincidence([[10], [13]], settings) == []
    assert coincidence([[10], [12]], settings) == [(12, 0b11)]


def test_readout_mask_and_arm():
    settings = CoincidenceSettings(coinc_mask=0b1, multiplicity=1, window=1, readout_mask=0b1010, readout_self=0)
    assert coincidence([[5, 20]], settings, arm=10) == [(20, 0b1010)]


def test_second_trigger_at_full_pretrigger_is_lost():
    settings = [WaveformSettings(record_length=4096, pretrigger=4096)]
    result = admit([(5000, 1), (6000, 1), (9095, 1), (9096, 1)], settings, 0, ListReleases([[5500, None]]), 1)
    assert [a.sample for a in result.admitted] == [5000, 9096]
    assert result.lost == [6000, 9095]


def test_pretrigger_counts_only_samples_since_live():
    settings = [WaveformSettings(record_length=100, pretrigger=10)]
    result = admit([(5, 1), (10, 1), (105, 1), (115, 1), (200, 1)], settings, 0, ListReleases([[150, 300]]), 1)
    assert [a.sample for a in result.admitted] == [10, 115]
    assert result.lost == [5, 105, 200]
    assert result.admitted[1].ends == {0: 205}


def test_first_buffer_goes_live_at_arm():
    settings = [WaveformSettings(record_length=200, pretrigger=100)]
    result = admit([(1050, 1), (1099, 1), (1100, 1)], settings, 1000, ListReleases([[]]), 1)
    assert [a.sample for a in result.admitted] == [1100]
    assert result.lost == [1050, 1099]


def test_release_makes_a_buffer_live():
    settings = [WaveformSettings(record_length=20, pretrigger=20)]
    result = admit([(100, 1), (130, 1), (160, 1), (169, 1), (170, 1)], settings, 0,
                   ListReleases([[150, 500]]), 1)
    assert [a.sample for a in result.admitted] == [100, 130, 170]
    assert result.lost == [160, 169]


def test_r2_no_stale_sample():
    count = 14000
    channel0 = pulses(count, [5000, 6000, 9096])
    samples = [channel0] + [[0] * count for _ in range(15)]
    waveform = WaveformSettings(record_length=4096, pretrigger=4096)
    run = run_waveform(samples, QUIET, waveform, CoincidenceSettings(coinc_mask=1), 0, [[5500, 13000]])
    assert [event.timestamp for event in run.events] == [5000, 9096]
    assert run.lost == [6000]
    second = run.events[1].records[0]
    assert second.codes == channel0[5000:9096]
    assert second.codes[0] == 500 and second.above[0]
    assert [e.number for e in run.events] == [0, 1]


def test_r6_whole_event_admission():
    count = 8000
    channel0 = pulses(count, [2000, 2500, 3000, 7000])
    samples = [channel0, ramp(count, 1)] + [[0] * count for _ in range(14)]
    waveform = WaveformSettings(record_length=100, pretrigger=10)
    coinc = CoincidenceSettings(coinc_mask=1, multiplicity=1, window=1, readout_mask=0b11, readout_self=0)
    run = run_waveform(samples, QUIET, waveform, coinc, 0, [[2200, 2700, 7500], [6000, 6000, 7500]])
    assert run.lost == [3000]
    assert [(e.number, e.timestamp) for e in run.events] == [(0, 2000), (1, 2500), (2, 7000)]
    for event in run.events:
        assert [r.channel for r in event.records] == [0, 1]
        n = event.timestamp
        assert event.records[1].codes == samples[1][n - 10:n + 90]
        assert event.records[0].codes == channel0[n - 10:n + 90]
    for words in run.words:
        decoded, length = WaveformEvent.decode(words)
        assert length == len(words) == 4 + 2 * (3 + 50)


def test_record_fields_and_cfd():
    count = 2000
    channel3 = [0] * count
    channel3[1500:1504] = [100, 200, 150, 0]
    samples = [[0] * count for _ in range(16)]
    samples[3] = channel3
    waveform = WaveformSettings(record_length=8, pretrigger=2, cfd_delay=2, cfd_fraction=128)
    held = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=8, threshold=100)
    run = run_waveform(samples, held, waveform, CoincidenceSettings(coinc_mask=1 << 3, window=4), arm=1000)
    event = run.events[0]
    record = event.records[0]
    assert event.timestamp == 500 and event.readout_set == 1 << 3
    assert record.codes == [0, 0, 100, 200, 150, 0, 0, 0]
    assert record.above == [False, False, True, True, True, False, False, False]
    assert (record.minimum, record.maximum) == (0, 200)
    assert (record.cfd_valid, record.cfd_offset, record.cfd_fraction) == (True, 1, 819)
    assert run.words[0][:7] == [0x1000000B, 0, 0x00080000, 500, 0x34004008, 0x01CCC000, 0x000000C8]


def test_zero_suppression():
    count = 1200
    samples = [[0] * count for _ in range(16)]
    samples[0] = pulses(count, [1100], height=120)
    samples[1] = pulses(count, [1100], height=120)
    coinc = CoincidenceSettings(coinc_mask=1, readout_mask=0b11, readout_self=0)
    kept = WaveformSettings(record_length=8, pretrigger=2, zs_enable=1, zs_threshold=120)
    dropped = WaveformSettings(record_length=8, pretrigger=2, zs_enable=1, zs_threshold=121)
    run = run_waveform(samples, QUIET, [kept, dropped] + [kept] * 14, coinc)
    first, second = run.events[0].records
    assert not first.suppressed and second.suppressed
    assert run.words[0][0] == 0x10000000 | 4 + (3 + 4) + 3
    assert run.words[0][4 + 7] >> 27 & 1 and run.words[0][4 + 7] & 0x1FFF == 0


def test_record_needing_samples_beyond_the_run_is_pending():
    for count, complete in ((1107, False), (1108, True)):
        samples = [pulses(count, [1090])] + [[0] * count for _ in range(15)]
        run = run_waveform(samples, QUIET, WaveformSettings(record_length=20, pretrigger=2),
                           CoincidenceSettings(coinc_mask=1))
        assert (len(run.events), len(run.pending)) == ((1, 0) if complete else (0, 1))


def test_cfd_takes_crosses_inside_the_window_only():
    count = 1200
    coinc = CoincidenceSettings(coinc_mask=1, multiplicity=1, window=4, readout_mask=0b11, readout_self=0)
    for other, valid in ((1100, False), (1101, True)):
        samples = [pulses(count, [1104]), pulses(count, [other])] + [[0] * count for _ in range(14)]
        run = run_waveform(samples, QUIET, WaveformSettings(record_length=8, pretrigger=2), coinc)
        assert [r.cfd_valid for r in run.events[0].records] == [True, valid]


def test_release_before_full_is_refused():
    settings = [WaveformSettings(record_length=20, pretrigger=10)]
    for release in (105, 110):
        with pytest.raises(ValueError):
            admit([(100, 1)], settings, 0, ListReleases([[release]]), 1)
    assert admit([(100, 1)], settings, 0, ListReleases([[111]]), 1).lost == []


def test_periodic_triggers_lose_nothing_with_the_drain_estimate():
    period = 100_000
    drain = DrainReadout(samples_per_word=470e-6 * 80e6 / (16 * (3 + 2048) + 4))
    settings = [WaveformSettings(record_length=4096, pretrigger=2048)] * 16
    fires = [(5000 + k * period, 0xFFFF) for k in range(200)]
    result = admit(fires, settings, 0, drain)
    assert result.lost == [] and len(result.admitted) == 200


def test_cfd_search_beyond_the_run_is_pending():
    waveform = WaveformSettings(record_length=8, pretrigger=6, cfd_fraction=0)
    for count, complete in ((1116, False), (1117, True)):
        channel0 = [0] * 1100 + [500] * (count - 1100)
        samples = [channel0] + [[0] * count for _ in range(15)]
        run = run_waveform(samples, QUIET, waveform, CoincidenceSettings(coinc_mask=1))
        assert (len(run.events), len(run.pending)) == ((1, 0) if complete else (0, 1))
    assert not run.events[0].records[0].cfd_valid
