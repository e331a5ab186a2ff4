import pytest

from toplib import (BAD_FCS, BAD_MAGIC, BAD_TOKEN, BAD_VERSION, HOST_PORT, NO_WAIT, OLD_SEQUENCE, OPEN, OPTIONAL,
                    RELEASE_VERSION, RESEND, SILENT, Script, Session, Setup, address, burst_op, quiet_stimulus, read_op,
                    reset_value, simulate, write_op, LATE_READ)

SECOND_PORT = 0x4002
STRANGER_PORT = 0x4100
SCRATCH = address("ident", "scratch")
BUS_ERRORS = address("ident", "bus_errors")
SOFT_RESET = address("clocks", "soft_reset")


def counters():
    return [address("net", name) for name in ("fcs_errors", "rx_dropped", "requests_executed")] + \
        [address("net", "requests_rejected") + 4 * i for i in range(5)] + [address("net", "responses_resent")]


def shell_script():
    s = Script()
    session = Session(s, Setup())
    tags = {}
    s.wait_us(15)
    session.tags["open"] = s.open()
    session.tags["ident"] = s.request(read_op(address("ident", "magic")) + read_op(address("ident", "variant"))
                                      + read_op(address("ident", "build")) + read_op(SCRATCH), prefix="ident")

    # errors
    tags["bad_fcs"] = s.request(read_op(SCRATCH), flags=BAD_FCS | SILENT, timeout_us=30)
    tags["bad_magic"] = s.request(read_op(SCRATCH), flags=BAD_MAGIC)
    tags["bad_version"] = s.request(read_op(SCRATCH), flags=BAD_VERSION)
    tags["opcode"] = s.request(write_op(SCRATCH, 0x0BAD0001) + [3 << 30 | SCRATCH])
    tags["misaligned"] = s.request(write_op(SCRATCH, 0x0BAD0002) + [SCRATCH + 2])
    tags["truncated"] = s.request(read_op(SCRATCH) + [1 << 30 | SCRATCH])
    tags["open_with_operations"] = s.request(read_op(SCRATCH), port=SECOND_PORT, flags=OPEN)
    tags["burst_fits"] = s.request(burst_op(0x0000, 363))
    tags["burst_364"] = s.request(write_op(SCRATCH, 0x0BAD0003) + burst_op(0x0000, 363))
    tags["burst_512"] = s.request(burst_op(0x0000, 512))
    tags["reads_182"] = s.request(read_op(SCRATCH) * 182)
    tags["reads_183"] = s.request(write_op(SCRATCH, 0x0BAD0004) + read_op(SCRATCH) * 182)
    tags["reads_365"] = s.request(read_op(SCRATCH) * 365)
    tags["reads_367"] = s.request(read_op(SCRATCH) * 367, flags=SILENT, timeout_us=60)
    tags["unmapped"] = s.request(write_op(0x3800, 5) + read_op(0x3800) + read_op(0x4800) + read_op(0x0100)
                                 + read_op(0x7FFC) + read_op(SCRATCH) + read_op(BUS_ERRORS))
    tags["stranger"] = s.request(read_op(SCRATCH), port=STRANGER_PORT)
    tags["wrong_token"] = s.request(read_op(SCRATCH), flags=BAD_TOKEN)
    tags["executed"] = s.request(write_op(SCRATCH, 0x600DCAFE) + read_op(SCRATCH))
    tags["stale"] = s.request(read_op(SCRATCH), flags=OLD_SEQUENCE)
    tags["resent"] = s.request([], flags=RESEND)
    tags["counters"] = s.request(sum((read_op(a) for a in counters()), []))

    # transmit reset alone: responses are lost while it is held, requests still execute
    tags["tx_set"] = s.request(write_op(SOFT_RESET, 0x10), flags=SILENT, timeout_us=30)
    tags["tx_clear"] = s.request(write_op(SOFT_RESET, 0x00), flags=NO_WAIT)
    s.wait_us(20)
    s.drop()
    tags["tx_retry"] = s.request([], flags=RESEND)
    tags["tx_after"] = s.request(read_op(SOFT_RESET) + read_op(SCRATCH))

    # configuration flash through the page 2 window, one byte per request so that each
    # byte has been shifted before the next access
    control, data = address("flash", "control"), address("flash", "data")
    tags["flash_id"] = [s.request(ops) for ops in (
        write_op(control, 0x101), write_op(data, 0x9F), write_op(data, 0), read_op(data), write_op(data, 0),
        read_op(data), write_op(data, 0), read_op(data), write_op(control, 0x100))]
    tags["flash_locked"] = [s.request(ops) for ops in (
        write_op(control, 0x101), write_op(data, 0x06), write_op(control, 0x100), write_op(control, 0x101),
        write_op(data, 0x20), write_op(data, 0x00), write_op(data, 0x10), write_op(data, 0x00),
        read_op(address("flash", "status")), write_op(control, 0x100), read_op(address("flash", "refusals")))]

    # unit reset with a second source in flight
    tags["second_open"] = s.open(SECOND_PORT)
    tags["before_reset"] = s.request(read_op(SCRATCH) + write_op(address("acquisition", "trigger_width"), 33)
                                     + read_op(address("acquisition", "trigger_width")), port=SECOND_PORT)
    tags["reset"] = s.request(write_op(address("ident", "reset"), 1), flags=NO_WAIT)
    tags["second_during"] = [s.request(read_op(SCRATCH), port=SECOND_PORT, flags=NO_WAIT) for _ in range(2)]
    s.wait_us(4)
    tags["after_reset"] = s.request(read_op(SCRATCH) + read_op(BUS_ERRORS) + read_op(address("acquisition",
                                                                                            "trigger_width")),
                                    port=SECOND_PORT)
    # image select: own code does nothing, the other code reboots after the response
    tags["own_image"] = s.request(write_op(address("ident", "image_select"), 0x5EB00000)
                                  + read_op(address("ident", "image_select")))
    s.wait_us(5)
    tags["image"] = s.request(write_op(address("ident", "image_select"), 0x5EB00001))
    s.wait_us(10)
    return s, session, tags


