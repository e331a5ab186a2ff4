import dataclasses
import random

import pytest

from simlib import SimError, run
from snowpack_model.discriminator import SETTLE, DiscriminatorSettings, discriminate
from wavelib import build_discriminator, pulses, random_codes, workdir


def write_runs(path, runs):
    lines = []
    for samples, settings in runs:
        trace = discriminate(samples, settings)
        lines.append(f"run {len(samples)} {settings.polarity} {settings.fast_length} {settings.bl_shift} "
                     f"{settings.holdoff} {settings.threshold}")
        for n, x in enumerate(samples):
            lines.append(f"{x} {trace.fast[n]} {trace.baseline[n]} {int(trace.above[n])} {int(trace.cross[n])}")
    path.write_text("\n".join(lines) + "\n")
    return path


def synthetic_runs():
    runs = []
    # pulses with tails, pile-up, drift and noise of either polarity
    for polarity in (0, 1):
        samples = pulses(6000, [], 11 + polarity, amplitude=((300.0, 2), (1500.0, 1), (7000.0, 1)), rise=2.0,
                         decay=300.0, baseline=200.0 if polarity else -300.0, noise=4.0, polarity=polarity,
                         rate=0.004, drift=60.0)
        runs.append((samples, DiscriminatorSettings(polarity=polarity, fast_length=2, bl_shift=8, holdoff=40,
                                                    threshold=150)))
    # big pulses while the baseline settles, none may be reported
    samples = pulses(1600, [100, 400, 900, 1015, 1030], 3, amplitude=4000.0, baseline=0.0)
    runs.append((samples, DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=50)))
    # long preamplifier tails with pile-up, where the re-arm level decides every cross
    for index, decay in enumerate((4000.0, 40000.0)):
        samples = pulses(12000, [], 21 + index, amplitude=((100.0, 3), (1000.0, 1)), rise=4.0, decay=decay,
                         baseline=-500.0, noise=2.0, rate=0.0015)
        runs.append((samples, DiscriminatorSettings(fast_length=2, bl_shift=6 + index, holdoff=64, threshold=20)))
    # the re-arm band entered from above and from below
    band = [101, 60, 50, 49, 101, 100, 50, 49, 60, 101, 0, 51, 101, 50, 50, 49, 0]
    runs.append(([0] * 1030 + band * 4 + [0] * 40, DiscriminatorSettings(fast_length=0, bl_shift=15, holdoff=4,
                                                                       threshold=101)))
    # ends of the code range and of every setting
    runs.append(([8191] * 1100 + [-8192] * 200 + [8191] * 200,
                 DiscriminatorSettings(polarity=1, fast_length=3, bl_shift=15, holdoff=4095, threshold=-32768)))
    runs.append(([-8192] * 1100 + [8191] * 300 + [-8192] * 100,
                 DiscriminatorSettings(polarity=0, fast_length=0, bl_shift=4, holdoff=0, threshold=32767)))
    runs.append(([-8192] * 1100 + [8191] * 300 + [-8192] * 100,
                 DiscriminatorSettings(polarity=0, fast_length=1, bl_shift=5, holdoff=1, threshold=16383)))
    return runs


def random_runs(seed, count):
    rng = random.Random(seed)
    runs = []
    for index in range(count):
        settings = DiscriminatorSettings(polarity=rng.randint(0, 1), fast_length=rng.randint(0, 3),
                                         bl_shift=rng.randint(4, 15), holdoff=rng.choice([0, 1, rng.randint(0, 4095)]),
                                         threshold=rng.choice([rng.randint(-32768, 32767), rng.randint(-200, 2000)]))
        if index % 2:
            samples = random_codes(1500 + rng.randint(0, 1500), seed * 100 + index,
                                   *sorted(rng.sample(range(-8192, 8192), 2)))
        else:
            samples = pulses(3000, [], seed * 100 + index, amplitude=rng.uniform(100, 6000), rise=rng.uniform(0.5, 6),
                             decay=rng.uniform(20, 3000), baseline=rng.uniform(-2000, 2000), noise=rng.uniform(0, 30),
                             polarity=settings.polarity, rate=rng.uniform(0.001, 0.02), drift=rng.uniform(0, 300))
        runs.append((samples, settings))
    return runs


def all_runs():
    return synthetic_runs() + random_runs(7, 24)


def test_vectors_cover_the_cases():
    runs = all_runs()
    traces = [discriminate(samples, settings) for samples, settings in runs]
    crosses = [trace.crosses() for trace in traces]
    assert sum(1 for found in crosses if found) >= 12
    assert all(n >= SETTLE for found in crosses for n in found)
    early = runs[2][0]
    assert max(early[:SETTLE]) > 3000 and crosses[2] and crosses[2][0] == SETTLE
    assert {s.fast_length for _, s in runs} == {0, 1, 2, 3}
    assert {s.polarity for _, s in runs} == {0, 1}
    assert min(s.bl_shift for _, s in runs) == 4 and max(s.bl_shift for _, s in runs) == 15
    held = [sum(1 for n, a in enumerate(t.above) if a and t.fast[n] < s.threshold) for t, (_, s) in zip(traces, runs)]
    assert all(held[3:6]) and len(crosses[3]) + len(crosses[4]) >= 20 and len(crosses[5]) == 16


def test_discriminator_matches_the_model():
    binary = build_discriminator()
    path = write_runs(workdir("discriminator") / "runs.txt", all_runs())
    text = run(binary, [f"vectors={path}"], timeout=300)
    assert "first cross after 6 cycles" in text


def without_rearm(path):
    """expects the plain comparison f >= T at the first sample held above by the re-arm level"""
    lines = path.read_text().splitlines()
    threshold = int(lines[0].split()[-1])
    for index, line in enumerate(lines[1:], 1):
        x, f, b, a, c = line.split()
        if a == "1" and int(f) < threshold:
            lines[index] = f"{x} {f} {b} 0 {c}"
            break
    else:
        raise AssertionError("no sample in the re-arm band")
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("fault", ["threshold", "latency", "rearm"])
def test_discriminator_check_catches_a_fault(fault):
    binary = build_discriminator()
    runs = synthetic_runs()[:1]
    samples, settings = runs[0]
    plusargs = []
    if fault == "rearm":
        path = write_runs(workdir("discriminator_fault") / "rearm.txt", [synthetic_runs()[3]])
        without_rearm(path)
    elif fault == "threshold":
        # the smallest threshold step that changes the model's output
        above = discriminate(samples, settings).above
        wrong = next(w for w in (dataclasses.replace(settings, threshold=settings.threshold + step)
                                 for step in range(1, 20)) if discriminate(samples, w).above != above)
        path = workdir("discriminator_fault") / "threshold.txt"
        write_runs(path, [(samples, settings)])
        text = path.read_text().splitlines()
        text[0] = text[0].rsplit(" ", 1)[0] + f" {wrong.threshold}"
        path.write_text("\n".join(text) + "\n")
    else:
        path = write_runs(workdir("discriminator_fault") / "latency.txt", runs)
        plusargs.append("latency=7")
    with pytest.raises(SimError):
        run(binary, [f"vectors={path}"] + plusargs, timeout=300)
