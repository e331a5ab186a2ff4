import os
import pathlib
import shutil
import sys

from simlib import ROOT, verilator_build, workdir

sys.path.insert(0, str(ROOT / "tests" / "rate"))

import run_rate_pulse as rate  # noqa: E402

# a fault of run_rate_pulse's list, to see the checks fail
FAULT = os.environ.get("RATE_PULSE_FAULT", "")


def build():
    return verilator_build("rate_pulse", "tb_rate_pulse", [ROOT / source for source in rate.SOURCES],
                           flags=["--timescale", "1ns/1ps"], timeout=1200)


def test_poisson_millisecond():
    # 1 ms of Poisson pulses at 250,000 counts/s on every channel through the event buffer and the link: every
    # event parsed and equal to the model's, the final histograms equal to the model's, and no loss but the
    # pulses that the slope filter merges
    count = rate.START + int(1e6 / rate.SAMPLE_NS) + rate.TAIL
    folder = workdir("rate_pulse")
    result = rate.simulate(build(), "poisson", count, seed=7, jobs=1, timeout=900, plant=FAULT, dump_mask=0x0003,
                           folder=pathlib.Path(folder))
    if not result["passed"]:
        raise AssertionError(rate.summary(result) + f"\nvectors and log kept in {folder}")
    totals, figures = result["totals"], result["figures"]
    assert totals["offered"] > 16 * 200 and totals["merged_pileup"] > 0 and figures["piled"] > 0
    shutil.rmtree(folder, ignore_errors=True)
