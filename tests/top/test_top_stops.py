import numpy

from snowpack_model import CoincidenceSettings, DiscriminatorSettings, WaveformSettings, discriminate
from snowpack_model.formats import TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM, PacketHeader

from toplib import (ARM, Script, Session, Setup, Stimulus, address, compare_epoch, epochs, make_stimulus, read_op,
                    simulate, stream_groups, trigger_rises, wait_running, write_op)

REALIGN = address("capture", "align_control")
SELF_READOUT = CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=8, readout_self=1)
# a packet with words of the last epoch marker leaves 64 us after them
STREAM_WAIT_US = 100


def constant_stimulus(code, count=64):
    return Stimulus([code] * 16, [[code] * count for _ in range(16)])


def best_window(codes, samples):
    """the input sample at which the window that most codes of a record equal starts"""
    codes, samples = numpy.array(codes), numpy.array(samples)
    matches = [int(numpy.sum(samples[o:o + len(codes)] == codes)) for o in range(len(samples) - len(codes) + 1)]
    return int(numpy.argmax(matches))


def trigger_window(stimulus, setup, channel=0, settle=1100):
    """input sample at which the record of the channel's only crossing starts"""
    run_in = [stimulus.baselines[channel]] * settle + stimulus.samples[channel]
    crosses = [n - settle for n in discriminate(run_in, setup.discriminator).crosses()]
    assert len(crosses) == 1, f"the model crosses at {crosses}"
    return crosses[0] - setup.waveform.pretrigger


def restarted_groups(log):
    """epochs of a stream whose numbering restarts at an arm, where a record of the earlier epoch may go on
    across the restart (Interface, Stream)"""
    expected = (0, 0)
    words, times = [], []
    for time, payload in log.packets:
        header = PacketHeader.decode(payload)
        data = payload[4:]
        assert header.count == len(data), "packet length differs from its header"
        restart = header.sequence == 0 and header.position == 0
        assert restart or (header.sequence, header.position) == expected, \
            f"packet {header.sequence} at position {header.position}, expected {expected}"
        expected = (header.sequence + 1, (header.position + header.count) & 0xFFFFFFFF)
        words += data
        times += [time] * len(data)
    records = []
    position = 0
    while position < len(words):
        kind = words[position] >> 24
        assert kind in (TYPE_SKIP, TYPE_EPOCH, TYPE_WAVEFORM), f"unknown record word {words[position]:08x}"
        length = 4 if kind == TYPE_EPOCH else words[position] & 0xFFFFFF
        assert length >= 1 and position + length <= len(words), "the stream ends inside a record"
        records.append((kind, words[position:position + length], times[position]))
        position += length
    return epochs(records)


def counts(script):
    return script.request(read_op(address("wave", "admitted")) + read_op(address("wave", "written"))
                          + read_op(address("wave", "aborted")) + read_op(address("dma", "skips")),
                          prefix="counts")


# fast_length raised while running

# At a baseline this far from zero the moving sum of the old length, scaled by the new one, lies thousands of
# units above the baseline.
QUIET_CODE = -4954
RAISED_CHANNELS = range(4)


def test_fast_length_raised_in_a_run_gives_no_crossing_at_the_stop():
    """every channel quiet at a constant code, fast_length of four channels raised from 0 to 3 while running,
    then a realign command: the channels keep the old length until the run ends, so nothing crosses"""
    setup = Setup(discriminator=DiscriminatorSettings(threshold=200, fast_length=0), coincidence=SELF_READOUT)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.wait_us(20)
    raised = s.writes([(address("wave_channel", "fast_length", c), 3) for c in RAISED_CHANNELS])
    s.wait_us(50)
    realign = s.write(REALIGN, 1)
    resumed = wait_running(s)
    s.wait_us(STREAM_WAIT_US)
    s.quiet(120, 400)
    totals = counts(s)
    log = simulate("fast_length_stop", s, constant_stimulus(QUIET_CODE))
    session.check_start(log)
    for tag in (raised, realign):
        assert log.response(tag).status == 0 and set(log.response(tag).results) == {0}, tag
    assert log.polls[resumed][0] == "done"
    _, groups = stream_groups(log)
    events = [(e.number, e.readout_set, e.timestamp) for g in groups for e, _ in g["events"]]
    assert not events, f"events (number, readout set, timestamp) of a quiet input: {events}"
    assert [g["marker"].epoch for g in groups] == [0, 1], "one epoch before and one after the realign"
    rises = [time for time, _ in trigger_rises(log) if time >= log.steps[session.tags["arm"]] * 1000]
    assert not rises, f"trigger-out rose at {rises} ps on a quiet input"
    admitted, written, _, _ = (log.value(totals, i) for i in range(4))
    assert (admitted, written) == (0, 0)


# realign command while a record is written

CUT_PULSE = 2200
CUT_MARGIN = 2048
CUT_RECORD = WaveformSettings(record_length=600, pretrigger=20)
# time from the inject to the sending of the realign write, one early and one late in the post-trigger part
CUT_WAITS_US = ((CUT_MARGIN + CUT_PULSE) * 0.0125 + 1.4, (CUT_MARGIN + CUT_PULSE) * 0.0125 + 4.6)
# trigger-out follows the crossing within this time, and the record ends this long after the crossing
TRIGGER_OUT_NS = 500
POST_TRIGGER_NS = (CUT_RECORD.record_length - CUT_RECORD.pretrigger) * 12.5


