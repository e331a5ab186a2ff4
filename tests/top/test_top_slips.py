import dataclasses
import os

import pytest

from snowpack_model import CoincidenceSettings, WaveformSettings
from snowpack_model.formats import TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM

from toplib import (ARM, ARMED_AND_RUNNING, BUS_ERRORS, CAPTURE_SOFT, FRAME_LEFT, LOSS_CAUSES, PROC_SOFT,
                    SCRATCH, THRESHOLD_2, TIMESTAMP, Script, Session, Setup, address, compare_epoch, make_stimulus,
                    read_op, simulate, stream_groups, trigger_latencies, wait_running, write_op)


SLIP_PULSES = {0: [2200], 3: [2700], 9: [3200], 14: [3700], 6: [4300]}


def slip_script():
    s = Script()
    setup = Setup()
    session = Session(s, setup)
    tags = {}
    session.start()
    session.arm()
    s.inject()
    s.wait_us(110)
    s.slip(0, -1, 1)
    tags["flagged"] = s.poll(address("clocks", "loss_flags"), FRAME_LEFT, FRAME_LEFT, 200)
    tags["resumed"] = wait_running(s)
    s.inject()
    s.wait_us(110)
    tags["before_data_slip"] = s.read(address("clocks", "loss_count"))
    s.slip(1, 3, 1)
    s.wait_us(60)
    tags["data_slip"] = s.request(read_op(address("clocks", "loss_count")) + read_op(address("clocks", "epoch")))
    tags["data_resumed"] = wait_running(s)
    s.inject()
    s.wait_us(110)
    s.quiet(120, 400)
    return s, session, tags, setup


@pytest.fixture(scope="module")
def slip_run():
    script, session, tags, setup = slip_script()
    stimulus = make_stimulus(SLIP_PULSES)
    log = simulate("slips", script, stimulus)
    return log, session, tags, setup, stimulus


def test_frame_slip_is_flagged_and_realigned(slip_run):
    """second review case 1"""
    log, session, tags, setup, stimulus = slip_run
    session.check_start(log)
    assert log.polls[tags["flagged"]][0] == "done"
    assert log.polls[tags["resumed"]][0] == "done"
    _, groups = stream_groups(log)
    assert groups[0]["marker"].cause == ARM
    assert groups[1]["marker"].epoch == 1 and groups[1]["marker"].cause & FRAME_LEFT
    compare_epoch(groups[0], stimulus, log.injects[0], setup)
    compare_epoch(groups[1], stimulus, log.injects[1], setup)
    assert log.value(tags["before_data_slip"]) == 1


@pytest.mark.xfail(strict=True, reason="a bit slip of one data lane alone is not detected, as the capture page "
                                       "description states, so the channel's samples stay shifted")
def test_data_lane_slip_is_flagged_and_realigned(slip_run):
    log, session, tags, setup, stimulus = slip_run
    assert log.value(tags["data_slip"], 0) == 2, "the data lane slip was not flagged"
    _, groups = stream_groups(log)
    assert len(groups) == 3
    compare_epoch(groups[2], stimulus, log.injects[2], setup)
