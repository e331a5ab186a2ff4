import os
import pathlib
import re

import pytest

from simlib import ROOT, run, verilator_build

HERE = ROOT / "tests" / "common"
CASES = [(relays, depth) for relays in (0, 1, 3) for depth in (2 * relays + 4, 16)]


def build(relays, depth):
    rtl = pathlib.Path(os.environ.get("LINK_TEST_RTL") or ROOT / "rtl").resolve()
    sources = [rtl / "common" / "link_credit.sv", HERE / "tb_link_credit.sv"]
    name = "test_link/link_credit" + ("_copy" if rtl != ROOT / "rtl" else "")
    return verilator_build(name, "tb_link_credit", sources, params={"DEPTH": depth, "RELAYS": relays},
                           flags=["--timescale", "1ns/1ps"])


def summary(text):
    match = re.search(r"^summary sent (\d+) delivered (\d+) lost (\d+) send_resets (\d+) recv_resets (\d+) "
                      r"probes (\d+) throughput (\d+) first_offers (\d+) cycles (\d+)$", text, re.M)
    assert match, "the testbench printed no summary"
    names = ("sent", "delivered", "lost", "send_resets", "recv_resets", "probes", "throughput", "first_offers",
             "cycles")
    return dict(zip(names, map(int, match.groups())))


@pytest.mark.parametrize("relays,depth", CASES, ids=[f"relays{r}_depth{d}" for r, d in CASES])
def test_link_with_stalls_and_resets(relays, depth, tmp_path):
    sequences = 300
    seed = 101 + 10 * relays + depth
    text = run(build(relays, depth), [f"seed={seed}", f"sequences={sequences}", "throughput_cycles=3000"],
               cwd=tmp_path, timeout=300)
    found = summary(text)
    assert found["send_resets"] >= sequences and found["recv_resets"] >= sequences, found
    assert found["probes"] == sequences + 1, found
    assert found["throughput"] == 1 + sequences // 10, found
    assert found["delivered"] > 20 * sequences * depth, found
    assert found["lost"] > 0, "no reset cut a word in flight"
    assert found["sent"] == found["delivered"] + found["lost"], found
