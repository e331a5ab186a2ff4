import pytest

from shell_steps import osc_pause, until
from toplib import (OPTIONAL, RESEND, Script, address, quiet_stimulus, read_op, reset_value, simulate, write_op)

FIRST_PORT = 0x4001
SECOND_PORT = 0x4002
THIRD_PORT = 0x4003
SCRATCH = address("ident", "scratch")
RESENT = address("net", "responses_resent")
PHY_RESET_US = 10_000
END_US = 10_700


def unlock_script():
    s = Script()
    tags = {}
    # the sample side plays no part here and is left stopped to keep the run short
    s.sample_clock(False)
    s.wait_us(15)
    tags["open_first"] = s.open(FIRST_PORT)
    tags["open_second"] = s.open(SECOND_PORT)
    tags["first_before"] = s.request(read_op(SCRATCH), port=FIRST_PORT)
    tags["second_before"] = s.request(write_op(SCRATCH, 0x5EC0_0002) + read_op(SCRATCH), port=SECOND_PORT)

    # the system PLL drops lock for a few microseconds
    until(s, 2000)
    osc_pause(s, 5)
    s.wait_us(40)
    tags["first_after"] = s.request(read_op(SCRATCH) + read_op(RESENT), port=FIRST_PORT, flags=OPTIONAL)
    tags["second_retry"] = s.request([], port=SECOND_PORT, flags=RESEND | OPTIONAL)
    tags["second_after"] = s.request(read_op(SCRATCH) + read_op(RESENT), port=SECOND_PORT, flags=OPTIONAL)
    tags["open_third"] = s.open(THIRD_PORT)

    # a second unlock after the PHY's power-up reset has ended
    until(s, PHY_RESET_US + 300)
    osc_pause(s, 5)
    until(s, END_US)
    tags["first_end"] = s.request(read_op(SCRATCH), port=FIRST_PORT, flags=OPTIONAL)
    return s, tags


@pytest.fixture(scope="module")
def unlock_run():
    script, tags = unlock_script()
    log = simulate("pll_unlock", script, quiet_stimulus())
    return log, tags


def phy_reset_changes(log):
    changes = [line.split()[1:] for line in log.text.splitlines() if line.startswith("phy_reset ")]
    # the pin's register starts unknown until the first sys_clk edges
    return [(int(level), int(time)) for level, time in changes if level in ("0", "1") and int(time) > 1000]


def test_sessions_survive_a_system_pll_unlock(unlock_run):
    """reset table, row sys_clk: the replay table and the token counter follow power-up only, so both sessions stay
    open, a retry is answered from the cache, and a new open gets a token that no source holds"""
    log, tags = unlock_run
    tokens = [log.response(tags[name]).words[1] for name in ("open_first", "open_second")]
    assert all(log.response(tags[name]).status == 0 for name in ("open_first", "open_second"))
    assert log.value(tags["first_before"]) == reset_value("ident", "scratch")
    assert log.response(tags["second_before"]).results == [0, 0, 0x5EC0_0002]

    for name in ("first_after", "second_retry", "second_after"):
        assert tags[name] not in log.silences, f"{name}: no answer after the unlock"
        status = log.response(tags[name]).status
        assert status == 0, f"{name}: request status {status} after the unlock"
    retry = log.response(tags["second_retry"])
    assert retry.results == log.response(tags["second_before"]).results
    assert log.value(tags["first_after"], 1) == 0
    assert log.value(tags["second_after"], 0) == reset_value("ident", "scratch"), "the retry was executed again"
    assert log.value(tags["second_after"], 1) == 1, "the retry was not answered from the cache"

    third = log.response(tags["open_third"])
    assert third.status == 0
    assert third.words[1] not in tokens, f"token {third.words[1]} handed out again, sessions hold {tokens}"
    assert tags["first_end"] not in log.silences and log.value(tags["first_end"]) == reset_value("ident", "scratch")


def test_phy_reset_follows_power_up_only(unlock_run):
    """reset table, row sys_clk: the PHY reset is held 10 ms from power-up and no PLL unlock asserts it again"""
    log, _ = unlock_run
    changes = phy_reset_changes(log)
    rises = [time for level, time in changes if level == 1]
    assert rises, f"eth_rst_n still low at {END_US / 1000} ms, changes {changes}"
    assert 9_900_000 <= rises[0] <= 10_100_000, f"eth_rst_n rose at {rises[0] / 1e6:.3f} ms"
    late = [(level, time) for level, time in changes if time > rises[0]]
    assert late == [], f"eth_rst_n changed after its power-up reset: {late}"