@pytest.fixture(scope="module")
def shell_run():
    script, session, tags = shell_script()
    log = simulate("shell", script, quiet_stimulus())
    return log, session, tags


def results(log, tag):
    response = log.response(tag)
    return response.status, response.executed, response.results


def test_identifier_and_scratch(shell_run):
    log, session, _ = shell_run
    ident = log.response(session.tags["ident"])
    assert ident.status == 0 and ident.results[0::2] == [0] * 4
    assert ident.results[1] == reset_value("ident", "magic")
    assert ident.results[3] == RELEASE_VERSION << 16, f"variant {ident.results[3]:08x}"
    assert ident.results[5] == 0x600DB11D
    assert ident.results[7] == 0x12345678


def test_malformed_requests(shell_run):
    log, _, tags = shell_run
    assert tags["bad_fcs"] in log.silences
    for name in ("bad_magic", "bad_version", "opcode", "misaligned", "truncated", "open_with_operations"):
        status, executed, words = results(log, tags[name])
        assert (status, executed, words) == (1, 0, []), name


def test_oversized_requests(shell_run):
    log, _, tags = shell_run
    status, executed, words = results(log, tags["burst_fits"])
    assert status == 0 and executed == 1 and len(words) == 364 and words[0] == 0
    assert words[1] == reset_value("ident", "magic")
    for name in ("burst_364", "burst_512", "reads_183", "reads_365"):
        assert results(log, tags[name]) == (2, 0, []), name
    status, executed, words = results(log, tags["reads_182"])
    assert status == 0 and executed == 182 and len(words) == 364
    # a 367-read list needs a 1,508-byte IPv4 packet, above the 1,500 bytes that the unit takes
    assert tags["reads_367"] in log.silences


def test_unmapped_pages_and_sessions(shell_run):
    log, _, tags = shell_run
    status, executed, words = results(log, tags["unmapped"])
    assert status == 0 and executed == 7, executed
    assert words == [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0x12345678, 0, 0]
    assert results(log, tags["stranger"])[0] == 3
    assert results(log, tags["wrong_token"])[0] == 4
    assert results(log, tags["stale"])[0] == 5
    assert log.response(tags["resent"]).words == log.response(tags["executed"]).words
    values = log.response(tags["counters"]).results
    assert values[0::2] == [0] * 9
    fcs, dropped, executed, rejected, resent = values[1], values[3], values[5], values[7:17:2], values[17]
    assert fcs == 1
    assert dropped == 1
    assert rejected == [6, 4, 1, 1, 1]
    assert resent == 1
    # opens are not counted, and a request is counted when it ends, so the count read
    # covers ident, burst_fits, reads_182, unmapped and executed
    assert executed == 5


