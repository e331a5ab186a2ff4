"""Stimulus, model runs and builds shared by the waveform tests."""
import contextlib
import fcntl
import os
import pathlib
import random

from simlib import ROOT, package_files, verilator_build
from snowpack_model.generator import PulseSource, generate

WORK = ROOT / "build" / "test_wave"
HERE = pathlib.Path(__file__).resolve().parent

COMMON = ["reset_sync.sv", "sync_bit.sv", "toggle_xfer.sv", "settings_copy.sv", "settings_tree.sv", "status_bridge.sv",
          "reg_page_port.sv", "async_fifo.sv"]
WAVE = ["wave_channel.sv", "wave_coincidence.sv", "wave_builder.sv", "wave_registers.sv", "wave_core.sv"]


def wave_sources(folder=None):
    """RTL of variant_core in its waveform variant, from the tree or from a mutated copy"""
    rtl = pathlib.Path(folder) if folder else ROOT / "rtl"
    return (package_files() + [rtl / "common" / name for name in COMMON] + [rtl / "chan" / "chan_discriminator.sv"]
            + [rtl / "waveform" / name for name in WAVE] + [rtl / "variant" / "variant_core.sv"]
            + [rtl / "top" / "producer_boundary.sv"])


@contextlib.contextmanager
def build_lock(name):
    """simlib builds into one folder per content key, so parallel workers take turns"""
    path = WORK / "locks" / (name.replace("/", "_") + ".lock")
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def build_discriminator(folder=None):
    rtl = pathlib.Path(folder) if folder else ROOT / "rtl"
    sources = [rtl / "chan" / "chan_discriminator.sv", HERE / "tb_discriminator.sv"]
    name = "test_wave/discriminator" + ("_mutant" if folder else "")
    with build_lock(name):
        return verilator_build(name, "tb_discriminator", sources, flags=["--timescale", "1ns/1ps"])


def build_core(folder=None):
    sources = wave_sources(folder) + [HERE / "producer_sink.sv", HERE / "tb_wave_core.sv"]
    name = "test_wave/core" + ("_mutant" if folder else "")
    with build_lock(name):
        return verilator_build(name, "tb_wave_core", sources, flags=["--timescale", "1ns/1ps"])


def workdir(name):
    """one folder per process, so two test sessions never share their vectors"""
    path = WORK / name / str(os.getpid())
    path.mkdir(parents=True, exist_ok=True)
    return path


def pulses(count, times, seed, amplitude=800.0, rise=3.0, decay=60.0, baseline=-120.0, noise=2.0, polarity=0,
           rate=0.0, drift=0.0):
    source = PulseSource(count=count, times=tuple(float(t) for t in times), rate=rate, amplitude=amplitude,
                         rise=rise, decay=decay, baseline=baseline, noise=noise, polarity=polarity,
                         drift_amplitude=drift, drift_period=count / 3 if drift else 1e6, seed=seed)
    return generate(source).samples


def random_codes(count, seed, low=-8192, high=8191):
    rng = random.Random(seed)
    return [rng.randint(low, high) for _ in range(count)]


def quiet(count, channels=16):
    return [[0] * count for _ in range(channels)]
