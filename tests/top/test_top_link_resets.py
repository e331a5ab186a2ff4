import pytest

from snowpack_model import CoincidenceSettings, WaveformSettings
from snowpack_model.formats import PACKET_WORDS, PacketHeader, TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM, WaveformEvent

from toplib import (ARM, OPTIONAL, RESEND, SILENT, Script, Session, Setup, address, expected_epoch, locate,
                    make_stimulus, read_op, simulate, write_op)


SOFT_RESET = address("clocks", "soft_reset")
CONTROL = address("acquisition", "control")
ETH_RX = 1 << 3
ETH_TX = 1 << 4
PULSES = {channel: [1500 + 3000 * index] for index, channel in enumerate((0, 9, 3, 14, 6))}
COUNTS = [("wave", "admitted"), ("wave", "lost"), ("wave", "written"), ("wave", "refused"), ("wave", "aborted"),
          ("dma", "records"), ("dma", "refusals"), ("dma", "skips"), ("ident", "bus_errors")]


def stream_setup():
    return Setup(waveform=WaveformSettings(record_length=256, pretrigger=32),
                 coincidence=CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=8, readout_mask=0xFFFF,
                                                 readout_self=0))


def count_reads():
    words = []
    for page, name in COUNTS:
        words += read_op(address(page, name))
    return words


def link_reset_script():
    s = Script()
    setup = stream_setup()
    session = Session(s, setup)
    tags = {"cuts": []}
    session.start()
    session.arm()

    # transmit reset twice in a row while events stream
    s.inject()
    s.wait_us(150)
    for round in range(2):
        tags["cuts"].append(s.request(write_op(SOFT_RESET, ETH_TX), flags=OPTIONAL, timeout_us=8, prefix="tx_set"))
        tags["cuts"].append(s.request(write_op(SOFT_RESET, 0), flags=OPTIONAL, timeout_us=8, prefix="tx_clear"))
    tags["retry"] = s.request([], flags=RESEND, prefix="retry")
    tags["soft_after"] = s.read(SOFT_RESET)
    s.quiet(150, 2500)
    tags["counts"] = s.request(count_reads())

    # a new epoch, then the receive reset while events stream; nothing is asked of the unit after it
    tags["disarm"] = s.write(CONTROL, 0)
    tags["rearm"] = s.write(CONTROL, ARM)
    s.inject()
    s.wait_us(150)
    tags["rx_set"] = s.request(write_op(SOFT_RESET, ETH_RX) + read_op(SOFT_RESET), flags=OPTIONAL, timeout_us=100,
                               prefix="rx_set")
    s.quiet(150, 2500)
    tags["rx_after"] = s.request(read_op(SOFT_RESET), flags=SILENT, timeout_us=30, prefix="rx_after")
    return s, session, tags, setup


@pytest.fixture(scope="module")
def link_run():
    script, session, tags, setup = link_reset_script()
    stimulus = make_stimulus(PULSES, count=15000)
    log = simulate("link_resets", script, stimulus)
    return log, session, tags, setup, stimulus


def cut_times(log, tags):
    """arrival times after which the stream may have lost words: the send time of every clear request"""
    times = []
    for tag in tags["cuts"]:
        sent = log.steps[tag]
        if tag.startswith("tx_clear"):
            times.append(sent)
    return times


def parse(packets, cuts_ns):
    """records of the stream as a host parses them, with the header rules of the stream packets checked;
    the host resynchronizes at the first packet after each transmit reset, since such a cut leaves no gap"""
    records = []
    pending = []
    synced = True
    expected = None
    cuts = sorted(cuts_ns)
    resyncs = []
    for time, payload in packets:
        header = PacketHeader.decode(payload)
        data = payload[4:]
        assert header.count == len(data) and 1 <= header.count <= PACKET_WORDS, f"packet {header.sequence} length"
        assert header.first_record == 0xFFFF or header.first_record < header.count, \
            f"packet {header.sequence} record offset {header.first_record:#x}"
        at_cut = False
        while cuts and time > cuts[0]:
            cuts.pop(0)
            at_cut = True
        if header.sequence == 0 and header.position == 0:
            assert header.first_record == 0, "the first packet of an arm does not start with a record"
            assert not pending, "a record was cut where the stream numbering restarts"
            synced = True
        elif expected is not None and at_cut:
            # a frame cut on the wire by the reset has taken its number and its words
            gap = (header.sequence - expected[0]) & 0xFFFFFFFF
            skipped = (header.position - expected[1]) & 0xFFFFFFFF
            assert (gap, skipped) == (0, 0) or (gap == 1 and 1 <= skipped <= PACKET_WORDS), \
                f"packet {header.sequence} at {header.position} after a transmit reset, expected {expected}"
        elif expected is not None:
            assert (header.sequence, header.position) == expected, \
                f"packet {header.sequence} at {header.position}, expected {expected}"
        expected = (header.sequence + 1, (header.position + header.count) & 0xFFFFFFFF)
        if at_cut:
            resyncs.append(time)
            synced = False
            pending = []
        if not synced:
            if header.first_record == 0xFFFF:
                continue
            data = data[header.first_record:]
            synced = True
            starts = [0]
        else:
            starts = []
        offset = len(pending)
        position = 0
        stream = pending + data
        found_start = None
        while position < len(stream):
            kind = stream[position] >> 24
            assert kind in (TYPE_SKIP, TYPE_EPOCH, TYPE_WAVEFORM), \
                f"record type {kind:#x} in packet {header.sequence} after resynchronization"
            length = 4 if kind == TYPE_EPOCH else stream[position] & 0xFFFFFF
            assert length >= 1
            if position >= offset and found_start is None:
                found_start = position - offset
            if position + length > len(stream):
                break
            records.append((kind, stream[position:position + length], time))
            position += length
        pending = stream[position:]
        if not starts and header.first_record != 0xFFFF:
            assert found_start == header.first_record, \
                f"packet {header.sequence} gives record offset {header.first_record}, the first record starts at " \
                f"{found_start}"
        if not starts and header.first_record == 0xFFFF:
            assert found_start is None, f"packet {header.sequence} holds a record start but gives no offset"
    assert not pending, "the stream ends inside a record"
    return records, resyncs