def test_transmit_reset(shell_run):
    log, _, tags = shell_run
    assert tags["tx_set"] in log.silences
    assert results(log, tags["tx_retry"]) == (0, 1, [0])
    assert results(log, tags["tx_after"]) == (0, 2, [0, 0, 0, 0x600DCAFE])


def test_unit_reset_mid_traffic(shell_run):
    log, _, tags = shell_run
    _, sent, port, number = (tags["reset"],) + log.sent[tags["reset"]]
    answers = [(time, words) for p, time, words in log.arrivals if p == port and words[2] == number]
    assert len(answers) == 1
    assert answers[0][1][3:] == [1, 0]
    assert results(log, tags["before_reset"]) == (0, 3, [0, 0x600DCAFE, 0, 0, 33])
    # the second source's requests sent during the reset are dropped or executed, never half
    for tag in tags["second_during"]:
        _, port2, number2 = log.sent[tag]
        seen = [words for p, time, words in log.arrivals if p == port2 and words[2] == number2]
        assert seen in ([], [seen[0]] if seen else []), tag
    assert results(log, tags["after_reset"]) == (0, 3, [0, 0x12345678, 0, 0, 0, 8])


def test_flash_window(shell_run):
    log, _, tags = shell_run
    words = sum((log.response(tag).results for tag in tags["flash_id"]), [])
    assert all(log.response(tag).status == 0 for tag in tags["flash_id"])
    assert [words[i] & 0xFF for i in (4, 7, 10)] == [0xEF, 0x40, 0x18], "JEDEC identifier through the window"
    words = sum((log.response(tag).results for tag in tags["flash_locked"]), [])
    assert words[9] & 0x2, "a locked erase of the waveform image is refused"
    assert words[-1] == 1
    assert not any(line[0] == "erase" for line in log.flash)


def test_image_select_reboots_after_response(shell_run):
    log, _, tags = shell_run
    assert results(log, tags["own_image"]) == (0, 2, [0, 0, 0])
    response = log.response(tags["image"])
    assert response.status == 0 and response.results == [0]
    assert len(log.reboots) == 1, f"reboot pulses {log.reboots}"
    fall, width, running, target, loaded = log.reboots[0]
    assert fall > response.time, "PROGRAMN fell before the response had left"
    assert 1000 <= width <= 2000
    assert (running, target, loaded) == (0x000000, 0x400000, 0x400000)
    assert not log.short_reboots[1:]


def test_image_select_falls_back_to_golden():
    s = Script()
    s.wait_us(15)
    s.open()
    tag = s.request(write_op(address("ident", "image_select"), 0x5EB00001))
    s.wait_us(5)
    log = simulate("golden", s, quiet_stimulus(), plusargs=("flash_pulse_fails",))
    assert log.response(tag).results == [0]
    assert [(r[3], r[4]) for r in log.reboots] == [(0x400000, 0x200000)]


def test_unit_reset_retry_answered_from_cache():
    s = Script()
    s.wait_us(15)
    s.open()
    s.open(SECOND_PORT)
    reset = s.request(write_op(address("ident", "reset"), 1), flags=NO_WAIT)
    s.wait_us(4)
    second_write = s.request(write_op(SCRATCH, 0x5555AAAA), port=SECOND_PORT)
    retry = s.request([], flags=RESEND | OPTIONAL, timeout_us=20)
    check = s.request(read_op(SCRATCH), port=SECOND_PORT, flags=OPTIONAL, timeout_us=20)
    after = s.request(read_op(SCRATCH), flags=OPTIONAL, timeout_us=20)
    log = simulate("reset_retry", s, quiet_stimulus())
    _, port, number = log.sent[reset]
    first = [words for p, time, words in log.arrivals if p == port and words[2] == number]
    assert first and first[0][3:] == [1, 0]
    assert results(log, second_write) == (0, 1, [0])
    assert log.response(retry).words == first[0], "the retry returns the cached response"
    assert results(log, check) == (0, 1, [0, 0x5555AAAA]), "the retry reset the unit again"
    assert results(log, after) == (0, 1, [0, 0x5555AAAA])


