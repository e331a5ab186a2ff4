from snowpack_model import DiscriminatorSettings, PulseSettings, run_pulse
from snowpack_model.formats import ListModeEvent
from snowpack_model.pulse_vectors import (channel_expectation, event_value, event_words, main, read_samples,
                                          read_settings, write_channel_vectors)

DISCRIMINATOR = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=1000)
SETTINGS = PulseSettings(rise=4, flat=2, pole_zero=0, energy_shift=0, gain=65536, peak=5, pileup=30,
                         pulse_threshold=50, bl_holdoff=8, bl_weight=0)


def steps(count, at, height=200):
    samples = [0] * count
    for n in at:
        samples[n:] = [x + height for x in samples[n:]]
    return samples


def test_event_value_keeps_word_order():
    words = [0x20B00001, 0x00000002, 0x12340000, 0]
    assert event_value(words) == 0x20B00001_00000002_12340000_00000000
    assert event_words(event_value(words)) == words


def test_channel_expectation_matches_the_run():
    samples = steps(4300, [4100, 4120, 4200])
    expected = channel_expectation(samples, DISCRIMINATOR, SETTINGS, channel=3, arm=4110, base=(1 << 48) - 5)
    run = run_pulse([samples], DISCRIMINATOR, SETTINGS, arm=4110)
    events = [ListModeEvent.decode(event_words(value))[0] for value in expected.events]
    assert expected.pcross == [4100, 4120, 4200] and expected.crosses == [4120, 4200]
    assert [e.channel for e in events] == [3, 3]
    assert [e.timestamp for e in events] == [5, 85]
    assert [e.energy for e in events] == [p.event.energy for p in run.pulses]
    assert [e.pileup for e in events] == [True, False]
    assert expected.bins == [events[1].energy >> 5] and expected.status == [3, 2, 1, 0]
    assert expected.entries == [None, events[1].energy >> 5]
    assert expected.done == [4149, 4229]
    assert sum(expected.histogram) == 1


def test_vector_files_round_trip(tmp_path, capsys):
    samples = [x - 8192 if x > 8191 else x for x in steps(4300, [4100, 4200], height=8191)]
    expected = write_channel_vectors(tmp_path / "v", samples, DISCRIMINATOR, SETTINGS, 7, 10, 99)
    assert read_samples(tmp_path / "v") == samples
    values, discriminator, settings = read_settings(tmp_path / "v")
    assert (discriminator, settings, values["channel"], values["base"]) == (DISCRIMINATOR, SETTINGS, 7, 99)
    lines = (tmp_path / "v" / "events.txt").read_text().splitlines()[1:]
    assert [int(line.split()[2], 16) for line in lines] == expected.events
    assert main([str(tmp_path / "v")]) == 0
    assert f"{len(expected.events)} events" in capsys.readouterr().out
