import os
import random
import re
import shutil

import pytest

from simlib import ROOT, SimError, run, verilator_build
from snowpack_model.common import to_unsigned
from wavelib import HERE, WORK, build_lock, pulses, random_codes

BEFORE = ROOT / "tests" / "cases" / "before" / "chan_discriminator_before.sv"

# the hold-off ends a cycle early, so the baseline resumes a cycle early
PLANTED = ("hold_zero <= hold == 12'd1;", "hold_zero <= hold == 12'd2;")


def planted_copy():
    line, fault = PLANTED
    text = (ROOT / "rtl" / "chan" / "chan_discriminator.sv").read_text()
    if text.count(line) != 1:
        raise SimError(f"the planted line is found {text.count(line)} times in rtl/chan/chan_discriminator.sv")
    path = WORK / "planted" / "chan_discriminator.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(line, fault))
    return path


def build(form):
    present = planted_copy() if form == "planted" else ROOT / "rtl" / "chan" / "chan_discriminator.sv"
    sources = [present, BEFORE, HERE / "tb_discriminator_forms.sv"]
    with build_lock(f"discriminator_forms_{form}"):
        return verilator_build(f"test_wave/discriminator_forms_{form}", "tb_discriminator_forms", sources,
                               flags=["--timescale", "1ns/1ps"])


def draw_samples(rng, count, polarity, seed):
    kind = rng.choices(["pulses", "codes", "rails"], weights=[8, 1, 1])[0]
    if kind == "codes":
        return random_codes(count, seed, *sorted(rng.sample(range(-8192, 8192), 2)))
    samples = pulses(count, [], seed, amplitude=((rng.uniform(30, 600), 4), (rng.uniform(600, 6000), 1)),
                     rise=rng.uniform(0.0, 6.0), decay=rng.choice([20.0, 60.0, 300.0, 3000.0]),
                     baseline=rng.uniform(-2000, 2000), noise=rng.choice([0.0, 2.0, 10.0, 30.0]),
                     polarity=polarity if rng.random() < 0.9 else 1 - polarity,
                     rate=rng.uniform(0.001, 0.02), drift=rng.uniform(0, 300))
    if kind == "rails":
        for _ in range(rng.randint(1, 6)):
            start = rng.randrange(count)
            end = min(count, start + rng.randint(1, 400))
            samples[start:end] = [rng.choice([8191, -8192])] * (end - start)
    return samples


def write_script(folder, seed, runs, idle=4):
    rng = random.Random(seed)
    lines = []
    for index in range(runs):
        # Settings change with run low and at least four cycles after it falls, because the last samples of a
        # run stay in the discriminator for three cycles and would meet the new settings there.
        lines.append(f"gap {rng.choice([idle, idle + 1, rng.randint(idle, 200)])}")
        if rng.random() < 0.3:
            lines += [f"set reset {rng.randint(1, 12)}", f"gap {rng.randint(1, 30)}"]
        polarity = rng.randint(0, 1)
        lines += [f"set polarity {polarity}", f"set fast_length {rng.randint(0, 3)}",
                  f"set bl_shift {rng.randint(4, 15)}", f"set holdoff {rng.choice([0, 1, 2, rng.randint(0, 4095)])}",
                  f"set threshold {rng.randint(10, 400) if rng.random() < 0.8 else rng.randint(-32768, 32767)}"]
        lines.append(f"gap {rng.choice([0, 1, 2, rng.randint(3, 100)])}")

        count = rng.randint(3000, 20000)
        samples = draw_samples(rng, count, polarity, seed * 1000 + index)
        path = folder / f"run{index}.hex"
        path.write_text("".join(f"{to_unsigned(x, 14):04x}\n" for x in samples))
        if rng.random() < 0.15:
            lines.append(f"reset {rng.randrange(count)} {rng.randint(1, 20)}")
        lines.append(f"play {path} {count}")
    lines.append("gap 40")
    script = folder / "script.txt"
    script.write_text("\n".join(lines) + "\n")
    return script


def counts(text, runs):
    found = re.search(r"^runs (\d+) cycles (\d+) crossings (\d+) above (\d+) live (\d+)$", text, re.M)
    if not found:
        raise AssertionError("the testbench printed no counts:\n" + text[-2000:])
    seen = dict(zip(("runs", "cycles", "crossings", "above", "live"), map(int, found.groups())))
    assert seen["runs"] == runs, seen
    return seen


@pytest.mark.parametrize("form", ["present", "planted"])
def test_discriminator_matches_ddffc44(form):
    # DISCRIMINATOR_FORMS_SEED, DISCRIMINATOR_FORMS_RUNS and DISCRIMINATOR_FORMS_IDLE (the fewest idle cycles
    # before a settings change) draw other runs, with 5, 150 and 4 in CI
    seed = int(os.environ.get("DISCRIMINATOR_FORMS_SEED", "5"))
    runs = int(os.environ.get("DISCRIMINATOR_FORMS_RUNS", "150"))
    idle = int(os.environ.get("DISCRIMINATOR_FORMS_IDLE", "4"))
    folder = WORK / "discriminator_forms" / f"{form}_{os.getpid()}"
    folder.mkdir(parents=True, exist_ok=True)
    script = write_script(folder, seed, runs, idle)
    binary = build(form)

    if form == "present":
        seen = counts(run(binary, [f"script={script}"], timeout=600), runs)
        shutil.rmtree(folder, ignore_errors=True)
        assert seen["crossings"] >= 2000 and seen["above"] >= 20000, seen
        return

    with pytest.raises(SimError) as failure:
        run(binary, [f"script={script}"], timeout=600)
    text = str(failure.value)
    counts(text, runs)
    assert re.search(r"^ERROR cycle \d+ .*the ddffc44 form gives", text, re.M), text[-3000:]
    shutil.rmtree(folder, ignore_errors=True)
