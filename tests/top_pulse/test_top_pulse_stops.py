from dataclasses import replace

from snowpack_model import DiscriminatorSettings

from toplib import Script, Stimulus, address, read_op, wait_running, write_op
from pulse_toplib import (INPUT_LATENCY, MARGIN, PulseSetup, Session, channel_address, compare_epoch,
                          compare_events, converter_index, describe, events_by_channel, fit_zeros, pulse_stimulus,
                          run_model, shaping, simulate, stream_groups, timestamp_of)
from scenario import QUIET, stimulus_wait

ARM = 1
REALIGN = address("capture", "align_control")


def quiet_discriminators():
    return [DiscriminatorSettings(threshold=120) for _ in range(16)]


def converter_sample(log, inject, zeros, side, time_ns):
    """timestamp of the converter sample that left the converter at a time of the log"""
    return converter_index(log, inject, side, time_ns) - zeros[side]


# shaping written while running

def shaping_setup():
    pulse = [shaping(20 + 4 * c, 5 * c % 21, 4) for c in range(16)]
    return PulseSetup(quiet_discriminators(), pulse)


def reshaped_setup(setup, channels):
    """rise and flat top moved so that the flat top still holds the peak sample"""
    pulse = list(setup.pulse)
    for c in channels:
        pulse[c] = replace(pulse[c], rise=pulse[c].rise - 10, flat=pulse[c].flat + 15)
    return replace(setup, pulse=pulse)


SHAPING_COUNT = 9600
SHAPING_WRITTEN = 2800
RESHAPED = range(8)
SHAPING_PULSES = {c: [(600 + 1900 * k + 53 * c, 400 + 60 * c) for k in range(5)] for c in range(16)}


def test_shaping_written_in_a_run_takes_effect_at_the_next_run():
    """shaping of channels 0 to 7 written in one request while they run: every energy of that run is the old
    shaping's, and the run after a realign command has the new shaping"""
    setup = shaping_setup()
    later = reshaped_setup(setup, RESHAPED)
    stimulus = pulse_stimulus(SHAPING_PULSES, SHAPING_COUNT)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(SHAPING_WRITTEN))
    write = s.writes([(channel_address(c, "shaping"), p.flat << 16 | p.rise)
                      for c, p in enumerate(later.pulse) if c in RESHAPED])
    s.wait_us(stimulus_wait(SHAPING_COUNT - SHAPING_WRITTEN) - MARGIN * 0.0125)
    s.quiet(QUIET, 800)
    realign = s.write(REALIGN, 1)
    resumed = wait_running(s)
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(SHAPING_COUNT))
    s.quiet(QUIET, 800)
    readback = s.request(sum((read_op(channel_address(c, "shaping")) for c in (0, 7, 8)), []), prefix="readback")
    log = simulate("shaping_in_run", s, stimulus, timeout=2400)
    session.check_start(log)
    assert log.response(write).results == [0] * len(RESHAPED)
    assert log.response(realign).results == [0] and log.polls[resumed][0] == "done"
    assert log.response(readback).results == sum(([0, later.pulse[c].flat << 16 | later.pulse[c].rise]
                                                  for c in (0, 7, 8)), [])
    _, groups = stream_groups(log)
    # a marker without a cause bit follows a realign command
    assert [(g["marker"].epoch, g["marker"].cause) for g in groups] == [(0, ARM), (1, 0)]
    compare_epoch(groups[0], stimulus, log.injects[:1], setup)
    compare_epoch(groups[1], stimulus, log.injects[1:], later)


# peak delay lowered with pulses in flight

PEAK_CHANNEL = 3
PEAK_OLD = 55
PEAK_NEW = 15
PEAK_COUNT = 3600
PEAK_WRITTEN = 1500
# a pulse every 150 samples, and every 10 samples from 100 before the write to 300 after it, so that
# wherever the write acts a pulse in flight with the old delay has pulses behind it with the new one
PEAK_TIMES = (list(range(300, PEAK_WRITTEN - 150, 150)) + list(range(PEAK_WRITTEN - 100, PEAK_WRITTEN + 301, 10))
              + list(range(PEAK_WRITTEN + 450, PEAK_COUNT - 300, 150)))
PEAK_HEIGHT = 150
# a setting reaches the channel within two round trips of the copy handshake after the write
COPY_SAMPLES = 16


def peak_setup(peak):
    pulse = [shaping(100, 20, 4) for _ in range(16)]
    pulse[PEAK_CHANNEL] = shaping(40, 30, 4, pileup=0, peak=peak, pulse_threshold=60)
    return PulseSetup(quiet_discriminators(), pulse)


