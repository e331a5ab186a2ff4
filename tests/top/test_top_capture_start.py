import pytest

from capture_start import (ALIGN, CAPTURE_READY, RUN, RUNNING, STATE_FIELD, STATUS_CAPTURE_READY,
                           check_edge_restarts, signed32, slow_baselines, zero_stimulus)
from toplib import Script, Session, Setup, address, read_op, simulate, trigger_rises

STARTS = ("power_up", "realign", "recovery")
OVERRIDE_LANE = 13
OVERRIDE_DELAY = 73
OVERRIDE_SLIP = 3
STATE = address("acquisition", "state")
STATUS = address("clocks", "status")
ALIGN_STATUS = address("capture", "align_status")
COUNTS = [address("clocks", "epoch"), address("clocks", "loss_count"), address("capture", "align_count"),
          address("capture", "right_trainings")]


def baseline_reads():
    words = []
    for channel in range(16):
        words += read_op(address("wave_channel", "baseline", channel))
    return words


def start_script():
    s = Script()
    setup = Setup(discriminator=slow_baselines())
    session = Session(s, setup)
    tags = {}
    session.start()

    def run_start(name):
        tags[f"{name}_run"] = s.poll(STATE, RUN, RUN, 3000)
        tags[f"{name}_early"] = s.request(baseline_reads())
        s.wait_us(20)
        tags[f"{name}_late"] = s.request(baseline_reads())

    # power-up, then a realign command
    run_start("power_up")
    tags["realign"] = s.write(address("capture", "align_control"), 1)
    s.wait_us(50)
    run_start("realign")

    # override of one right lane while armed and running
    session.arm()
    tags["select"] = s.write(address("capture", "right_lane_select"), OVERRIDE_LANE)
    tags["before_override"] = s.request(read_op(address("capture", "right_lane"))
                                        + sum((read_op(where) for where in COUNTS), []))
    tags["override"] = s.writes([(address("capture", "right_lane_override"), OVERRIDE_SLIP << 8 | OVERRIDE_DELAY),
                                 (address("capture", "right_control"), 1)])
    s.wait_us(100)
    tags["after_override"] = s.request(read_op(address("capture", "right_lane"))
                                       + read_op(address("capture", "right_status")) + read_op(STATUS)
                                       + read_op(STATE) + sum((read_op(where) for where in COUNTS), []))

    # sample clock and both converters stopped while running, then back
    tags["running"] = s.poll(STATE, RUN | CAPTURE_READY, RUN | CAPTURE_READY, 3000)
    s.sample_clock(False)
    s.wait_us(30)
    tags["stopped"] = s.request(read_op(STATUS) + read_op(STATE) + read_op(ALIGN_STATUS))
    s.sample_clock(True)
    s.wait_us(10)
    tags["returning"] = s.request(read_op(STATUS) + read_op(STATE) + read_op(ALIGN_STATUS))
    tags["align"] = s.poll(STATUS, STATE_FIELD, ALIGN << 8, 400)
    tags["aligning"] = s.request(read_op(STATUS) + read_op(STATE) + read_op(ALIGN_STATUS))
    run_start("recovery")
    return s, session, tags


@pytest.fixture(scope="module")
def start_run():
    script, session, tags = start_script()
    log = simulate("capture_start", script, zero_stimulus(), timeout=1200)
    session.check_start(log)
    for name in STARTS:
        assert log.polls[tags[f"{name}_run"]][0] == "done", f"run did not start after {name}"
    return log, tags


def values(log, tag):
    response = log.response(tag)
    assert response.status == 0, f"{tag}: request status {response.status}"
    statuses = response.results[0::2]
    assert set(statuses) == {0}, f"{tag}: operation statuses {statuses}"
    return response.results[1::2]


