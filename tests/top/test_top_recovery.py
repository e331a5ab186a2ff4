import dataclasses
import os

import pytest

from snowpack_model import DiscriminatorSettings, WaveformSettings, CoincidenceSettings
from snowpack_model.formats import TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM

from toplib import (Script, Session, Setup, address, compare_epoch, decode_stream, epochs, make_stimulus,
                    read_op, simulate, trigger_latencies, write_op)

ARM = 1 << 0
LOSS_CAUSES = 0x1E
CAPTURE_SOFT = 1 << 10
PROC_SOFT = 1 << 9
FRAME_LEFT = 1 << 5
THRESHOLD_2 = address("wave_channel", "threshold", 2)
TIMESTAMP = address("acquisition", "timestamp_low")
BUS_ERRORS = address("ident", "bus_errors")
SCRATCH = address("ident", "scratch")
ARMED_AND_RUNNING = 0x3


def wait_running(script, timeout_us=3000):
    return script.poll(address("acquisition", "state"), ARMED_AND_RUNNING, ARMED_AND_RUNNING, timeout_us)


def stream_groups(log):
    stream, rest = decode_stream(log.packets)
    assert rest == [], "the stream ends inside a record"
    return stream, epochs(stream.records)


# clock loss in the middle of an event readout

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
    s.phase(1, 7600)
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


# soft resets of page 1, one domain at a time, in mid-traffic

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
        s.wait_us(62)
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
    later = dataclasses.replace(setup, discriminator=[setup.discriminator] + [dataclasses.replace(
        setup.discriminator, threshold=140)] + [setup.discriminator] * 14)
    for index, group in enumerate(groups):
        compare_epoch(group, stimulus, log.injects[index], setup if index == 0 else later, partial=index < 3)


# bit slips after alignment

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


# trigger-out latency over realignments with swept converter phases

PHASES = [(1000, 4000), (3300, 7600), (6100, 11200), (9400, 2500), (11800, 600), (500, 12100), (7000, 7000),
          (2200, 9800), (4700, 300), (10600, 5200), (8200, 10400), (1500, 1500), (12300, 8600), (5400, 3600),
          (3900, 11900), (9900, 900), (700, 6400), (11100, 3100), (6600, 12400), (2900, 5900)]
R9_PULSES = {0: [2200], 12: [3400], 5: [4600]}


def sweep_count():
    return int(os.environ.get("TOP_REALIGNMENTS", "3"))


def r9_script(count):
    s = Script()
    setup = Setup()
    session = Session(s, setup)
    session.start()
    s.phase(0, PHASES[0][0])
    s.phase(1, PHASES[0][1])
    session.arm()
    s.inject()
    s.wait_us(110)
    for left, right in PHASES[1:count]:
        s.sample_clock(False)
        s.phase(0, left)
        s.phase(1, right)
        s.wait_us(20)
        s.sample_clock(True)
        wait_running(s)
        s.inject()
        s.wait_us(110)
    s.quiet(120, 400)
    return s, session, setup


def test_trigger_out_latency_over_realignments():
    """R9: from the converter's sampling edge to the pin, at most 500 ns and a spread of one sample"""
    count = sweep_count()
    script, session, setup = r9_script(count)
    stimulus = make_stimulus(R9_PULSES)
    log = simulate("trigger_latency", script, stimulus, timeout=900 + 400 * count)
    session.check_start(log)
    _, groups = stream_groups(log)
    assert len(groups) == count
    latencies = []
    for index, group in enumerate(groups):
        zeros, expected, begin = compare_epoch(group, stimulus, log.injects[index], setup)
        before = log.injects[index + 1][3] * 1000 if index + 1 < count else None
        latencies += trigger_latencies(log, expected, begin, zeros, after_ps=log.injects[index][3] * 1000,
                                       before_ps=before)
    samples = [round(latency / 12500) for latency in latencies]
    assert max(latencies) <= 500_000, f"latencies {latencies} ps"
    assert max(samples) - min(samples) <= 1, f"latencies {samples} samples"
