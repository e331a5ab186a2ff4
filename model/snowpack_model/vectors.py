import argparse
import pathlib
import sys

from .discriminator import DiscriminatorSettings
from .generator import PulseSource, generate
from .pulse import PulseSettings, energy_gain, pole_zero_coefficient
from .testbench import expected_pulse_words, expected_waveform_words, write_trace, write_vectors
from .waveform import CoincidenceSettings, WaveformSettings


def quiet(count):
    return [[0] * count for _ in range(16)]


def synthetic(count, times, seed, amplitude=800.0, decay=60.0):
    source = PulseSource(count=count, times=tuple(times), amplitude=amplitude, rise=3.0, decay=decay,
                         baseline=-120.0, noise=2.0, seed=seed)
    return generate(source).samples


def case_r2(directory):
    count = 14000
    samples = quiet(count)
    samples[0] = synthetic(count, [5000.0, 6000.0, 9200.0], 1)
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=6, holdoff=32, threshold=150)
    waveform = WaveformSettings(record_length=4096, pretrigger=4096, cfd_delay=3, cfd_fraction=96)
    coincidence = CoincidenceSettings(coinc_mask=1, multiplicity=1, window=8)
    releases = [[5600, 13500]]
    expected = expected_waveform_words(samples, discriminator, waveform, coincidence, 0, releases)
    write_vectors(directory, samples, expected,
                  {"discriminator": discriminator, "waveform": waveform, "coincidence": coincidence},
                  0, releases)
    write_trace(pathlib.Path(directory) / "trace_channel0.txt", samples[0], discriminator, waveform)
    return expected


def case_r6(directory):
    count = 9000
    samples = [synthetic(count, [2000.0 + c, 2600.0 + c, 3200.0 + c, 7000.0 + c], 10 + c) for c in range(16)]
    discriminator = DiscriminatorSettings(fast_length=1, bl_shift=6, holdoff=32, threshold=150)
    waveform = WaveformSettings(record_length=256, pretrigger=64, zs_enable=1, zs_threshold=40)
    coincidence = CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=8, window=16)
    releases = [[2500, 3000, 7600]] * 15 + [[6000, 6000, 7600]]
    expected = expected_waveform_words(samples, discriminator, waveform, coincidence, 100, releases)
    write_vectors(directory, samples, expected,
                  {"discriminator": discriminator, "waveform": waveform, "coincidence": coincidence},
                  100, releases)
    return expected


def case_r8(directory):
    count = 30000
    decay = 2000.0
    samples = [synthetic(count, [6000.0 + 900 * c + 0.1 * c, 20000.5], 30 + c, 900.0, decay) for c in range(16)]
    pole_zero = pole_zero_coefficient(decay)
    shift, gain = energy_gain(944, pole_zero, 8)
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=6, holdoff=64, threshold=150)
    pulse = PulseSettings(rise=944, flat=80, pole_zero=pole_zero, energy_shift=shift, gain=gain, peak=984,
                          pileup=1024, pulse_threshold=80, bl_holdoff=2100, bl_weight=64)
    expected = expected_pulse_words(samples, discriminator, pulse, 1000)
    write_vectors(directory, samples, expected, {"discriminator": discriminator, "pulse": pulse}, 1000)
    write_trace(pathlib.Path(directory) / "trace_channel0.txt", samples[0], discriminator, pulse=pulse)
    return expected


CASES = {"r2": case_r2, "r6": case_r6, "r8": case_r8}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m snowpack_model.vectors")
    parser.add_argument("directory")
    arguments = parser.parse_args(argv)
    for name, case in CASES.items():
        expected = case(pathlib.Path(arguments.directory) / name)
        print(f"{name}: {len(expected.records)} records, {expected.lost} lost, {expected.pending} pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
