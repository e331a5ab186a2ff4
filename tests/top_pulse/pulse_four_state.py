import pytest

from snowpack_model.formats import TYPE_LIST

import scenario
import toplib
from pulse_toplib import MARGIN, Session, decode_stream, epochs, pulse_stimulus
from toplib import Script, four_state_build, read_op, address, unknown_controls

# Icarus takes up to half an hour on a loaded machine
FOUR_STATE_TIMEOUT = 3600

# one pulse on each side, after the baseline margin of the other pulse tests
PULSES = {2: [(300, 900)], 12: [(420, 1200)]}


@pytest.fixture(scope="module")
def four_state_run():
    setup = scenario.pulse_setup()
    script = Script()
    session = Session(script, setup)
    session.start()
    session.arm()
    script.inject(MARGIN)
    script.wait_us(150)
    counts = script.request(read_op(address("dma", "records")), prefix="counts")
    log = toplib.simulate("pulse_four_state", script, pulse_stimulus(PULSES, count=900),
                          plusargs=(toplib.LATE_READ,), binary=four_state_build(1, "tb_top_pulse_xcheck"),
                          icarus=True, timeout=FOUR_STATE_TIMEOUT)
    return log, session, counts


def test_four_state_controls(four_state_run):
    """Icarus: no pin or unit handshake of the pulse image is unknown after the reset, with the converters,
    SDRAM, PHY and flash models running a session, an arm and one pulse of each side"""
    log = four_state_run[0]
    signals, count, unknown = unknown_controls(log)
    assert signals == 114
    assert count == 0, {name: values[:3] for name, values in unknown.items()}


def test_four_state_session(four_state_run):
    """the same run: the session and one list-mode event of each pulse"""
    log, session, counts = four_state_run
    session.check_start(log)
    records, resyncs, pending = decode_stream(log.packets)
    assert not resyncs and pending == []
    groups = epochs(records)
    assert len(groups) == 1
    channels = sorted({words[0] >> 20 & 0xF for words in groups[0]["events"]})
    assert channels == [2, 12], channels
    assert log.value(counts) >= 3
    assert all(record.kind != TYPE_LIST or len(record.words) == 4 for record in records)