def test_requests_answered_after_a_unit_reset_with_a_second_source():
    s = Script()
    s.wait_us(15)
    s.open()
    s.open(SECOND_PORT)
    s.request(read_op(SCRATCH) + write_op(address("acquisition", "trigger_width"), 33), port=SECOND_PORT)
    s.request(write_op(address("ident", "reset"), 1), flags=NO_WAIT)
    for _ in range(2):
        s.request(read_op(SCRATCH), port=SECOND_PORT, flags=NO_WAIT)
    s.wait_us(4)
    s.request(read_op(SCRATCH), port=SECOND_PORT)
    control, data = address("flash", "control"), address("flash", "data")
    tags = [s.request(ops, flags=OPTIONAL, timeout_us=60) for ops in (
        write_op(control, 0x101), write_op(data, 0x9F), write_op(data, 0), read_op(data), write_op(control, 0x100),
        read_op(SCRATCH))]
    log = simulate("reset_then_flash", s, quiet_stimulus())
    missing = [tag for tag in tags if tag not in log.responses]
    assert not missing, f"no response to {missing}"
    assert [log.response(tag).status for tag in tags] == [0] * 6
    assert log.response(tags[3]).results == [0, 0xEF]


def test_receive_reset_stops_requests():
    """the receive reset alone: its own request runs whole and is answered, and no request is taken after it"""
    s = Script()
    s.wait_us(15)
    s.open()
    before = s.request(read_op(SOFT_RESET))
    cut = s.request(write_op(SOFT_RESET, 0x08) + write_op(SCRATCH, 0xDEAD0001) + read_op(SCRATCH), flags=OPTIONAL,
                    timeout_us=30)
    after = [s.request(read_op(SCRATCH), flags=SILENT, timeout_us=30) for _ in range(2)]
    log = simulate("receive_reset", s, quiet_stimulus())
    assert results(log, before) == (0, 1, [0, 0])
    assert cut not in log.silences, "the request that set the receive reset got no response"
    assert results(log, cut) == (0, 3, [0, 0, 0, 0xDEAD0001])
    assert all(tag in log.silences for tag in after)


MDIO_COMMAND = address("net", "mdio_command")
MDIO_STATUS = address("net", "mdio_status")
MDIO_BUSY = 1 << 31


def mdio_frames(log):
    frames = []
    for line in log.text.splitlines():
        parts = line.split()
        if parts and parts[0] == "mdio":
            frames.append((parts[1], int(parts[2]), int(parts[3]), int(parts[4], 16)))
    return frames


def mdc_bursts(log):
    return [int(line.split()[1]) for line in log.text.splitlines() if line.startswith("mdc_burst ")]


@pytest.mark.parametrize("delay", [0, 100, 300])
def test_mdio_frames(delay):
    """clause 22 frames of 64 MDC periods; a read takes D15 to D0 at the rising edges of bits 48 to 63, with the
    PHY's data 0 to 300 ns after the edge before, and an address with no PHY reads the pull-up"""
    s = Script()
    s.wait_us(15)
    s.open()
    starts = []
    reads = []
    for command in (1 << 26 | 1 << 21 | 2 << 16, 1 << 21 | 4 << 16 | 0x05E1, 1 << 26 | 1 << 21 | 4 << 16,
                    1 << 26 | 5 << 21 | 2 << 16):
        starts.append(s.write(MDIO_COMMAND, command))
        if command >> 26 == 0:
            reads.append(s.read(MDIO_STATUS))
        s.poll(MDIO_STATUS, MDIO_BUSY, 0, 100)
        reads.append(s.read(MDIO_STATUS))
    log = simulate(f"mdio_{delay}", s, quiet_stimulus(), plusargs=(LATE_READ, f"mdio_delay={delay}"))
    for tag in starts:
        assert log.response(tag).status == 0 and log.response(tag).results == [0], tag
    read_id, busy, after_write, read_back, absent = (log.value(tag) for tag in reads)
    assert busy & MDIO_BUSY
    assert read_id == 0x0141, f"PHY 1 register 2 read as {read_id:#06x}"
    assert read_back == 0x05E1, f"PHY 1 register 4 read back as {read_back:#06x}"
    assert absent == 0xFFFF
    assert mdio_frames(log) == [("read", 1, 2, 0x0141), ("write", 1, 4, 0x05E1), ("read", 1, 4, 0x05E1),
                                ("read", 5, 2, 0xFFFF)]
    assert mdc_bursts(log) == [64] * 4, f"MDC pulses per frame {mdc_bursts(log)}"