def switched(old, new, index):
    """events and completion samples of the channel with the old delay for the pulses before index and the new
    one from it on"""
    pairs = list(zip(old.events[PEAK_CHANNEL], old.dones[PEAK_CHANNEL]))[:index]
    pairs += list(zip(new.events[PEAK_CHANNEL], new.dones[PEAK_CHANNEL]))[index:]
    return pairs


def test_peak_delay_lowered_with_pulses_in_flight():
    """peak written from 55 to 15 while pulses of the old delay are in flight: every pulse has its event, with
    the energy at u + K(u) of the delay in force at its pcross, and the events leave in pcross order"""
    setup = peak_setup(PEAK_OLD)
    stimulus = pulse_stimulus({PEAK_CHANNEL: [(t, PEAK_HEIGHT) for t in PEAK_TIMES]}, PEAK_COUNT)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(PEAK_WRITTEN))
    write = s.write(channel_address(PEAK_CHANNEL, "peak"), PEAK_NEW)
    s.wait_us(stimulus_wait(PEAK_COUNT - PEAK_WRITTEN) - MARGIN * 0.0125)
    s.quiet(QUIET, 800)
    totals = s.request(sum((read_op(channel_address(PEAK_CHANNEL, name))
                            for name in ("pulses", "events", "queue_lost")), []), prefix="counts")
    log = simulate("peak_in_flight", s, stimulus)
    session.check_start(log)
    assert log.response(write).results == [0]

    _, groups = stream_groups(log)
    assert len(groups) == 1
    inject = log.injects[0]
    got = events_by_channel(groups[0]["events"])
    zeros, _ = fit_zeros(got, stimulus, [inject], setup)
    old = run_model(stimulus, [inject], zeros, setup)
    new = run_model(stimulus, [inject], zeros, peak_setup(PEAK_NEW))
    crosses = old.pcross[PEAK_CHANNEL]
    assert len(crosses) == len(PEAK_TIMES) == len(old.events[PEAK_CHANNEL]) == len(new.events[PEAK_CHANNEL])

    # the write acts at one sample between its sending and its response
    side = PEAK_CHANNEL // 8
    low, high = (converter_sample(log, inject, zeros, side, time) for time in (log.steps[write],
                                                                               log.response(write).time))
    low -= INPUT_LATENCY
    high += COPY_SAMPLES
    first = next(i for i, u in enumerate(crosses) if u >= low)
    last = next((i for i, u in enumerate(crosses) if u > high), len(crosses))
    assert last - first >= 8, f"pulses {first} to {last} lie in the window of the write"

    # the model's own rule for a change at one sample agrees with the pulses taken apart
    middle = (first + last) // 2
    acting = replace(setup, changes=((PEAK_CHANNEL, crosses[middle] + zeros[side], "peak", PEAK_NEW),))
    assert run_model(stimulus, [inject], zeros, acting).events[PEAK_CHANNEL] == \
        [words for words, _ in sorted(switched(old, new, middle), key=lambda pair: pair[1])]

    mine = got[PEAK_CHANNEL]
    pulses, events, queue_lost = (log.value(totals, i) for i in range(3))
    assert (pulses, events, queue_lost) == (len(crosses), len(crosses), 0), \
        f"pulses {pulses}, events {events}, queue_lost {queue_lost} for {len(crosses)} pulses"
    assert len(mine) == len(crosses), f"{len(mine)} events for {len(crosses)} pulses"
    fits = []
    for index in range(first, last + 1):
        pairs = switched(old, new, index)
        if sorted(mine, key=timestamp_of) == sorted((words for words, _ in pairs), key=timestamp_of):
            # the queue releases events in pcross order, also where a lowered delay completes a later pulse first
            stamps = [timestamp_of(words) for words in mine]
            assert stamps == sorted(stamps), "events of the channel leave out of pcross order"
            fits.append(index)
    if not fits:
        wrong = [describe(words) for words in mine
                 if words not in old.events[PEAK_CHANNEL] and words not in new.events[PEAK_CHANNEL]]
        raise AssertionError(f"no switch of the delay between pulses {first} and {last} gives the channel's "
                             f"events; {len(wrong)} events are of neither delay: {wrong[:4]}")


# disarm and arm in one request with pulses in flight

REARM_CHANNELS = (0, 5, 9, 14)
REARM_BURSTS = (1000, 2500, 5000)
REARM_COUNT = 6000
# the request leaves after the second burst's crossings have reached the channels
REARM_SENT = REARM_BURSTS[1] + 10 * len(REARM_CHANNELS) + INPUT_LATENCY + 30
REARM_PULSES = {c: [(t + 10 * i, 900) for t in REARM_BURSTS] for i, c in enumerate(REARM_CHANNELS)}


