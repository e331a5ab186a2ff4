from snowpack_model.formats import TYPE_EPOCH

from toplib import (Script, Session, Setup, address, compare_epoch, decode_stream, epochs, make_stimulus,
                    read_op, simulate)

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
