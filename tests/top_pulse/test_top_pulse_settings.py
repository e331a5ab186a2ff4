from dataclasses import replace

import pytest

from snowpack_model import DiscriminatorSettings

from toplib import Script
from pulse_toplib import (MARGIN, PulseSetup, Session, channel_address, compare_epoch, converter_index,
                          pulse_stimulus, run_model, shaping, simulate, stream_groups)
from scenario import QUIET, stimulus_wait

COUNT = 9000
PEAK_CHANNEL = 3
THRESHOLD_CHANNEL = 12
# the writes go half way between two pulses of each channel
WRITTEN = 3250
# slopes of about 130 and 310 against the threshold of 100, then of 200
PULSES = {PEAK_CHANNEL: [(t, 800) for t in (1000, 2500, 4000, 5500, 7000)],
          THRESHOLD_CHANNEL: [(1000, 250), (2500, 600), (4000, 250), (5500, 600), (7000, 250)]}


def settings_setup():
    discriminator = [DiscriminatorSettings(threshold=120) for _ in range(16)]
    return PulseSetup(discriminator, [shaping(100, 20, 4) for _ in range(16)])


@pytest.fixture(scope="module")
def settings_run():
    setup = settings_setup()
    stimulus = pulse_stimulus(PULSES, COUNT)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(WRITTEN))
    write = s.writes([(channel_address(PEAK_CHANNEL, "peak"), 170),
                      (channel_address(THRESHOLD_CHANNEL, "pulse_threshold"), 200)])
    s.wait_us(stimulus_wait(COUNT - WRITTEN))
    s.quiet(QUIET, 800)
    log = simulate("settings", s, stimulus)
    return log, session, setup, stimulus, write


def test_settings_written_in_mid_run(settings_run):
    """the peak delay and the slope threshold of two channels written while they run, compared with the model
    that applies them at one sample, anywhere from the request's sending to its response"""
    log, session, setup, stimulus, write = settings_run
    session.check_start(log)
    assert log.response(write).status == 0 and log.response(write).results == [0, 0]
    _, groups = stream_groups(log)
    assert len(groups) == 1
    inject = log.injects[0]
    sent, answered = log.steps[write], log.response(write).time
    ends = [[converter_index(log, inject, channel // 8, time) for time in (sent, answered)]
            for channel in (PEAK_CHANNEL, THRESHOLD_CHANNEL)]
    assert all(0 < high - low < 750 for low, high in ends)

    def acting_at(position):
        return tuple((channel, low + position * (high - low), name, value) for (low, high), (channel, name, value)
                     in zip(ends, ((PEAK_CHANNEL, "peak", 170), (THRESHOLD_CHANNEL, "pulse_threshold", 200))))

    model = compare_epoch(groups[0], stimulus, [inject], replace(setup, changes=acting_at(0)))
    for position in (0.5, 1):
        other = run_model(stimulus, [inject], model.zeros, replace(setup, changes=acting_at(position)))
        assert other.events == model.events, "the model's events depend on where in the window the writes act"
    steady = run_model(stimulus, [inject], model.zeros, setup)
    assert len(model.events[THRESHOLD_CHANNEL]) < len(steady.events[THRESHOLD_CHANNEL])
    assert model.events[PEAK_CHANNEL][:2] == steady.events[PEAK_CHANNEL][:2]
    assert model.events[PEAK_CHANNEL][2:] != steady.events[PEAK_CHANNEL][2:]
