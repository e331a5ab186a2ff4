import contextlib
import fcntl
import os
import pathlib
import re
import subprocess

import pytest

from simlib import ROOT, run, verilator_build

HERE = ROOT / "tests" / "common"
COMMON = ["reset_sync.sv", "sync_bit.sv", "toggle_xfer.sv", "settings_copy.sv", "settings_tree.sv", "status_bridge.sv",
          "async_fifo.sv", "async_fifo_ebr.sv"]

# clock a is the source and sys side, b the destination and far side
CLOCKS = {
    "equal_drifting": {"period_a": 10.0, "period_b": 10.0, "drift_ppm": 400.0},
    "sys_to_capture": {"period_a": 10.0, "period_b": 7.143, "drift_ppm": 150.0},
    "proc_to_sys": {"period_a": 12.5, "period_b": 10.0, "drift_ppm": 150.0},
    "eth_to_sys": {"period_a": 8.0, "period_b": 10.0, "drift_ppm": 100.0},
    "slow_far": {"period_a": 10.0, "period_b": 31.0, "drift_ppm": 300.0},
}


@contextlib.contextmanager
def build_lock(name):
    path = ROOT / "build" / "test_shell" / "locks" / (name + ".lock")
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def build(rtl=None):
    rtl = pathlib.Path(rtl or os.environ.get("SHELL_TEST_RTL") or ROOT / "rtl")
    sources = [rtl / "common" / name for name in COMMON] + [HERE / "tb_crossings.sv"]
    with build_lock("crossings"):
            return verilator_build("test_shell/crossings" + ("_copy" if rtl != ROOT / "rtl" else ""), "tb_crossings",
                               sources, flags=["--timescale", "1ns/1ps"])


def counts(text):
    found = {}
    for name in ("toggle", "fifo", "ebr"):
        match = re.search(rf"^{name} delivered (\d+) dropped (\d+)", text, re.M)
        found[name] = (int(match.group(1)), int(match.group(2)))
    match = re.search(r"^reads (\d+) errors (\d+) abandoned (\d+) replaced (\d+)", text, re.M)
    found["reads"] = tuple(map(int, match.groups()))
    match = re.search(r"^resets a (\d+) b (\d+)", text, re.M)
    found["resets"] = tuple(map(int, match.groups()))
    found["tree"] = int(re.search(r"^tree changes (\d+)", text, re.M).group(1))
    return found


@pytest.mark.parametrize("clocks", sorted(CLOCKS))
def test_crossings_with_resets_and_drift(clocks, tmp_path):
    settings = CLOCKS[clocks]
    plusargs = [f"{name}={value}" for name, value in settings.items()]
    plusargs += ["cycles=500000", "reset_gap=2500", f"seed={sorted(CLOCKS).index(clocks) + 1}"]
    text = run(build(), plusargs, cwd=tmp_path, timeout=110)
    found = counts(text)
    assert min(found["resets"]) >= 15, f"resets {found['resets']}"
    for name in ("toggle", "fifo", "ebr"):
        delivered, dropped = found[name]
        assert delivered > 10000, f"{name} delivered only {delivered}"
    assert found["tree"] > 100, f"settings_tree changed only {found['tree']} times"
    reads, errors, abandoned, replaced = found["reads"]
    assert reads > 5000 and errors > 0 and abandoned > 0 and replaced > 0, found["reads"]


def test_settings_tree_keeps_one_flag_per_copy():
    """synthesis keeps the capture, load and hold flags of every copy apart, so no enable net loads two copies"""
    rtl = pathlib.Path(os.environ.get("SHELL_TEST_RTL") or ROOT / "rtl")
    script = (f"read_slang -G W=8 -G COPIES=4 {rtl / 'common' / 'reset_sync.sv'} {rtl / 'common' / 'settings_tree.sv'}"
              " --top settings_tree; synth_ecp5 -nowidelut -top settings_tree; select -list t:TRELLIS_FF")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    for flag in ("source[{}].capture", "copy[{}].load", "copy[{}].hold"):
        missing = [k for k in range(4) if not re.search(rf"^settings_tree/{re.escape(flag.format(k))}_TRELLIS_FF",
                                                         result.stdout, re.M)]
        assert not missing, f"{flag.format('k')} merged away for copies {missing}"
