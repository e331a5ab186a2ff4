import pytest

from snowpack_model import WaveformSettings

from lane_override import (CASES, FRAME_LANE, SIDES, check_data_lanes, check_frame_case, check_one_epoch,
                           check_override_inside_window, checks, frame_overrides, override, trained_reads,
                           trained_values)
from toplib import (Script, Session, Setup, code_at, compare_epoch, locate, make_stimulus, simulate,
                    stream_groups)

# data lanes 6 (left channel 3) and 10 (right channel 13) carry the upper code bits of their channel
DATA_LANES = {"left": 6, "right": 10}
DATA_CHANNELS = {"left": 3, "right": 13}

# Pulses on the overridden channel are spaced a little over one record apart, so the records tile the
# converter samples of its window and every sample around the override is read out.
RECORD = 512
PRETRIGGER = 16
SPACING = 560
WINDOWS = {"left": (800, 3800), "right": (4200, 7600)}
STIMULUS_SAMPLES = 8200
INJECT_MARGIN = 2048
OVERRIDE_AT = {"left": 1800, "right": 5200}


def setup():
    return Setup(waveform=WaveformSettings(record_length=RECORD, pretrigger=PRETRIGGER))


def stimulus():
    pulses = {DATA_CHANNELS[side]: list(range(first, last, SPACING)) for side, (first, last) in WINDOWS.items()}
    return make_stimulus(pulses, count=STIMULUS_SAMPLES)


def lanes():
    return {side: (DATA_LANES[side], FRAME_LANE) for side in SIDES}


@pytest.fixture(scope="module")
def trained():
    s = Script()
    session = Session(s, setup())
    session.start()
    session.arm()
    tags = trained_reads(s, lanes())
    log = simulate("lane_override_trained", s, make_stimulus({}, count=64))
    return trained_values(log, tags)


@pytest.fixture(scope="module")
def override_run(trained):
    s = Script()
    session = Session(s, setup())
    tags = {}
    session.start()
    session.arm()
    tags["data_before"] = s.request(checks("left") + checks("right"))

    # data lanes while their channel's records tile the stimulus
    s.inject(INJECT_MARGIN)
    waited = 0.0
    for side in SIDES:
        delay, slip = trained[side, DATA_LANES[side]]
        at = (INJECT_MARGIN + OVERRIDE_AT[side]) * 0.0125
        s.wait_us(at - waited)
        waited = at
        tags[f"data_{side}"] = override(s, side, DATA_LANES[side], delay + 2, slip)
    s.wait_us((INJECT_MARGIN + STIMULUS_SAMPLES) * 0.0125 - waited)
    tags["data_after"] = s.request(checks("left") + checks("right"))
    s.quiet(120, 400)

    tags.update(frame_overrides(s, trained))
    s.quiet(120, 400)

    log = simulate("lane_override", s, stimulus(), timeout=1500)
    session.check_start(log)
    return log, tags, trained


@pytest.mark.parametrize("side,name", CASES)
def test_frame_lane_override_while_running(override_run, side, name):
    """the frame lane overridden with its trained delay and bitslip, and two taps either side, reads the
    override with ok 100 us later, with no loss, the side aligned, the supervisor running and the same epoch"""
    log, tags, trained = override_run
    check_frame_case(log, tags, trained, side, name)


def sample_errors(group, stimulus, inject):
    """records whose codes differ from what the converter model sent, placed by the records that match"""
    starts = {0: inject[1], 1: inject[2]}
    offsets = {}
    for event, _ in group["events"]:
        try:
            found = locate(event, stimulus, starts)
        except AssertionError:
            continue
        for side, zeros in found.items():
            for zero in zeros:
                offsets.setdefault(side, {}).setdefault(zero, 0)
                offsets[side][zero] += 1
    assert offsets, "no record of the epoch matches the stimulus"
    zeros = {side: max(counts, key=counts.get) for side, counts in offsets.items()}
    errors = []
    for event, _ in group["events"]:
        for record in event.records:
            side = record.channel // 8
            entry = (starts[side], stimulus.baselines[record.channel], stimulus.samples[record.channel])
            first = zeros.get(side, zeros.get(1 - side)) + event.timestamp - record.pretrigger
            sent = [code_at(entry, first + n) for n in range(len(record.codes))]
            wrong = [n for n, (got, want) in enumerate(zip(record.codes, sent)) if got != want]
            if wrong:
                n = wrong[0]
                errors.append(f"channel {record.channel} record from stimulus sample {first - starts[side]}: "
                              f"{len(wrong)} of {len(sent)} samples wrong, sample {n} reads {record.codes[n]}, "
                              f"the converter sent {sent[n]}")
    return errors


def test_data_lane_override_keeps_every_sample(override_run):
    """one data lane per side overridden to two taps above its trained delay while its channel's records tile
    the stimulus: every sample of every record is the converter's code, the lanes read the override with ok,
    no loss is seen and the events are those of the model"""
    log, tags, trained = override_run
    for side in SIDES:
        response = log.response(tags[f"data_{side}"])
        assert response.status == 0 and set(response.results) == {0}, f"{side} override: {response.results}"
        check_override_inside_window(log, tags[f"data_{side}"], log.injects[0], INJECT_MARGIN, WINDOWS[side], side)
    _, groups = stream_groups(log)
    errors = sample_errors(groups[0], stimulus(), log.injects[0])
    assert not errors, "records differ from the converter's codes:\n" + "\n".join(errors[:8])
    check_data_lanes(log, tags, trained, DATA_LANES)
    compare_epoch(groups[0], stimulus(), log.injects[0], setup())


def test_one_epoch_through_every_override(override_run):
    """the run and its epoch go on through every override, so the stream holds the one epoch of the arm"""
    log, _, _ = override_run
    _, groups = stream_groups(log)
    check_one_epoch(groups)
