import random

from snowpack_model import CoincidenceSettings, DiscriminatorSettings, WaveformSettings
from corelib import Run, Scenario, run_scenario
from wavelib import pulses, quiet

SQUARE = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=100)


def square(count, starts, height=500, width=4, base=0):
    samples = [base] * count
    for n in starts:
        samples[n:n + width] = [base + height] * width
    return samples


def independent_run(name, seed, rounds, ready):
    """every channel triggers alone in turn, each event read out before the next trigger"""
    rng = random.Random(seed)
    lengths = [2, 16, 64, 250, 512, 1024, 2048, 4096]
    discriminator, waveform, amplitude, shape = [], [], [], []
    for c in range(16):
        length = lengths[(c + seed) % 8]
        polarity = int(c % 5 == 4)
        amplitude.append(rng.choice([300.0, 900.0, 3000.0]))
        shape.append((rng.uniform(1.0, 4.0), rng.uniform(20.0, 400.0), rng.uniform(-500, 500)))
        discriminator.append(DiscriminatorSettings(polarity=polarity, fast_length=(c + seed) % 4, bl_shift=4 + c % 12,
                                                   holdoff=[64, 200, 4095, 100][c % 4],
                                                   threshold=int(amplitude[c] / 4)))
        waveform.append(WaveformSettings(record_length=length, pretrigger=[0, length // 4, length, 1][c % 4],
                                         cfd_delay=1 + (c + seed) % 15, cfd_fraction=[0, 64, 128, 255][c % 4],
                                         zs_enable=int(c % 3 == 0), zs_threshold=(300 if c % 2 else 2000) * (c % 3 == 0)))
    times = [[] for _ in range(16)]
    t = 1800
    for k in range(rounds):
        for c in rng.sample(range(16), 16):
            times[c].append(t)
            setting = waveform[c]
            t += setting.record_length - setting.pretrigger + 600 + 5 * (3 + setting.record_length // 2)
            t += rng.randint(0, 300)
    count = t + 500
    samples = [pulses(count, times[c], seed * 100 + c, amplitude=amplitude[c], rise=shape[c][0], decay=shape[c][1],
                      baseline=shape[c][2], noise=0.0, polarity=discriminator[c].polarity) for c in range(16)]
    return Run(name, samples, discriminator, waveform,
               CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=10, readout_self=1), arm=700)


def test_independent_channels():
    # every channel triggers alone, with its own record, pretrigger, cfd and suppression
    run = independent_run("independent", 5, 2, 70)
    records, refused, text = run_scenario(Scenario("independent", [run], ready=70))
    assert len(records) == 32