def test_runs_start_on_normal_samples(start_run):
    """constant 0 on every channel: after power-up, a realign command and a clock loss the first sample that
    a channel processes is a normal sample, so every baseline reads 0, even with the longest time constant,
    and the positive channels give no trigger-out at the end of the settling time"""
    log, tags = start_run
    for name in STARTS:
        for when in ("early", "late"):
            baselines = [signed32(value) for value in values(log, tags[f"{name}_{when}"])]
            assert baselines == [0] * 16, f"baselines after the {name} start of the run ({when}): {baselines}"
    rises = [time / 1e6 for time, _ in trigger_rises(log)]
    assert rises == [], f"trigger-out pulses at {rises} us with every channel at 0"


def check_not_ready(status, state, where):
    assert not status & STATUS_CAPTURE_READY and not state & (RUN | CAPTURE_READY), \
        (f"{where}: acquisition.state {state:#x} and clocks.status {status:#x} with the supervisor in state "
         f"{status >> 8 & 0xF}, run and capture_ready must read 0")


def test_run_and_capture_ready_fall_with_the_sample_clock(start_run):
    """page 6 run and capture_ready and page 1 capture_ready read 0 from the loss until both sides are aligned
    again with normal samples"""
    log, tags = start_run
    assert log.polls[tags["running"]][0] == "done"
    status, state, _ = values(log, tags["stopped"])
    assert status >> 8 & 0xF == 1, f"the supervisor is in state {status >> 8 & 0xF} 30 us after the clock stopped"
    check_not_ready(status, state, "sample clock stopped")
    status, state, _ = values(log, tags["returning"])
    if status >> 8 & 0xF < ALIGN:
        check_not_ready(status, state, "sample clock back")
    assert log.polls[tags["align"]][0] == "done"
    check_not_ready(log.polls[tags["align"]][2], 0, "alignment requested")
    status, state, align_status = values(log, tags["aligning"])
    if align_status & 1:
        check_not_ready(status, state, "alignment running")
    assert log.polls[tags["recovery_run"]][0] == "done"


def test_lane_override_while_running(start_run):
    """right_control.override while running gives the lane the override's delay and bitslip with ok set, and
    acquisition goes on without a training of the side or a new epoch"""
    log, tags = start_run
    for tag in ("select", "override"):
        response = log.response(tags[tag])
        assert response.status == 0 and set(response.results) == {0}, f"{tag}: {response.results}"
    lane_before, *before = values(log, tags["before_override"])
    assert lane_before >> 16 & 1, f"right lane {OVERRIDE_LANE} was not trained before the override: {lane_before:#x}"
    lane, side, status, state, *after = values(log, tags["after_override"])
    expected = 1 << 16 | OVERRIDE_SLIP << 8 | OVERRIDE_DELAY
    assert lane == expected, (f"right_lane {lane:#x} (delay {lane & 0x7F}, slip {lane >> 8 & 7}, ok {lane >> 16 & 1}) "
                              f"after the override, expected {expected:#x}; right_status {side:#010x}, supervisor "
                              f"state {status >> 8 & 0xF}")
    assert side & 0x1 == 0 and side & 0x6 == 0x6 and side >> 8 & 0x1FFFF == 0x1FFFF, \
        f"right_status {side:#010x}: the side must stay done and aligned with every lane ok"
    assert status >> 8 & 0xF == RUNNING and state & 0x7 == 0x7, \
        f"supervisor state {status >> 8 & 0xF}, acquisition.state {state:#x} after the override"
    assert after == before, f"epoch, loss_count, align_count and right_trainings {before} before, {after} after"


def test_edge_clock_chains_restart_at_every_release(start_run):
    """at power-up and after the clock loss each side stops its ECLKSYNCB, resets its CLKDIVF and every IDDRX2F,
    releases them and starts the edge clock again, after the sample clock is back and before the ADC setup
    sequence; probed at the STOP pin of ECLKSYNCB, the RST pins of CLKDIVF and IDDRX2F and adc_a_csb"""
    log, _ = start_run
    check_edge_restarts(log, 1)