def group_epochs(records):
    groups = []
    for kind, words, time in records:
        if kind == TYPE_EPOCH:
            groups.append({"marker": words, "events": [], "time": time})
        elif kind == TYPE_WAVEFORM:
            groups[-1]["events"].append((words, time))
    return groups


def check_events(group, stimulus, inject, setup):
    """every parsed event equals the model's event of the same number; returns the numbers and the model count"""
    _, start_a, start_b, _ = inject
    starts = {0: start_a, 1: start_b}
    zeros = {}
    numbers = []
    for words, _ in group["events"]:
        event, _ = WaveformEvent.decode(words)
        numbers.append(event.number)
        for side, values in locate(event, stimulus, starts).items():
            zeros.setdefault(side, set()).update(values)
    assert numbers, "no event parsed in the epoch"
    for side, values in zeros.items():
        assert len(values) == 1, f"side {side} maps timestamps to converter samples in {len(values)} ways"
    zeros = {side: values.pop() for side, values in zeros.items()}
    zeros.setdefault(0, zeros.get(1))
    zeros.setdefault(1, zeros.get(0))
    expected, _ = expected_epoch(stimulus, starts, zeros, setup)
    assert numbers == sorted(set(numbers)), f"event numbers {numbers} out of order or repeated"
    for (words, _), number in zip(group["events"], numbers):
        assert number < len(expected.records), f"event {number} is not in the model ({len(expected.records)})"
        assert words == expected.records[number], f"event {number} differs from the model"
    return numbers, len(expected.records)


def test_stream_resumes_after_transmit_resets(link_run):
    """R14: two transmit resets in a row while streaming; the stream resumes and every parsed event is whole"""
    log, session, tags, setup, stimulus = link_run
    session.check_start(log)
    retry = log.response(tags["retry"])
    assert retry.status == 0 and retry.results == [0], "the retried clear of the transmit reset"
    assert log.value(tags["soft_after"]) == 0
    records, resyncs = parse(log.packets, cut_times(log, tags))
    groups = group_epochs(records)
    assert len(groups) == 2, f"{len(groups)} epoch markers"
    numbers, offered = check_events(groups[0], stimulus, log.injects[0], setup)
    cuts = sorted(cut_times(log, tags))
    times = [time for _, time in groups[0]["events"]]
    assert any(time > cuts[-1] for time in times), "no event parsed after the second transmit reset"
    assert any(time < cuts[0] for time in times), "no event parsed before the first transmit reset"

    # a missing event lies at a cut
    for (before, after), (time_before, time_after) in zip(zip(numbers, numbers[1:]), zip(times, times[1:])):
        if after != before + 1:
            assert any(time_before < cut < time_after for cut in cuts), \
                f"events {before + 1} to {after - 1} missing where no reset cut the stream"
    assert numbers[0] == 0 or cuts[0] < times[0]
    assert numbers[-1] == offered - 1, f"the last event parsed is {numbers[-1]}, the model has {offered}"


def test_written_and_lost_equal_offered(link_run):
    log, _, tags, setup, stimulus = link_run
    admitted, lost, written, refused, aborted, records, refusals, skips, errors = (
        log.value(tags["counts"], index) for index in range(len(COUNTS)))
    records_in_stream, _ = parse(log.packets, cut_times(log, tags))
    numbers, offered = check_events(group_epochs(records_in_stream)[0], stimulus, log.injects[0], setup)
    assert admitted + lost == offered, f"admitted {admitted} and lost {lost} against {offered} offered"
    assert written + refused + aborted == admitted
    assert records == 1 + written + skips and refusals == refused
    assert (lost, refused, aborted, skips, errors) == (0, 0, 0, 0, 0)
    assert len(numbers) <= written


def test_stream_whole_after_receive_reset(link_run):
    """the receive reset leaves the event stream alone: every event of the new epoch arrives"""
    log, _, tags, setup, stimulus = link_run
    for tag in ("disarm", "rearm"):
        response = log.response(tags[tag])
        assert response.status == 0 and response.results == [0], tag
    records, _ = parse(log.packets, cut_times(log, tags))
    groups = group_epochs(records)
    numbers, offered = check_events(groups[1], stimulus, log.injects[1], setup)
    assert numbers == list(range(offered)), f"events {numbers} of {offered}"
    rx_time = log.steps[tags["rx_set"]]
    assert any(time > rx_time for _, time in groups[1]["events"]), "no event after the receive reset"


def test_receive_reset_request_is_answered_whole(link_run):
    """the receive reset takes effect after the response of its request has left, so the read behind the write
    runs and the next request gets no response"""
    log, _, tags, _, _ = link_run
    assert tags["rx_set"] not in log.silences, "the request that set the receive reset got no response"
    response = log.response(tags["rx_set"])
    assert (response.status, response.executed, response.results) == (0, 2, [0, 0, ETH_RX])
    assert tags["rx_after"] in log.silences
