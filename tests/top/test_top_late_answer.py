import pytest

from toplib import (BUS_ERRORS, NO_WAIT, RESEND, SCRATCH, Script, Session, Setup, address, make_stimulus, read_op,
                    reset_value, simulate, wait_running)


# The channel reads wait on the stopped processing domain. The first one ends at the bus
# timeout (40.96 us), the second starts then and is still waiting when the clock returns, so
# the first one's late answer reaches the decoder during the second read.
PAUSE_US = 50
WRITTEN_SCRATCH = 0x5CA1AB1E
BUILD_ID = 0x600DB11D


def baseline(channel):
    return address("wave_channel", "baseline", channel)


RECORDS = address("dma", "records")
GRANTS = address("dma", "grants")
LATE_LIST = [
    ("baseline", 3), ("baseline", 9), ("scratch", None), ("magic", None), ("baseline", 12), ("records", None),
    ("baseline", 5), ("build", None), ("grants", None), ("bus_errors", None),
]
WHERE = {"scratch": SCRATCH, "magic": address("ident", "magic"), "build": address("ident", "build"),
         "records": RECORDS, "grants": GRANTS, "bus_errors": BUS_ERRORS}


def where(name, channel):
    return baseline(channel) if name == "baseline" else WHERE[name]


def list_words(reads):
    words = []
    for name, channel in reads:
        words += read_op(where(name, channel))
    return words


ALL_READS = [("baseline", c) for c in range(16)] + [("scratch", None), ("magic", None), ("build", None),
                                                    ("records", None), ("grants", None), ("bus_errors", None)]


def late_answer_script():
    s = Script()
    session = Session(s, Setup())
    tags = {}
    session.start()
    tags["scratch"] = s.write(SCRATCH, WRITTEN_SCRATCH)
    session.arm()
    s.wait_us(40)
    tags["before"] = s.request(list_words(ALL_READS))
    s.hold_monitors(True)
    s.pause(PAUSE_US)
    tags["late"] = s.request(list_words(LATE_LIST), flags=NO_WAIT, prefix="late")
    s.wait_us(250)
    tags["replay"] = s.request([], flags=RESEND, prefix="replay")
    s.hold_monitors(False)
    s.wait_us(30)
    tags["running"] = wait_running(s)
    tags["after"] = s.request(list_words(ALL_READS))
    return s, session, tags


@pytest.fixture(scope="module")
def late_run():
    script, session, tags = late_answer_script()
    log = simulate("late_answer", script, make_stimulus({}, count=64, noise=0.0))
    return log, session, tags


def expected_values(log, tags):
    before = log.response(tags["before"])
    assert before.status == 0 and before.results[0::2] == [0] * len(ALL_READS), "reads before the pause failed"
    values = dict(zip(ALL_READS, before.results[1::2]))
    baselines = [values[("baseline", c)] for c in range(16)]
    assert len(set(baselines)) == 16, f"channel baselines {baselines} do not tell the channels apart"
    assert values[("scratch", None)] == WRITTEN_SCRATCH
    assert values[("magic", None)] == reset_value("ident", "magic")
    assert values[("build", None)] == BUILD_ID
    return values


def late_response(log, tags):
    """the response to the request sent during the pause, as it arrived at the host"""
    _, port, number = log.sent[tags["late"]]
    arrivals = [words for destination, _, words in log.arrivals
                if destination == port and len(words) > 3 and words[2] == number]
    assert arrivals, "no response to the request made during the pause"
    return arrivals[0]


def test_late_page_answer_is_dropped(late_run):
    """R17: a read that timed out returns status 1 and zero, and no read carries another read's datum"""
    log, session, tags = late_run
    session.check_start(log)
    values = expected_values(log, tags)
    words = late_response(log, tags)
    assert words[3] >> 16 == 0 and words[3] & 0xFFFF == len(LATE_LIST), f"request status word {words[3]:#x}"
    results = words[4:]
    assert len(results) == 2 * len(LATE_LIST)
    timeouts = 0
    for index, (name, channel) in enumerate(LATE_LIST):
        status, datum = results[2 * index], results[2 * index + 1]
        label = f"read {index} ({name} {channel if channel is not None else ''})"
        if status == 1:
            assert name == "baseline", f"{label} timed out, but its page does not wait on the stopped clock"
            assert datum == 0, f"{label} timed out and returned {datum:#x}"
            timeouts += 1
            continue
        assert status == 0, f"{label} ended with status {status}"
        if name == "bus_errors":
            expected = values[("bus_errors", None)] + timeouts
        else:
            expected = values[(name, channel)]
        if datum != expected:
            owners = [key for key, value in values.items() if value == datum and key != (name, channel)]
            raise AssertionError(f"{label} returned {datum:#x}, expected {expected:#x}"
                                 + (f", the value of {owners}" if owners else ""))
    first, second = results[0], results[2]
    assert first == 1, "the first channel read did not time out, so the pause did not make the late answer"
    assert second == 0, "the second channel read was not answered after the clock returned"


def test_replay_returns_the_cached_response(late_run):
    log, _, tags = late_run
    replay = log.response(tags["replay"])
    assert replay.words == late_response(log, tags), "the replay differs from the first response"


def test_request_after_the_pause_reads_its_own_registers(late_run):
    log, _, tags = late_run
    values = expected_values(log, tags)
    words = late_response(log, tags)
    timeouts = sum(1 for index in range(len(LATE_LIST)) if words[4 + 2 * index] == 1)
    assert log.polls[tags["running"]][0] == "done"
    after = log.response(tags["after"])
    assert after.status == 0 and after.results[0::2] == [0] * len(ALL_READS)
    for (name, channel), datum in zip(ALL_READS, after.results[1::2]):
        expected = values[(name, channel)] + (timeouts if name == "bus_errors" else 0)
        assert datum == expected, f"{name} {channel}: {datum:#x}, expected {expected:#x}"
