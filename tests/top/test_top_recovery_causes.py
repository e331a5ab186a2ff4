import pytest

from shell_steps import (ADC_CONTROL, CLOCKS_GOOD, LAST_CAUSE, LOSS_COUNT, LOSS_FLAGS, SOFT_RESET, STABLE, STATE,
                         STATUS, WAIT_STABLE, supervisor_state, until)
from toplib import (Script, Session, Setup, quiet_stimulus, read_op, simulate, stream_groups,
                    wait_running, write_op)

PROC_SOFT = 1 << 9
CAPTURE_SOFT = 1 << 10
CAPTURE_CLOCKS = 1 << 3 | 1 << 4
LOSSES = read_op(LOSS_FLAGS) + read_op(LAST_CAUSE) + read_op(LOSS_COUNT)


def recovery_script():
    s = Script()
    session = Session(s, Setup())
    tags = {}
    session.start()
    session.arm()

    # clocks good since power-up, whatever the length of the stability wait
    until(s, 1150)
    tags["settled"] = s.read(STATUS)
    tags["before"] = s.request(LOSSES)

    # both converters powered down while running, a capture soft reset in the hold, a processing soft reset in
    # the stability wait
    s.write(ADC_CONTROL, 1)
    s.wait_us(100)
    tags["powered_down"] = s.request(read_op(STATUS) + LOSSES)
    tags["capture_set"] = s.request(write_op(SOFT_RESET, 0x1) + read_op(STATUS))
    s.write(ADC_CONTROL, 0)
    s.wait_us(40)
    tags["capture_held"] = s.request(read_op(STATUS) + write_op(SOFT_RESET, 0x0))
    tags["waiting"] = s.poll(STATUS, CLOCKS_GOOD | STATE, CLOCKS_GOOD | WAIT_STABLE, 300)
    tags["proc_set"] = s.request(read_op(STATUS) + write_op(SOFT_RESET, 0x4) + read_op(STATUS))
    s.wait_us(100)
    tags["proc_held"] = s.request(read_op(STATUS) + LOSSES)
    s.write(SOFT_RESET, 0x0)
    tags["resumed"] = wait_running(s)
    tags["after"] = s.request(LOSSES)
    s.wait_us(100)
    return s, session, tags


@pytest.fixture(scope="module")
def recovery_run():
    script, session, tags = recovery_script()
    log = simulate("recovery_causes", script, quiet_stimulus())
    return log, session, tags


def values(log, tag):
    return [log.value(tag, i) for i in range(len(log.response(tag).results) // 2)]


def test_stable_status_after_a_millisecond_of_good_clocks(recovery_run):
    """page 1 status bit 5 is set once every clock has been good for 1 ms, and clear while a clock is lost"""
    log, session, tags = recovery_run
    session.check_start(log)
    settled = log.value(tags["settled"])
    assert settled & CLOCKS_GOOD == CLOCKS_GOOD, f"status {settled:#05x}: a clock is not good"
    assert settled & STABLE, f"status {settled:#05x}: stable (bit 5) clear after 1.15 ms of good clocks"
    lost = log.value(tags["powered_down"])
    assert lost & CLOCKS_GOOD != CLOCKS_GOOD and not lost & STABLE, f"status {lost:#05x} with the converters off"


def test_capture_clocks_lost_during_the_hold_are_recorded(recovery_run):
    """converters powered down while running: the capture clocks, which leave their range after the capture FIFO
    error has started the hold, join the loss's causes"""
    log, _, tags = recovery_run
    flags, last, count = values(log, tags["before"])
    assert flags == 0 and count == 0, f"loss_flags {flags:#05x}, loss_count {count} before the power-down"
    status, flags, last, count = values(log, tags["powered_down"])
    assert status & CAPTURE_CLOCKS == 0, f"status {status:#05x}: a capture clock still in range"
    assert supervisor_state(status) <= 1, f"status {status:#05x}: the supervisor does not hold"
    assert flags & CAPTURE_CLOCKS == CAPTURE_CLOCKS, f"loss_flags {flags:#05x}"
    assert last & CAPTURE_CLOCKS == CAPTURE_CLOCKS, f"last_cause {last:#05x}"
    assert count == 1, f"loss_count {count}: the clocks lost during the hold belong to the loss in progress"


def test_soft_resets_during_recovery_are_recorded(recovery_run):
    """a soft reset set while the supervisor holds or waits adds its cause to loss_flags, last_cause and the next
    marker without counting again in loss_count, and recovery waits until it is cleared"""
    log, _, tags = recovery_run
    count_before = values(log, tags["powered_down"])[3]
    capture_set = log.response(tags["capture_set"]).results
    assert supervisor_state(capture_set[2]) <= 1, f"status {capture_set[2]:#05x} after the capture soft reset"
    proc_set = log.response(tags["proc_set"]).results
    assert log.polls[tags["waiting"]][0] == "done"
    assert proc_set[1] & (CLOCKS_GOOD | STATE) == CLOCKS_GOOD | WAIT_STABLE, f"status {proc_set[1]:#05x}"
    held = log.value(tags["proc_held"])
    assert supervisor_state(held) <= 1, f"status {held:#05x}: recovery went on with the processing soft reset set"
    assert log.polls[tags["resumed"]][0] == "done"

    flags, last, count = values(log, tags["after"])
    assert flags & (PROC_SOFT | CAPTURE_SOFT) == PROC_SOFT | CAPTURE_SOFT, f"loss_flags {flags:#05x}"
    assert last & (PROC_SOFT | CAPTURE_SOFT) == PROC_SOFT | CAPTURE_SOFT, f"last_cause {last:#05x}"
    assert count == count_before, f"loss_count from {count_before} to {count} over two soft resets in one recovery"

    _, groups = stream_groups(log)
    markers = [group["marker"] for group in groups]
    assert [m.epoch for m in markers] == [0, 1], f"epochs {[m.epoch for m in markers]}"
    cause = markers[1].cause
    assert cause & (PROC_SOFT | CAPTURE_SOFT) == PROC_SOFT | CAPTURE_SOFT, f"marker cause {cause:#06x}"
    assert cause & CAPTURE_CLOCKS == CAPTURE_CLOCKS, f"marker cause {cause:#06x}"
