from snowpack_model import (CoincidenceSettings, DiscriminatorSettings, PulseSettings, WaveformSettings,
                            expected_pulse_words, expected_waveform_words, write_vectors)
from snowpack_model.formats import WaveformEvent, split_records

QUIET = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=100)


def channels(count, pulses):
    samples = [[0] * count for _ in range(16)]
    for channel, n in pulses:
        samples[channel][n:n + 4] = [300, 250, 200, -7]
    return samples


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def test_waveform_vectors(tmp_path):
    samples = channels(1400, [(0, 1100), (9, 1101), (15, 1300)])
    waveform = WaveformSettings(record_length=16, pretrigger=4)
    coinc = CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=2, window=4)
    expected = expected_waveform_words(samples, QUIET, waveform, coinc, arm=50, releases=[[1200]] * 16)
    assert len(expected.records) == 1 and expected.lost == 0
    event, length = WaveformEvent.decode(expected.words)
    assert event.readout_set == 1 << 0 | 1 << 9 and event.timestamp == 1101 - 50
    assert [r.codes[3:7] for r in event.records] == [[300, 250, 200, -7], [0, 300, 250, 200]]
    assert expected.trig[1100] and expected.trig[1101] and expected.trig[1300]
    assert expected.cross[1101] == 1 << 9 and expected.above[1101] == 1 << 0 | 1 << 9

    path = write_vectors(tmp_path / "wave", samples, expected,
                         {"discriminator": QUIET, "waveform": waveform, "coincidence": coinc},
                         arm=50, releases=[[1200]] * 16)
    bus = read_hex(path / "samples.hex")
    assert len(bus) == 1400
    assert bus[1101] == (250 << 0) | (300 << 14 * 9)
    assert bus[1103] == ((-7) & 0x3FFF) | (200 << 14 * 9)
    assert read_hex(path / "expected.hex") == expected.words
    assert read_hex(path / "discriminator.hex")[1101] == 1 << 32 | (1 << 0 | 1 << 9) << 16 | 1 << 9
    settings = (path / "settings.txt").read_text()
    assert "waveform.pretrigger = 4" in settings and "records = 1" in settings
    assert (path / "releases.txt").read_text().splitlines()[1] == "0 0 1200"


def test_pulse_vectors(tmp_path):
    samples = channels(6000, [(2, 5000), (2, 5500), (14, 5200)])
    discriminator = DiscriminatorSettings(fast_length=0, threshold=100, holdoff=0)
    pulse = PulseSettings(rise=8, flat=4, pole_zero=0, energy_shift=8, gain=65536, peak=10, pileup=20,
                          pulse_threshold=100)
    expected = expected_pulse_words(samples, discriminator, pulse)
    kinds = split_records(expected.words)
    assert [words[0] >> 20 & 0xF for kind, words in kinds] == [2, 14, 2]
    path = write_vectors(tmp_path / "pulse", samples, expected, {"pulse": pulse})
    assert read_hex(path / "expected.hex") == expected.words
    dumps = read_hex(path / "histograms.hex")
    assert len(dumps) == 16 * 2050
    assert dumps[2 * 2050 + 1] == 2 << 28 and sum(dumps[2 * 2050 + 2:3 * 2050]) == 2


def test_expected_outputs_recomputed_from_the_files(tmp_path):
    from snowpack_model.testbench import expect, main, read_vectors
    samples = channels(1400, [(0, 1100), (9, 1101), (15, 1300)])
    samples[4][700] = -8000
    samples[5][701] = 8191
    waveform = [WaveformSettings(record_length=16, pretrigger=4)] * 15 + [WaveformSettings(record_length=8, pretrigger=2)]
    coinc = CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=4)
    releases = {0: [1200, None], 9: [1300], 15: [1400]}
    expected = expected_waveform_words(samples, QUIET, waveform, coinc, arm=50, releases=releases,
                                       trigger_mask=0x0200)
    path = write_vectors(tmp_path / "wave", samples, expected,
                         {"discriminator": QUIET, "waveform": waveform, "coincidence": coinc},
                         arm=50, releases=releases, trigger_mask=0x0200)
    read = read_vectors(path)
    assert read == (samples, {"discriminator": QUIET, "waveform": waveform, "coincidence": coinc}, 50, 0x0200,
                    releases)
    (path / "expected.hex").write_text("")
    assert expect(path).words == expected.words
    assert read_hex(path / "expected.hex") == expected.words
    assert [line >> 32 for line in read_hex(path / "discriminator.hex")] == [int(t) for t in expected.trig]
    assert sum(expected.trig) == 1

    pulse = PulseSettings(rise=8, flat=4, pole_zero=0, energy_shift=8, gain=65536, peak=10, pileup=20,
                          pulse_threshold=100)
    pulsed = expected_pulse_words(samples, QUIET, pulse)
    path = write_vectors(tmp_path / "pulse", samples, pulsed, {"discriminator": QUIET, "pulse": pulse})
    assert expect(path).words == pulsed.words
    assert [n for n, flag in enumerate(pulsed.trig) if flag] == [1100, 1101, 1300]
    assert main([str(path)]) == 0


def test_channel_trace(tmp_path):
    from snowpack_model.testbench import write_trace
    samples = [0] * 1100
    samples[1050:1053] = [300, -2, -8192]
    pulse = PulseSettings(rise=8, flat=4, pole_zero=300, energy_shift=2, gain=70000, pulse_threshold=100)
    path = write_trace(tmp_path / "trace.txt", samples, QUIET, WaveformSettings(), pulse)
    lines = path.read_text().splitlines()
    assert lines[0].endswith("y[35] Q[51]") and len(lines) == 1101
    fields = lines[1 + 1050].split()
    assert fields[:8] == ["012c", "012c", "0012c", "0000", "012c", "1", "1", "0"]
    assert fields[8] == "00096"
    assert lines[1 + 1052].split()[0] == "2000" and lines[1 + 1052].split()[1] == "e000"
    assert len(fields) == 22 and [len(f) for f in fields[-4:]] == [9, 1, 9, 13]