def rearm_setup():
    # a peak delay of 470 samples keeps every pulse of a burst in flight while the request executes
    pulse = [shaping(400, 100, 2) for _ in range(16)]
    return PulseSetup(quiet_discriminators(), pulse)


def test_events_of_pulses_before_a_disarm_precede_the_next_marker():
    """arm cleared and set again in one request while the events of a burst are incomplete: every pulse whose
    pcross came before the request has its event in the old epoch, and no event of the old epoch follows the
    new marker"""
    setup = rearm_setup()
    stimulus = pulse_stimulus(REARM_PULSES, REARM_COUNT)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(REARM_SENT))
    control = address("acquisition", "control")
    rearm = s.request(write_op(control, 0) + write_op(control, 1), prefix="rearm")
    s.wait_us(stimulus_wait(REARM_COUNT - REARM_SENT) - MARGIN * 0.0125)
    s.quiet(QUIET, 800)
    log = simulate("rearm_in_flight", s, stimulus)
    session.check_start(log)
    assert log.response(rearm).results == [0, 0]

    _, groups = stream_groups(log)
    assert [(g["marker"].epoch, g["marker"].cause) for g in groups] == [(0, ARM), (1, ARM)]
    inject = log.injects[0]
    got = events_by_channel(groups[0]["events"])
    zeros, _ = fit_zeros(got, stimulus, [inject], setup)
    model = run_model(stimulus, [inject], zeros, setup)
    sent, answered = (min(converter_sample(log, inject, zeros, side, time) for side in (0, 1))
                      for time in (log.steps[rearm], log.response(rearm).time))

    # the request executes while the second burst is in flight
    crosses = {c: model.pcross[c] for c in REARM_CHANNELS}
    in_flight = [c for c in REARM_CHANNELS if crosses[c][1] + INPUT_LATENCY < sent and answered < model.dones[c][1]]
    assert in_flight == list(REARM_CHANNELS), f"only channels {in_flight} have a pulse in flight at the request"

    # the old epoch ends at the disarm and holds every event of a pulse before the request
    cut = {side: sent + zeros[side] for side in (0, 1)}
    compare_events(got, model, setup.list_mode, cut=cut)
    for c in REARM_CHANNELS:
        before = sum(u + INPUT_LATENCY < sent for u in crosses[c])
        assert len(got[c]) >= before, f"channel {c}: {len(got[c])} events in epoch 0, {before} pulses before the " \
                                      f"disarm"
    old = {tuple(words) for c in REARM_CHANNELS for words in model.events[c]}
    late = [describe(words) for words in groups[1]["events"] if tuple(words) in old]
    assert not late, f"events of epoch 0 after the marker of epoch 1: {late}"
    assert len(groups[1]["events"]) == len(REARM_CHANNELS)


# fast_length raised while running

QUIET_CODE = -4954
RAISED_CHANNELS = range(4)


def test_fast_length_raised_in_a_run_gives_no_pulse_at_the_stop():
    """every channel quiet at a constant code far below zero, fast_length of four channels raised from 0 to 3
    while running, then a realign command: the slope filter keeps its length until the run ends, so no
    channel counts a pulse"""
    discriminator = [DiscriminatorSettings(threshold=200, fast_length=0) for _ in range(16)]
    setup = PulseSetup(discriminator, [shaping(100, 20, 4) for _ in range(16)])
    stimulus = Stimulus([QUIET_CODE] * 16, [[QUIET_CODE] * 64 for _ in range(16)])
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.wait_us(20)
    raised = s.writes([(channel_address(c, "fast_length"), 3) for c in RAISED_CHANNELS])
    s.wait_us(50)
    realign = s.write(REALIGN, 1)
    resumed = wait_running(s)
    s.wait_us(80)
    s.quiet(QUIET, 800)
    totals = s.request(sum((read_op(channel_address(c, name)) for c in range(5) for name in ("pulses", "events")),
                           []), prefix="counts")
    log = simulate("fast_length_stop", s, stimulus)
    session.check_start(log)
    assert log.response(raised).results == [0] * len(RAISED_CHANNELS)
    assert log.response(realign).results == [0] and log.polls[resumed][0] == "done"
    counts = [log.value(totals, i) for i in range(10)]
    assert counts == [0] * 10, f"pulses and events of channels 0 to 4 on a quiet input: {counts}"
    _, groups = stream_groups(log)
    assert [g["marker"].epoch for g in groups] == [0, 1]
    assert not [words for g in groups for words in g["events"]]
