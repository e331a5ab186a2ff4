import pytest

from snowpack_model import WaveformSettings

from toplib import (LATE_READ, Script, Session, Setup, address, burst_op, compare_epoch, decode_stream, epochs,
                    make_stimulus, read_op, simulate)

PULSES = {0: [2200], 5: [2600, 4700], 9: [3000], 14: [3000], 3: [4200], 11: [5200]}


def basic_script(setup):
    script = Script()
    session = Session(script, setup)
    session.start()
    session.arm()
    script.inject()
    script.wait_us(110)
    script.quiet(120, 400)
    counts = script.request(read_op(address("wave", "admitted")) + read_op(address("wave", "written"))
                            + read_op(address("dma", "records")) + read_op(address("dma", "refusals")),
                            prefix="counts")
    return script, session, counts


def check_acquisition(log, session, setup, stimulus, counts):
    session.check_start(log)
    stream, rest = decode_stream(log.packets)
    assert rest == [], "the stream ends inside a record"
    groups = epochs(stream.records)
    assert len(groups) == 1
    marker = groups[0]["marker"]
    assert (marker.epoch, marker.cause, marker.lost) == (0, 1, 0)
    assert not groups[0]["skips"]
    zeros, expected, _ = compare_epoch(groups[0], stimulus, log.injects[0], setup)
    events = len(groups[0]["events"])
    admitted, written, records, refusals = (log.value(counts, i) for i in range(4))
    assert (admitted, written, records, refusals) == (events, events, events + 1, 0)
    assert log.sdram[0] == 0 and log.sdram[5] == 0, f"SDRAM model: {log.sdram}"
    return zeros


def test_basic_acquisition():
    setup = Setup()
    stimulus = make_stimulus(PULSES)
    script, session, counts = basic_script(setup)
    log = simulate("basic", script, stimulus)
    check_acquisition(log, session, setup, stimulus, counts)


DRIFT = ("osc_ppm=80", "osc_drift=-40", "sample_ppm=-60", "phy_ppm=100", "phase_a=2.7", "phase_b=3.2")

# two pulses per channel, 25 us apart and staggered, below the builder's drain rate
BUSY_PULSES = {c: [2100 + 2000 * k + 75 * c for k in range(2)] for c in range(16)}


@pytest.fixture(scope="module")
def busy_run():
    """a slow host floods the unit with page reads while every clock source is off its nominal rate"""
    setup = Setup(waveform=WaveformSettings(record_length=128, pretrigger=32))
    stimulus = make_stimulus(BUSY_PULSES, count=6500, seed=29)
    script = Script()
    session = Session(script, setup)
    session.start()
    session.arm()
    script.inject()
    script.wait_us(40)
    bursts = [script.request(burst_op(address("net", "mac_high"), 363)) for _ in range(6)]
    script.gap(2000)
    bursts += [script.request(burst_op(address("dma", "fill"), 363)) for _ in range(4)]
    script.gap(12)
    bursts += [script.request(burst_op(address("ident", "magic"), 363)) for _ in range(6)]
    script.wait_us(60)
    script.quiet(120, 800)
    counts = script.request(read_op(address("wave", "admitted")) + read_op(address("wave", "written"))
                            + read_op(address("dma", "records")) + read_op(address("dma", "refusals")),
                            prefix="counts")
    log = simulate("busy", script, stimulus, plusargs=(LATE_READ,) + DRIFT)
    return log, session, setup, stimulus, counts, bursts


def test_drifting_clocks(busy_run):
    """every event compared with the model while the clocks drift"""
    log, session, setup, stimulus, counts, _ = busy_run
    check_acquisition(log, session, setup, stimulus, counts)


# a full frame on the wire: preamble, MAC, IPv4 and UDP headers, 1,472 bytes of payload, FCS and gap at 8 ns
FRAME_NS = 1538 * 8
PACKET_WORDS = 364


def arbitration_faults(responses, packets, slack_ns=200):
    """waits beyond the transmit rule. A response waits for at most one frame already on the wire, so it takes at
    most one frame longer than the fastest response of its kind, and a full stream packet that follows another
    waits for at most one response frame between them."""
    faults = []
    fastest = {}
    for kind, response in responses:
        fastest[kind] = min(fastest.get(kind, response.latency), response.latency)
    for kind, response in responses:
        if response.latency > fastest[kind] + FRAME_NS + slack_ns:
            faults.append(f"{response.tag} took {response.latency} ns, {fastest[kind]} ns without a wait")
    full = [(time, len(words)) for time, words in packets]
    for (before, _), (after, count) in zip(full, full[1:]):
        if count == PACKET_WORDS + 4 and after - before > 2 * FRAME_NS + slack_ns:
            faults.append(f"full stream packet at {after} ns, {after - before} ns after the one before")
    return faults


def test_stream_held_back_by_register_traffic(busy_run):
    """the page bursts and the stream share the transmit port only as the arbitration rule allows"""
    log, session, setup, stimulus, counts, bursts = busy_run
    for tag in bursts:
        response = log.response(tag)
        assert response.status == 0 and len(response.results) == 364 and response.results[0] == 0
    starts = [log.response(tag).time - log.response(tag).latency for tag in bursts]
    packets = [time for time, _ in log.packets]
    assert any(starts[0] < time < log.response(bursts[-1]).time for time in packets), \
        "no stream packet was sent between the register responses"
    stream, rest = decode_stream(log.packets)
    assert rest == [] and len(epochs(stream.records)[0]["events"]) >= 32
    # the count of packets follows from the words and the 64 us wait of a partial packet, not from the
    # register traffic, so only its least value is fixed
    words = sum(len(payload) - 4 for _, payload in log.packets)
    assert len(log.packets) >= -(-words // PACKET_WORDS)
    # six bursts of page 4, four of page 5 and six of page 0, each group alike
    pages = [4] * 6 + [5] * 4 + [0] * 6
    faults = arbitration_faults(list(zip(pages, (log.response(tag) for tag in bursts))), log.packets)
    assert not faults, "\n".join(faults)


def test_sdram_read_capture_at_part_timing():
    """R11: the SDRAM model's tAC and tOH windows at the latest read data of the budget, no added read delay"""
    setup = Setup()
    stimulus = make_stimulus(PULSES)
    script, session, counts = basic_script(setup)
    log = simulate("sdram_timing", script, stimulus, plusargs=())
    assert log.sdram[0] == 0
    check_acquisition(log, session, setup, stimulus, counts)
