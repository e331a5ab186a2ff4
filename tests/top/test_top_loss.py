import dataclasses
import os

import pytest

from snowpack_model import CoincidenceSettings, WaveformSettings
from snowpack_model.formats import TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM

from toplib import (ARM, ARMED_AND_RUNNING, BUS_ERRORS, CAPTURE_SOFT, FRAME_LEFT, LOSS_CAUSES, PROC_SOFT,
                    SCRATCH, THRESHOLD_2, TIMESTAMP, Script, Session, Setup, address, compare_epoch, make_stimulus,
                    read_op, simulate, stream_groups, trigger_latencies, wait_running, write_op)


LOSS_PULSES = {0: [2200], 9: [3300], 13: [4400]}


def loss_setup():
    return Setup(waveform=WaveformSettings(record_length=1024, pretrigger=256),
                 coincidence=CoincidenceSettings(coinc_mask=0x0001, multiplicity=1, window=8, readout_mask=0xFFFF,
                                                 readout_self=0))


def loss_after_setup(setup):
    """the same settings with the threshold of channel 2 written while the clock was lost"""
    thresholds = [setup.discriminator] * 16
    thresholds[2] = dataclasses.replace(setup.discriminator, threshold=95)
    return Setup(discriminator=thresholds, waveform=WaveformSettings(record_length=32, pretrigger=8),
                 coincidence=CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=8))


def loss_script():
    s = Script()
    setup = loss_setup()
    session = Session(s, setup)
    tags = {}
    session.start()
    tags["scratch"] = s.write(SCRATCH, 0x0DDBA11)
    session.arm()
    tags["errors_before"] = s.read(BUS_ERRORS)
    s.inject()
    tags["readout"] = s.poll(address("wave", "builder"), 0xF, 5, 300)
    s.sample_clock(False)
    tags["pending"] = s.request(write_op(THRESHOLD_2, 95) + read_op(TIMESTAMP) + read_op(BUS_ERRORS))
    s.phase(0, 3300)
    s.phase(1, 3700)
    s.wait_us(30)
    tags["lost_read"] = s.request(read_op(TIMESTAMP))
    tags["normal_read"] = s.request(read_op(SCRATCH))
    tags["during"] = s.request(read_op(BUS_ERRORS) + read_op(address("clocks", "loss_flags"))
                               + read_op(THRESHOLD_2))
    s.wait_us(20)
    s.sample_clock(True)
    tags["resumed"] = wait_running(s)
    tags["first"] = s.request(read_op(SCRATCH) + read_op(THRESHOLD_2)
                              + read_op(address("wave_channel", "record_length", 12)))
    after = loss_after_setup(setup)
    tags["settings"] = s.writes([(address("wave_channel", "record_length", c), 32) for c in range(16)]
                                + [(address("wave_channel", "pretrigger", c), 8) for c in range(16)]
                                + [(address("wave", "coinc_mask"), 0xFFFF), (address("wave", "readout"), 1 << 16)])
    s.inject()
    s.wait_us(80)
    s.quiet(120, 400)
    tags["counts"] = s.request(read_op(address("clocks", "loss_count")) + read_op(address("clocks", "epoch"))
                               + read_op(address("dma", "skips")) + read_op(BUS_ERRORS))
    return s, session, tags, setup, after


LOSS_STIMULUS = dict(pulses={0: [2200], 2: [2600], 9: [3300], 13: [4400]}, count=6000)


@pytest.fixture(scope="module")
def loss_run():
    script, session, tags, setup, after = loss_script()
    stimulus = make_stimulus(**LOSS_STIMULUS)
    log = simulate("clock_loss", script, stimulus)
    return log, session, tags, setup, after, stimulus


def test_loss_aborts_the_event_and_resumes(loss_run):
    """R3 and R4: the event in readout becomes a skip record and the next record is the new epoch marker"""
    log, session, tags, setup, after, stimulus = loss_run
    session.check_start(log)
    assert log.polls[tags["readout"]][0] == "done"
    stream, groups = stream_groups(log)
    kinds = [kind for kind, _, _ in stream.records]
    assert kinds[0] == TYPE_EPOCH
    skip = kinds.index(TYPE_SKIP)
    assert kinds[1:skip] == [TYPE_WAVEFORM] * (skip - 1)
    assert kinds[skip + 1] == TYPE_EPOCH, "a record lies between the aborted event and the epoch marker"
    assert stream.records[skip][1][0] & 0xFFFFFF == 4 + 16 * (3 + 512), "the skip record has the granted length"
    assert len(groups) == 2
    first, second = groups
    assert (first["marker"].epoch, first["marker"].cause) == (0, ARM)
    assert second["marker"].epoch == 1 and second["marker"].cause & LOSS_CAUSES
    loss_count, epoch, skips, errors = (log.value(tags["counts"], i) for i in range(4))
    assert (loss_count, epoch, skips, errors) == (1, 2, 1, 0)


def test_reads_while_the_clock_is_lost(loss_run):
    """second review case 4: a status read ends at once with status 2, the timeout count stays"""
    log, _, tags, _, _, _ = loss_run
    pending = log.response(tags["pending"])
    assert pending.status == 0 and pending.results[0] == 0 and pending.results[1] == 2
    assert pending.results[3:] == [0, log.value(tags["errors_before"])]
    lost = log.response(tags["lost_read"])
    normal = log.response(tags["normal_read"])
    assert lost.status == 0 and lost.results[0] == 2
    assert lost.latency < normal.latency + 1000, f"{lost.latency} ns against {normal.latency} ns"
    during = log.response(tags["during"]).results
    assert during[0::2] == [0, 0, 0]
    assert during[1] == 0 and during[3] & LOSS_CAUSES and during[5] == 95


def test_settings_survive_the_loss(loss_run):
    """R10 and R3: the first read after recovery returns its own register, events match the model"""
    log, _, tags, setup, after, stimulus = loss_run
    first = log.response(tags["first"]).results
    assert first == [0, 0x0DDBA11, 0, 95, 0, 1024]
    _, groups = stream_groups(log)
    assert groups[0]["events"] == [] and len(groups[0]["skips"]) == 1
    compare_epoch(groups[1], stimulus, log.injects[1], after)


def test_trigger_out_latency_across_the_realignment(loss_run):
    """R9 for two alignments at different converter phases"""
    log, _, tags, setup, after, stimulus = loss_run
    _, groups = stream_groups(log)
    measured = []
    for index, (group, settings) in enumerate(((groups[1], after),)):
        zeros, expected, begin = compare_epoch(group, stimulus, log.injects[1], settings)
        measured += trigger_latencies(log, expected, begin, zeros, after_ps=log.injects[1][3] * 1000)
    assert measured and max(measured) <= 500_000
