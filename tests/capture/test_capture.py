import contextlib
import fcntl
import re

from simlib import ROOT, ecp5_models, package_files, run, verilator_build

HERE = ROOT / "tests" / "capture"
WORK = ROOT / "build" / "test_wave"
CAPTURE = ["capture_pkg.sv", "capture_fifo.sv", "lane_word.sv", "lane_trainer.sv", "lane_control.sv",
           "lane_side.sv", "adc_spi.sv", "capture_regs.sv"]

# Samples leave lane_side in the register that the channel input reads, and the
# channel's first register takes them one period later. The specification gives 11 or
# 12 sample periods from the pins to the channel input, so with the read clock at any
# phase the delay from the first bit at the pins to lane_side's output lies within one
# period and ends at most 11 periods after the first bit.
PERIOD = 12.5
CHANNEL_INPUT = 12

# Each alignment is a long simulation, so the trainer watches 8 words per tap
# instead of its 32. The cases after the first use one side, four skew values and no jitter.
OBSERVE_WORDS = 8


@contextlib.contextmanager
def build_lock(name):
    path = WORK / "locks" / f"{name}.lock"
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        yield


def build(folder=None):
    rtl = folder or ROOT / "rtl"
    sources = (package_files() + [rtl / "common" / name for name in ("reset_sync.sv", "sync_bit.sv", "toggle_xfer.sv")]
               + [rtl / "capture" / name for name in CAPTURE] + ecp5_models()
               + [ROOT / "sim" / "models" / "adc_model.sv", HERE / "tb_capture.sv"])
    name = "test_wave/capture" + ("_mutant" if folder else "")
    params = {"OBSERVE_WORDS": OBSERVE_WORDS}
    with build_lock(name.replace("/", "_")):
        return verilator_build(name, "tb_capture", sources, params=params,
                               flags=["--timescale", "1ns/1ps", "-CFLAGS", "-O2"])


def latencies(text):
    return [float(m) for m in re.findall(r"pins to samples ([0-9.]+) ns", text)]


def check_latencies(text, count):
    found = latencies(text)
    assert len(found) == count
    assert max(found) + PERIOD <= CHANNEL_INPUT * PERIOD, found
    assert max(found) - min(found) <= PERIOD, found
    return found


def test_alignment_with_skewed_lanes():
    # both sides, lane skew in picoseconds and edge jitter
    text = run(build(), ["scenario=align", "seed=2"], timeout=600)
    check_latencies(text, 2)


def test_bit_slips_are_flagged_and_realigned():
    text = run(build(), ["scenario=slip", "seed=3", "coarse", "one_side"], timeout=600)
    assert text.count("flagged after") == 2
    check_latencies(text, 3)


def test_lost_clocks_are_flagged_and_realigned():
    text = run(build(), ["scenario=clock", "seed=4", "coarse", "one_side", "realigns=2"], timeout=600)
    assert "lost bit clock flagged" in text
    found = check_latencies(text, 4)
    assert max(found) - min(found) > PERIOD / 2
