import pytest

from toplib import (Script, Session, Setup, address, compare_epoch, epochs, decode_stream, four_state_build,
                    make_stimulus, read_op, simulate, unknown_controls)

# Icarus takes up to half an hour on a loaded machine
FOUR_STATE_TIMEOUT = 3600

# one pulse on each side, early in a short stimulus
PULSES = {2: [300], 12: [420]}


@pytest.fixture(scope="module")
def four_state_run():
    setup = Setup()
    stimulus = make_stimulus(PULSES, count=700)
    script = Script()
    session = Session(script, setup)
    session.start()
    session.arm()
    script.inject(margin=256)
    script.wait_us(100)
    counts = script.request(read_op(address("wave", "admitted")) + read_op(address("dma", "records")),
                            prefix="counts")
    log = simulate("four_state", script, stimulus, binary=four_state_build(0, "tb_top_xcheck"), icarus=True,
                   timeout=FOUR_STATE_TIMEOUT)
    return log, session, setup, stimulus, counts


def test_four_state_controls(four_state_run):
    """Icarus: no pin or unit handshake of the waveform image is unknown after the reset, with the converters,
    SDRAM, PHY and flash models running a session, an arm and one event of each side"""
    log = four_state_run[0]
    signals, count, unknown = unknown_controls(log)
    assert signals == 114
    assert count == 0, {name: values[:3] for name, values in unknown.items()}


def test_four_state_session(four_state_run):
    """the same run: the session, the events against the model and the buffer counts"""
    log, session, setup, stimulus, counts = four_state_run
    session.check_start(log)
    stream, rest = decode_stream(log.packets)
    assert rest == []
    groups = epochs(stream.records)
    assert len(groups) == 1
    compare_epoch(groups[0], stimulus, log.injects[0], setup)
    events = len(groups[0]["events"])
    assert events >= 1
    assert (log.value(counts, 0), log.value(counts, 1)) == (events, events + 1)
