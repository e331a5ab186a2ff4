import dataclasses
import os

import pytest

from snowpack_model import CoincidenceSettings, WaveformSettings
from snowpack_model.formats import TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM

from toplib import (ARM, ARMED_AND_RUNNING, BUS_ERRORS, CAPTURE_SOFT, FRAME_LEFT, LOSS_CAUSES, PROC_SOFT,
                    SCRATCH, THRESHOLD_2, TIMESTAMP, Script, Session, Setup, address, compare_epoch, make_stimulus,
                    read_op, simulate, stream_groups, trigger_latencies, wait_running, write_op)


SOFT_RESET = address("clocks", "soft_reset")
THRESHOLD_1 = address("wave_channel", "threshold", 1)
RESETS = [
    ("proc", 2, TIMESTAMP, PROC_SOFT),
    ("cap_l", 0, address("capture", "left_lane"), CAPTURE_SOFT),
    ("cap_r", 1, address("capture", "right_lane"), CAPTURE_SOFT),
]
TRAFFIC_PULSES = {0: [2200], 1: [2500], 4: [3000], 8: [3400], 10: [3900], 15: [4300], 6: [5000], 12: [5400]}


def soft_reset_script():
    s = Script()
    setup = Setup()
    session = Session(s, setup)
    tags = {}
    session.start()
    session.arm()
    for name, bit, status, _ in RESETS:
        s.inject()
        s.wait_us(76)
        tags[name + "_set"] = s.request(write_op(SOFT_RESET, 1 << bit) + read_op(status) + write_op(THRESHOLD_1, 140)
                                        + read_op(THRESHOLD_1) + read_op(BUS_ERRORS))
        s.wait_us(10)
        tags[name + "_held"] = s.request(read_op(status) + read_op(address("clocks", "status")))
        s.wait_us(20)
        tags[name + "_clear"] = s.request(write_op(SOFT_RESET, 0) + read_op(status))
        tags[name + "_first"] = s.poll(status, 0, 0, 3000)
        tags[name + "_resumed"] = wait_running(s)
    s.inject()
    s.wait_us(80)
    s.quiet(120, 400)
    tags["counts"] = s.request(read_op(address("clocks", "loss_count")) + read_op(BUS_ERRORS)
                               + read_op(THRESHOLD_1))
    return s, session, tags, setup


@pytest.fixture(scope="module")
def soft_reset_run():
    script, session, tags, setup = soft_reset_script()
    stimulus = make_stimulus(TRAFFIC_PULSES)
    log = simulate("soft_resets", script, stimulus)
    return log, session, tags, setup, stimulus


def test_soft_resets_alone_in_mid_traffic(soft_reset_run):
    log, session, tags, setup, stimulus = soft_reset_run
    session.check_start(log)
    for name, bit, _, _ in RESETS:
        results = log.response(tags[name + "_set"]).results
        assert results[0] == 0 and results[1] in (0, 2), name
        assert results[3:] == [0, 0, 140, 0, 0], f"{name}: a setting written in reset reads back at once"
        held = log.response(tags[name + "_held"]).results
        assert held[0] == 2, f"{name}: a status read of a domain in reset ends with status 2"
        clear = log.response(tags[name + "_clear"]).results
        assert clear[0] == 0 and clear[1] in (0, 2)
        assert log.polls[tags[name + "_first"]][0] == "done", f"{name}: no status read succeeded after release"
        assert log.polls[tags[name + "_resumed"]][0] == "done"
    assert [log.value(tags["counts"], i) for i in range(3)] == [3, 0, 140]


def test_soft_reset_epochs_match_the_model(soft_reset_run):
    log, session, tags, setup, stimulus = soft_reset_run
    _, groups = stream_groups(log)
    assert len(groups) == 4
    causes = [group["marker"].cause for group in groups]
    assert causes[0] == ARM
    for (name, _, _, cause), seen in zip(RESETS, causes[1:]):
        assert seen & cause, f"{name}: epoch cause {seen:#x}"
    assert [group["marker"].epoch for group in groups] == [0, 1, 2, 3]
    later = later_setup(setup)
    for index, group in enumerate(groups):
        compare_epoch(group, stimulus, log.injects[index], setup if index == 0 else later, partial=index < 3)


def later_setup(setup):
    return dataclasses.replace(setup, discriminator=[setup.discriminator] + [dataclasses.replace(
        setup.discriminator, threshold=140)] + [setup.discriminator] * 14)
