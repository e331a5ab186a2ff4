import os
import random
import re
import shutil

import pytest

from pulselib import HERE, WORK, build_lock, pulse_sources, pulses, shaping
from simlib import ROOT, SimError, run, verilator_build
from snowpack_model.common import to_unsigned

BEFORE = ROOT / "tests" / "cases" / "before"
BEFORE_SOURCES = [BEFORE / f"{name}_before.sv" for name in
                  ("chan_discriminator", "pulse_shaper", "pulse_restorer", "pulse_events", "pulse_channel")]

# A pulse exactly I samples after the one before must not be flagged, so an
# off-by-one in the inspection interval has to show.
PLANTED = ("pulse/pulse_events.sv", "assign close26 = gap < 12'(pileup);", "assign close26 = gap <= 12'(pileup);")


def planted_copy():
    name, line, fault = PLANTED
    text = (ROOT / "rtl" / name).read_text()
    if text.count(line) != 1:
        raise SimError(f"the planted line is found {text.count(line)} times in rtl/{name}")
    path = WORK / "planted" / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(line, fault))
    return path


def build(form):
    sources = pulse_sources()
    if form == "planted":
        copy = planted_copy()
        sources = [copy if path.name == copy.name else path for path in sources]
        if copy not in sources:
            raise SimError(f"{copy.name} is not among the channel's sources")
    sources += BEFORE_SOURCES + [HERE / "tb_channel_forms.sv"]
    with build_lock(f"channel_forms_{form}"):
        return verilator_build(f"test_pulse/channel_forms_{form}", "tb_channel_forms", sources,
                               flags=["--timescale", "1ns/1ps"])


def slope_threshold(rng):
    return rng.randint(20, 400) if rng.random() < 0.85 else rng.choice([rng.randint(-100, 19), 32767, -32768])


