import pytest

from snowpack_model import DiscriminatorSettings

from lane_override import (CASES, FRAME_LANE, SIDES, check_data_lanes, check_frame_case, check_one_epoch,
                           check_override_inside_window, checks, frame_overrides, override, trained_reads,
                           trained_values)
from pulse_toplib import (MARGIN, PulseSetup, Session, compare_epoch, pulse_stimulus, shaping, simulate,
                          stream_groups)
from toplib import Script, quiet_stimulus

# data lanes 6 (left channel 3) and 10 (right channel 13) carry the upper code bits of their channel
DATA_LANES = {"left": 6, "right": 10}
DATA_CHANNELS = {"left": 3, "right": 13}

# pulses short enough to follow each other without pile-up, small enough that their tails stay in range
SPACING = 200
HEIGHT = 300
WINDOWS = {"left": (600, 2400), "right": (3600, 5400)}
STIMULUS_SAMPLES = 6000
OVERRIDE_AT = {"left": 1400, "right": 4400}


def setup():
    return PulseSetup([DiscriminatorSettings(threshold=120) for _ in range(16)],
                      [shaping(40, 8, 8) for _ in range(16)])


def stimulus():
    pulses = {DATA_CHANNELS[side]: [(n, HEIGHT) for n in range(first, last, SPACING)]
              for side, (first, last) in WINDOWS.items()}
    return pulse_stimulus(pulses, STIMULUS_SAMPLES)


def lanes():
    return {side: (DATA_LANES[side], FRAME_LANE) for side in SIDES}


@pytest.fixture(scope="module")
def trained():
    s = Script()
    session = Session(s, setup())
    session.start()
    session.arm()
    tags = trained_reads(s, lanes())
    log = simulate("lane_override_trained", s, quiet_stimulus())
    return trained_values(log, tags)


@pytest.fixture(scope="module")
def override_run(trained):
    s = Script()
    session = Session(s, setup())
    tags = {}
    session.start()
    session.arm()
    tags["data_before"] = s.request(checks("left") + checks("right"))

    # data lanes in mid-pulse train
    s.inject(MARGIN)
    waited = 0.0
    for side in SIDES:
        delay, slip = trained[side, DATA_LANES[side]]
        at = (MARGIN + OVERRIDE_AT[side]) * 0.0125
        s.wait_us(at - waited)
        waited = at
        tags[f"data_{side}"] = override(s, side, DATA_LANES[side], delay + 2, slip)
    s.wait_us((MARGIN + STIMULUS_SAMPLES) * 0.0125 - waited)
    tags["data_after"] = s.request(checks("left") + checks("right"))
    s.quiet(80, 800)

    tags.update(frame_overrides(s, trained))
    s.quiet(80, 800)

    log = simulate("lane_override", s, stimulus(), timeout=1800)
    session.check_start(log)
    return log, tags, trained


@pytest.mark.parametrize("side,name", CASES)
def test_frame_lane_override_while_running(override_run, side, name):
    """the frame lane overridden with its trained delay and bitslip, and two taps either side, reads the
    override with ok 100 us later, with no loss, the side aligned, the supervisor running and the same epoch"""
    log, tags, trained = override_run
    check_frame_case(log, tags, trained, side, name)


def test_data_lane_override_keeps_every_energy(override_run):
    """one data lane per side overridden to two taps above its trained delay in the middle of its channel's
    pulse train: no loss, the lanes read the override with ok, and every list-mode event of the epoch,
    energy included, is the model's"""
    log, tags, trained = override_run
    for side in SIDES:
        response = log.response(tags[f"data_{side}"])
        assert response.status == 0 and set(response.results) == {0}, f"{side} override: {response.results}"
        check_override_inside_window(log, tags[f"data_{side}"], log.injects[0], MARGIN, WINDOWS[side], side)
    check_data_lanes(log, tags, trained, DATA_LANES)
    _, groups = stream_groups(log)
    model = compare_epoch(groups[0], stimulus(), log.injects[:1], setup())
    for side in SIDES:
        channel = DATA_CHANNELS[side]
        count = len(model.events[channel])
        assert count >= len(range(*WINDOWS[side], SPACING)), f"channel {channel}: {count} events in the model"


def test_one_epoch_through_every_override(override_run):
    """the run and its epoch go on through every override, so the stream holds the one epoch of the arm"""
    log, _, _ = override_run
    _, groups = stream_groups(log)
    check_one_epoch(groups)