def test_record_cut_by_a_realign_is_a_skip_record():
    """a realign command while a record is being written stops the run; the cut record is never written with
    samples of another window, it becomes a skip record counted in aborted"""
    setup = Setup(waveform=CUT_RECORD, coincidence=SELF_READOUT)
    stimulus = make_stimulus({0: [CUT_PULSE]}, count=3000)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    cuts = []
    for wait in CUT_WAITS_US:
        s.inject(CUT_MARGIN)
        s.wait_us(wait)
        cuts.append(s.write(REALIGN, 1))
        wait_running(s)
    s.wait_us(STREAM_WAIT_US)
    s.quiet(120, 400)
    totals = counts(s)
    log = simulate("realign_cut", s, stimulus)
    session.check_start(log)

    # each command falls after the crossing and before the last sample of the record
    rises = [time / 1000 for time, _ in trigger_rises(log)]
    assert len(rises) == len(cuts), f"trigger-out rose at {rises} ns for {len(cuts)} pulses"
    for rise, tag in zip(rises, cuts):
        sent, answered = log.steps[tag], log.response(tag).time
        assert log.response(tag).results == [0]
        assert rise < sent and answered < rise - TRIGGER_OUT_NS + POST_TRIGGER_NS, \
            f"realign sent at {sent} ns and answered at {answered} ns, trigger-out rose at {rise:.0f} ns"

    _, groups = stream_groups(log)
    assert [g["marker"].epoch for g in groups] == list(range(len(cuts) + 1))
    first = trigger_window(stimulus, setup)
    window = stimulus.samples[0][first:first + CUT_RECORD.record_length]
    for group in groups:
        for event, _ in group["events"]:
            codes = event.records[0].codes
            matched = sum(a == b for a, b in zip(codes, window))
            assert matched == len(window), (
                f"epoch {group['marker'].epoch}: {matched} of the {len(codes)} samples of the event at "
                f"{event.timestamp} are those of its window, which starts at input sample {first}; the record "
                f"holds the window that starts at {best_window(codes, stimulus.samples[0])}")
    events = [(g["marker"].epoch, e.timestamp) for g in groups for e, _ in g["events"]]
    assert not events, f"events (epoch, timestamp) written though the realign cut their records: {events}"
    skips = [words[0] & 0xFFFFFF for g in groups for words in g["skips"]]
    assert len(skips) == len(cuts), f"skip records of {skips} words for {len(cuts)} cut records"
    admitted, written, aborted, dma_skips = (log.value(totals, i) for i in range(4))
    assert (admitted, written, aborted, dma_skips) == (len(cuts), 0, len(cuts), len(cuts))


# disarm and arm in one request while admitted events wait for the builder

REARM_CHANNELS = (0, 5, 9, 14)
REARM_MARGIN = 2048
REARM_PERIOD = 1500
# four bursts of one pulse per channel; the request goes out just after the third burst, while its events
# are still being read, and the fourth falls in the new epoch, late enough for the marker to wait for the
# third burst's events
REARM_BURSTS = [2200 + REARM_PERIOD * k for k in range(3)] + [2200 + 6 * REARM_PERIOD]
REARM_PULSES = {c: [t + 40 * i for t in REARM_BURSTS] for i, c in enumerate(REARM_CHANNELS)}
REARM_WAIT_US = (REARM_MARGIN + REARM_BURSTS[2] + 120) * 0.0125 + 2.0
REARM_RECORD = WaveformSettings(record_length=512, pretrigger=64)
# a sample reaches the channels within this many samples of leaving the converter
INPUT_SAMPLES = 64


def test_events_admitted_before_a_disarm_precede_the_next_marker():
    """arm cleared and set again in one request: every event admitted before the disarm is written before the
    marker of the new epoch, and the events after a marker count their numbers and timestamps from zero"""
    setup = Setup(waveform=REARM_RECORD, coincidence=SELF_READOUT)
    stimulus = make_stimulus(REARM_PULSES, count=REARM_BURSTS[-1] + 800)
    s = Script()
    session = Session(s, setup)
    session.start()
    session.arm()
    s.inject(REARM_MARGIN)
    s.wait_us(REARM_WAIT_US)
    control = address("acquisition", "control")
    rearm = s.request(write_op(control, 0) + write_op(control, 1), prefix="rearm")
    s.wait_us(STREAM_WAIT_US)
    s.quiet(120, 400)
    log = simulate("rearm_admitted", s, stimulus)
    session.check_start(log)
    assert log.response(rearm).results == [0, 0]

    groups = restarted_groups(log)
    assert [(g["marker"].epoch, g["marker"].cause) for g in groups] == [(0, ARM), (1, ARM)]
    for group in groups:
        numbers = [event.number for event, _ in group["events"]]
        assert numbers == list(range(len(numbers))), \
            f"epoch {group['marker'].epoch} holds events numbered {numbers}"

    # the first epoch ends at the disarm and holds every event whose trigger came before the request
    inject = log.injects[0]
    zeros, expected, _ = compare_epoch(groups[0], stimulus, inject, setup, partial=True)
    sent = log.steps[rearm]
    _, start_a, start_b, inject_ns = inject
    starts = (start_a, start_b)
    before = 0
    for words in expected.records:
        readout = words[2] >> 16
        side = ((readout & -readout).bit_length() - 1) // 8
        timestamp = (words[2] & 0xFFFF) << 32 | words[3]
        trigger_ns = inject_ns + (timestamp + zeros[side] - starts[side] + REARM_MARGIN + INPUT_SAMPLES) * 12.5
        before += trigger_ns < sent
    assert before == 3 * len(REARM_CHANNELS), f"{before} events admitted before the request, not three bursts"
    assert len(groups[0]["events"]) >= before, \
        f"epoch 0 holds {len(groups[0]['events'])} events, {before} were admitted before the disarm"

    # the new epoch holds the fourth burst as the model gives it
    compare_epoch(groups[1], stimulus, inject, setup)
    assert len(groups[1]["events"]) == len(REARM_CHANNELS)