def draw_settings(rng):
    rise = rng.choice([1, 2, rng.randint(4, 200), rng.randint(1, 1024)])
    flat = rng.choice([0, 1024 - rise, rng.randint(0, min(100, 1024 - rise)), rng.randint(0, 1024 - rise)])
    decay = rng.choice([50.0, 300.0, 1000.0]) if rng.random() < 0.8 else rng.choice([4000.0, 30000.0])
    settings = shaping(rise=rise, flat=flat, decay=decay, scale=rng.choice([1, 4, 10, 30]),
                       peak=rng.choice([0, rise + flat // 2, rng.randint(0, 2047)]),
                       pileup=rng.choice([0, 17, 18, rng.randint(0, 300), rng.randint(0, 2047)]),
                       pulse_threshold=slope_threshold(rng),
                       bl_holdoff=rng.choice([0, rng.randint(0, 4095)]),
                       bl_weight=rng.choice([0, 65535, rng.randint(0, 65535)]),
                       cfd_delay=rng.randint(1, 15), cfd_fraction=rng.randint(0, 255),
                       hist_pileup=rng.randint(0, 1))
    values = vars(settings).copy()
    if rng.random() < 0.3:
        values.update(pole_zero=rng.randint(0, (1 << 24) - 1), energy_shift=rng.randint(0, 31),
                      gain=rng.randint(0, (1 << 17) - 1))
    values.update(polarity=rng.randint(0, 1), fast_length=rng.randint(0, 3), bl_shift=rng.randint(4, 15),
                  holdoff=rng.choice([0, 1, rng.randint(0, 4095)]),
                  threshold=rng.randint(20, 400) if rng.random() < 0.8 else rng.randint(-2000, 2000))
    return values, decay


def draw_changes(rng, count, filling):
    """armed, peak, slope threshold, take and reset events of one run, by sample

    A filling run stays armed and takes nothing for most of its length, so the queue fills and events are lost.
    """
    changes = []
    for _ in range(rng.randint(0, 8)):
        changes.append((rng.randrange(count), "peak", rng.choice([0, 1, rng.randint(0, 300), rng.randint(0, 2047)])))
    for _ in range(rng.randint(0, 6)):
        changes.append((rng.randrange(count), "pulse_threshold", slope_threshold(rng)))
    if filling:
        changes += [(0, "armed", 1), (0, "ready", 100), (1000, "ready", 0), (count - 1500, "ready", 100)]
        return sorted(changes, key=lambda change: change[0])

    changes += [(0, "armed", int(rng.random() < 0.8)), (0, "ready", rng.choice([100, 100, 60, 20]))]
    for _ in range(rng.randint(0, 3)):
        start = rng.randrange(count)
        changes += [(start, "armed", 0), (min(count - 1, start + rng.randint(1, 3000)), "armed", 1)]
    for _ in range(rng.randint(0, 3)):
        changes.append((rng.randrange(count), "ready", rng.choice([0, 3, 30, 100])))
    if rng.random() < 0.15:
        changes.append((rng.randrange(count), "reset", rng.randint(1, 20)))
    return sorted(changes, key=lambda change: change[0])


def pairs(rng, count, pileup):
    """pulse pairs one sample either side of the inspection interval and on it, in some runs"""
    times = []
    if rng.random() < 0.4:
        t = rng.randint(2000, 3000)
        while t + pileup + 3000 < count:
            times += [t, t + pileup + rng.randint(-1, 1)]
            t += pileup + rng.randint(1500, 3000)
    return times


def write_script(folder, seed, runs, idle=8):
    rng = random.Random(seed)
    lines = []
    for index in range(runs):
        values, decay = draw_settings(rng)
        filling = index % 10 == 9
        if filling:
            decay = 300.0
            values.update(pulse_threshold=rng.randint(20, 400), threshold=rng.randint(20, 400))

        # Settings change with run low and at least eight cycles after it falls, because the last samples of a
        # run stay in the discriminator and the restorer until then and would meet the new settings there.
        lines.append(f"gap {rng.choice([idle, idle + 1, rng.randint(idle, 200)])}")
        if rng.random() < 0.3:
            lines += [f"set reset {rng.randint(1, 12)}", f"gap {rng.randint(1, 30)}"]
        lines += [f"set {name} {value}" for name, value in values.items()]
        lines.append(f"gap {rng.choice([0, 1, 2, rng.randint(3, 100)])}")

        # the tails' pile-up is kept to about 1,500 codes, so the signal stays off the rails
        count = rng.randint(8000, 30000)
        polarity = values["polarity"] if rng.random() < 0.9 else 1 - values["polarity"]
        amplitude = ((rng.uniform(50, 600), 4), (rng.uniform(600, 3000), 1), (rng.uniform(3000, 9000), 0.1))
        mean = sum(value * weight for value, weight in amplitude) / sum(weight for value, weight in amplitude)
        rate = min(1 / 80 if filling else rng.choice([1 / 80, 1 / 200, 1 / 600]), 1500 / (decay * mean))
        baseline = rng.uniform(0, 3000) * (1 if polarity else -1)
        samples = pulses(count, pairs(rng, count, values["pileup"]), seed=seed * 1000 + index, rate=rate,
                         amplitude=amplitude, rise=rng.uniform(0.0, 6.0), decay=decay, baseline=baseline,
                         polarity=polarity, noise=rng.choice([0.0, 1.0, 5.0]), drift=rng.uniform(0, 200))
        path = folder / f"run{index}.hex"
        path.write_text("".join(f"{to_unsigned(x, 14):04x}\n" for x in samples))
        lines.append(f"set timestamp {rng.choice([rng.randint(0, (1 << 48) - 1), (1 << 48) - count // 2])}")
        lines += [f"change {sample} {name} {value}" for sample, name, value in draw_changes(rng, count, filling)]
        lines.append(f"play {path} {count}")
    lines.append("gap 400")
    script = folder / "script.txt"
    script.write_text("\n".join(lines) + "\n")
    return script


def counts(text, runs):
    found = re.search(r"^runs (\d+) cycles (\d+) words (\d+) crossings (\d+) updates (\d+) pulses (\d+) "
                      r"piled (\d+) lost (\d+)$", text, re.M)
    if not found:
        raise AssertionError("the testbench printed no counts:\n" + text[-2000:])
    names = ("runs", "cycles", "words", "crossings", "updates", "pulses", "piled", "lost")
    seen = dict(zip(names, map(int, found.groups())))
    assert seen["runs"] == runs, seen
    return seen


@pytest.mark.parametrize("form", ["present", "planted"])
def test_channel_matches_ddffc44(form):
    # CHANNEL_FORMS_SEED, CHANNEL_FORMS_RUNS and CHANNEL_FORMS_IDLE (the fewest idle cycles before a settings
    # change) draw other runs, with 7, 100 and 8 in CI
    seed = int(os.environ.get("CHANNEL_FORMS_SEED", "7"))
    runs = int(os.environ.get("CHANNEL_FORMS_RUNS", "100"))
    idle = int(os.environ.get("CHANNEL_FORMS_IDLE", "8"))
    folder = WORK / "channel_forms" / f"{form}_{os.getpid()}"
    folder.mkdir(parents=True, exist_ok=True)
    script = write_script(folder, seed, runs, idle)
    binary = build(form)

    if form == "present":
        seen = counts(run(binary, [f"script={script}"], timeout=600), runs)
        shutil.rmtree(folder, ignore_errors=True)
        assert seen["words"] >= 4 * 1000, seen
        assert seen["crossings"] >= 1000 and seen["updates"] >= 500, seen
        assert seen["piled"] >= 100 and seen["lost"] >= 50, seen
        return

    with pytest.raises(SimError) as failure:
        run(binary, [f"script={script}"], timeout=600)
    text = str(failure.value)
    counts(text, runs)
    assert re.search(r"^ERROR cycle \d+ .*the ddffc44 form gives", text, re.M), text[-3000:]
    shutil.rmtree(folder, ignore_errors=True)
