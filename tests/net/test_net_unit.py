import os
import random
import subprocess

import pytest
import yaml

import netlib
from simlib import icarus_build, run, verilator_build
from netlib import (BUS_ERRORS, COUNTERS, HOST_IP, HOST_MAC, MAGIC, PROTOCOL, RAM, RESET, SCRATCH, STATUS,
                    UNIT_IP, UNMAPPED, NetScript, response, simulate, writes)

A, B, C = 40001, 40002, 40003
UNIT_MAC = 0x020053504401


def read_counters(script, port, seq, token):
    return script.request(port, seq, [("read", address) for address in COUNTERS.values()], token=token)


def counters(log, identity):
    results = response(log, identity).results
    assert all(results[2 * i] == 0 for i in range(len(COUNTERS))), results
    return {name: results[2 * i + 1] for i, name in enumerate(COUNTERS)}


def read_data(reply):
    """data words of a response that holds only single reads"""
    return [reply.results[2 * i + 1] for i in range(len(reply.results) // 2)]


def requested_writes(log, start, end):
    """bus writes between two log positions"""
    return [fields for fields in log["order"][start:end] if fields[0] == "bus" and fields[1] == "1"]


def test_arp_and_icmp_echo():
    script = NetScript()
    script.add("arp", UNIT_IP, 0)
    script.add("arp", UNIT_IP, 1)
    script.add("arp", 0xC0A80133, 0)
    script.add("ping", 7, 1, 32, 0)
    script.add("ping", 7, 2, 1472, 0)
    script.add("ping", 7, 3, 32, 1)
    script.open(A, 1, "a")
    before = read_counters(script, A, 2, "a")
    log = simulate("arp_icmp", script)
    assert log["arp"] == [(UNIT_IP, UNIT_MAC), (UNIT_IP, UNIT_MAC)]
    assert log["noarp"] == [0xC0A80133]
    assert [echo[:3] for echo in log["echo"]] == [[7, 1, 32], [7, 2, 1472]]
    for echo in log["echo"]:
        sequence, length = echo[1], echo[2]
        assert echo[3:] == [(i * 37 + sequence) & 0xFF for i in range(length)]
    assert log["noecho"] == [3]
    assert counters(log, before)["rx_dropped"] >= 1
    assert log["host"][5] == 0, "the unit sent an ARP request of its own"


def test_bad_fcs_dropped_and_counted():
    script = NetScript()
    script.open(A, 1, "a")
    first = read_counters(script, A, 2, "a")
    bad = script.request(A, 3, [("write", SCRATCH, 0xBAD0BAD0)], token="a", mode=3, timeout_us=60)
    script.resend(bad, mode=3, timeout_us=60)
    second = read_counters(script, A, 3, "a")
    check = script.request(A, 4, [("read", SCRATCH)], token="a")
    log = simulate("bad_fcs", script)
    assert bad in log["none"]
    assert counters(log, second)["fcs_errors"] == counters(log, first)["fcs_errors"] + 2
    assert counters(log, second)["requests_executed"] == counters(log, first)["requests_executed"] + 1
    assert read_data(response(log, check)) == [0x12345678]
    assert all(data != 0xBAD0BAD0 for address, data in writes(log))


def test_malformed_requests_are_rejected_whole():
    script = NetScript()
    script.open(A, 1, "a")
    first = read_counters(script, A, 2, "a")
    cases = {
        "magic": dict(word0=0x53530100, ops=[("write", SCRATCH, 0x11)]),
        "version": dict(word0=0x53520200, ops=[("write", SCRATCH, 0x12)]),
        "opcode": dict(ops=[("write", SCRATCH, 0x13), ("raw", (3 << 30) | SCRATCH)]),
        "truncated": dict(ops=[("write", SCRATCH, 0x14), ("raw", (1 << 30) | SCRATCH)]),
        "misaligned": dict(ops=[("write", SCRATCH, 0x15), ("read", SCRATCH + 2)]),
        "burst_zero": dict(ops=[("write", SCRATCH, 0x16), ("burst", RAM, 0)]),
        "open_with_ops": dict(open=True, ops=[("write", SCRATCH, 0x17)]),
    }
    identities = {}
    for name, case in cases.items():
        word0 = case.get("word0")
        if word0 is None:
            word0 = MAGIC | (1 if case.get("open") else 0)
        identities[name] = script.request(A, 3, case["ops"], token=0 if case.get("open") else "a", word0=word0,
                                          open=bool(case.get("open")))
    # the refused number is still free
    valid = script.request(A, 3, [("read", SCRATCH)], token="a")
    second = read_counters(script, A, 4, "a")
    log = simulate("malformed", script)
    for name, identity in identities.items():
        reply = response(log, identity)
        assert reply.status == 1 and reply.results == [] and reply.executed == 0, (name, reply)
        assert reply.flags & 0x80
    assert read_data(response(log, valid)) == [0x12345678]
    assert writes(log) == []
    before, after = counters(log, first), counters(log, second)
    assert after["rejected_1"] == before["rejected_1"] + len(cases)
    assert after["requests_executed"] == before["requests_executed"] + 2


def test_r12_oversized_requests_give_one_error():
    script = NetScript()
    script.open(A, 1, "a")
    first = read_counters(script, A, 2, "a")
    burst = script.request(A, 3, [("write", SCRATCH, 0x21), ("burst", RAM, 512)], token="a")
    reads = script.request(A, 4, [("write", SCRATCH, 0x22)] + [("read", RAM + 4 * i) for i in range(182)],
                           token="a")
    over_by_one = script.request(A, 5, [("burst", RAM, 364)], token="a")
    exact_burst = script.request(A, 6, [("burst", RAM, 363)], token="a")
    exact_list = script.request(A, 7, [("read", RAM + 4 * i) for i in range(182)], token="a")
    second = read_counters(script, A, 8, "a")
    log = simulate("oversized", script)
    for identity in (burst, reads, over_by_one):
        reply = response(log, identity)
        assert reply.status == 2 and reply.results == [] and reply.executed == 0, reply
        assert len(log["responses"][identity]) == 1
    assert writes(log) == []
    reply = response(log, exact_burst)
    assert reply.status == 0 and len(reply.results) == 364 and reply.executed == 1
    reply = response(log, exact_list)
    assert reply.status == 0 and len(reply.results) == 364 and reply.executed == 182
    assert counters(log, second)["rejected_2"] == counters(log, first)["rejected_2"] + 3


def test_unmapped_pages_time_out_and_peer_in_reset():
    script = NetScript()
    script.open(A, 1, "a")
    first = script.request(A, 2, [("read", BUS_ERRORS)], token="a")
    timeouts = script.request(A, 3, [("read", UNMAPPED), ("write", UNMAPPED + 4, 5), ("burst", 0x3FFC, 3),
                                     ("read", BUS_ERRORS)], token="a", timeout_us=400)
    script.add("far_reset", 1)
    held = script.request(A, 4, [("read", STATUS), ("write", STATUS, 9), ("burst", STATUS, 2),
                                 ("read", BUS_ERRORS)], token="a")
    script.add("far_reset", 0)
    released = script.request(A, 5, [("read", STATUS)], token="a")
    script.add("preset_bus_errors", 0xFFFFFFFE)
    saturated = script.request(A, 6, [("read", UNMAPPED), ("read", UNMAPPED), ("read", BUS_ERRORS)], token="a",
                               timeout_us=400)
    log = simulate("timeouts", script)
    count = read_data(response(log, first))[0]
    reply = response(log, timeouts)
    assert reply.status == 0 and reply.executed == 4
    assert reply.results[:2] == [1, 0]
    assert reply.results[2] == 1
    assert reply.results[3] == 1 and reply.results[4] == 0 and reply.results[5:7] == [0, 0]
    assert reply.results[7:] == [0, count + 4], "each timeout counts once in bus_errors"
    reply = response(log, held)
    assert reply.results[0] == 2 and reply.results[2] == 0 and reply.results[3] == 2
    assert reply.results[6:] == [0, count + 4], "a read of a domain in reset is no timeout"
    assert read_data(response(log, released)) == [0xC0DE0010]
    assert response(log, saturated).results == [1, 0, 1, 0, 0, 0xFFFFFFFF], "bus_errors saturates"


def test_replay_rules_with_two_sources():
    script = NetScript()
    script.open(A, 10, "a")
    script.open(B, 100, "b")
    first = read_counters(script, A, 11, "a")
    write = script.request(A, 12, [("write", SCRATCH, 0x1111)], token="a")
    script.resend(write)
    changed = script.request(A, 12, [("write", SCRATCH, 0x2222)], token="a")
    skip = script.request(A, 14, [("write", RAM, 0xA14)], token="a")
    stale = script.request(A, 13, [("write", RAM, 0xA13)], token="a")
    half = script.request(A, 14 + 2**31, [("write", RAM, 0xAAAA)], token="a")
    wrong_token = script.request(B, 101, [("write", RAM, 0xB0)], token="a")
    no_entry = script.request(C, 1, [("write", RAM, 0xC0)], token="b")
    b_write = script.request(B, 102, [("write", RAM + 4, 0xB102)], token="b")
    a_read = script.request(A, 15, [("read", RAM + 4), ("read", RAM), ("read", SCRATCH)], token="a")
    reopen = script.open(A, 20, "a2")
    old_token = script.request(A, 21, [("write", RAM, 0xDEAD)], token="a")
    new_write = script.request(A, 21, [("write", RAM + 8, 0xA21)], token="a2")
    script.resend(reopen)
    script.resend(new_write)
    far = script.request(A, 21 + 2**31 - 1, [("read", RAM + 8)], token="a2")
    second = read_counters(script, B, 103, "b")
    log = simulate("replay", script)

    assert response(log, 1).token != response(log, 2).token
    assert response(log, write).status == 0
    assert log["responses"][write][0] == log["responses"][write][1], "a duplicate gets the cached response"
    assert [response(log, i).status for i in (changed, stale, half)] == [5, 5, 5]
    assert response(log, skip).status == 0
    assert response(log, wrong_token).status == 4 and response(log, no_entry).status == 3
    assert read_data(response(log, a_read)) == [0xB102, 0xA14, 0x1111]
    tokens = {response(log, 1).token, response(log, reopen).token}
    assert len(tokens) == 2 and 0 not in tokens
    assert response(log, old_token).status == 4
    assert log["responses"][reopen][1] == log["responses"][reopen][0]
    assert log["responses"][new_write][1] == log["responses"][new_write][0]
    assert read_data(response(log, far)) == [0xA21]
    written = [(address, data) for address, data in writes(log)]
    assert written.count((SCRATCH, 0x1111)) == 1 and (SCRATCH, 0x2222) not in written
    assert written.count((RAM + 8, 0xA21)) == 1
    assert not {0xA13, 0xAAAA, 0xB0, 0xC0, 0xDEAD} & {data for address, data in written}
    before, after = counters(log, first), counters(log, second)
    assert after["rejected_5"] - before["rejected_5"] == 3
    assert after["rejected_4"] - before["rejected_4"] == 2
    assert after["rejected_3"] - before["rejected_3"] == 1
    assert after["responses_resent"] - before["responses_resent"] in (2, 3)


def test_address_and_port_change():
    script = NetScript()
    script.open(A, 1, "a")
    first = read_counters(script, A, 2, "a")
    # the response to the write already leaves from the new port
    moved = script.request(A, 3, [("write", SCRATCH, 0x4444), ("read", SCRATCH), ("write", 0x200C, 0x5351)],
                           token="a", mode=1)
    script.add("unit_port", 0x5351)
    script.collect(moved)
    script.add("unit_port", 0x5350)
    old_port = script.request(A, 4, [("write", SCRATCH, 0x4445)], token="a", timeout_us=60)
    script.add("unit_port", 0x5351)
    new_port = script.request(A, 5, [("read", SCRATCH), ("write", 0x2008, UNIT_IP + 1)], token="a", mode=1)
    script.add("unit_ip", UNIT_IP + 1)
    script.collect(new_port)
    script.add("unit_ip", UNIT_IP)
    old_ip = script.request(A, 6, [("write", SCRATCH, 0x4446)], token="a", timeout_us=60)
    script.add("unit_ip", UNIT_IP + 1)
    second = read_counters(script, A, 7, "a")
    log = simulate("address_change", script)
    reply = response(log, moved)
    assert reply.status == 0 and reply.results == [0, 0, 0x4444, 0], "a read after a write in one request"
    assert old_port in log["none"] and old_ip in log["none"]
    assert read_data(response(log, new_port))[:1] == [0x4444]
    assert (SCRATCH, 0x4445) not in writes(log) and (SCRATCH, 0x4446) not in writes(log)
    assert counters(log, second)["rx_dropped"] >= counters(log, first)["rx_dropped"] + 2


def test_eviction_takes_least_recently_used():
    script = NetScript()
    ports = [40011, 40012, 40013, 40014]
    for number, port in enumerate(ports):
        script.open(port, 1, f"s{number}")
    # every source but the second is used again, so the second is the oldest
    for number in (0, 2, 3):
        script.request(ports[number], 2, [("read", SCRATCH)], token=f"s{number}")
    script.open(40015, 1, "s4")
    second = script.request(ports[1], 2, [("write", RAM, 0x51)], token="s1")
    others = [script.request(ports[number], 3, [("write", RAM + 4 * number, 0x50 + number)], token=f"s{number}")
              for number in (0, 2, 3)]
    newest = script.request(40015, 2, [("read", RAM)], token="s4")
    log = simulate("eviction", script)
    assert response(log, second).status == 3
    assert [response(log, identity).status for identity in others] == [0, 0, 0]
    assert response(log, newest).status == 0 and read_data(response(log, newest)) == [0x50]


def bridge_case(path):
    """script of a bridge case and the checks of its expectations"""
    case = yaml.safe_load(path.read_text())
    script = NetScript()
    ports = {"a": A, "b": B}
    fill = [40100 + i for i in range(4)]
    ids = {}
    checks = []
    answered = {}
    pending = None
    steps = case["steps"]
    for index, step in enumerate(steps):
        expect = step.get("expect", {})
        if "send" in step or "resend" in step:
            drop = step.get("drop_response", False)
            together = "back_to_back_with" in step or pending is not None
            mode = 1 if together else (2 if drop else 0)
            bind = expect.get("token") if isinstance(expect.get("token"), str) else None
            if "send" in step:
                send = step["send"]
                open_request = send.get("flags") == "open"
                token = send.get("token", 0)
                ops = [(op[0], op[1], op[2]) if op[0] == "write" else (op[0], op[1]) for op in send.get("ops", [])]
                identity = script.request(ports[send["source"]], send["seq"], ops, open=open_request, token=token,
                                          mode=mode, bind=bind, timeout_us=150)
                ids[send["id"]] = identity
            else:
                identity = ids[step["resend"]]
                script.resend(identity, mode=mode, bind=bind, timeout_us=150)
            if not drop:
                checks.append((identity, expect, answered.get(identity, 0)))
            answered[identity] = answered.get(identity, 0) + 1
            if "back_to_back_with" in step:
                pending = [identity]
            elif pending is not None:
                for waiting in pending + [identity]:
                    script.collect(waiting, timeout_us=150)
                pending = None
        elif "send_each" in step:
            send = step["send_each"]
            for number, port in enumerate(fill):
                if send.get("flags") == "open":
                    identity = script.request(port, send["seq"], open=True, bind=f"fill{number}")
                else:
                    ops = [tuple(op) for op in send["ops"]]
                    identity = script.request(port, send["seq"], ops, token=f"fill{number}")
                checks.append((identity, expect, 0))
                answered[identity] = 1
        elif step.get("wait") == "reset_released":
            script.add("wait_reset")
        else:
            raise ValueError(f"{path}: unknown step {step}")
    return script, ids, checks


def check_expectation(log, identity, expect, ids, tokens, occurrence):
    """expect of the answer to the occurrence-th send of a request whose answer was kept"""
    outcomes = log["outcomes"].get(identity, [])
    assert occurrence < len(outcomes), f"request {identity}: send {occurrence} has no outcome"
    replies = [outcomes[occurrence]] if outcomes[occurrence] is not None else []
    if "either" in expect:
        options = expect["either"]
        if not replies:
            assert "none" in options, f"request {identity}: no response"
            return
        reply = replies[-1]
        assert any(isinstance(option, dict) and reply.status == option["status"] for option in options)
        return
    if expect.get("none"):
        assert not replies, f"request {identity} was answered"
        return
    assert replies, f"request {identity} got no response"
    reply = replies[-1]
    allowed = expect.get("status", 0)
    allowed = allowed if isinstance(allowed, list) else [allowed]
    assert reply.status in allowed, f"request {identity}: status {reply.status}, expected {allowed}"
    name = expect.get("token")
    if isinstance(name, str):
        if name in tokens:
            assert reply.token == tokens[name], f"request {identity}: token {reply.token:08x}, {name} was " \
                                                f"{tokens[name]:08x}"
        else:
            assert reply.token not in tokens.values() and reply.token != 0
            tokens[name] = reply.token
    if "data" in expect:
        assert read_data(reply) == expect["data"], f"request {identity}: {read_data(reply)}"
    earlier = expect.get("same_as") or (expect.get("same_as_if_0") if reply.status == 0 else None)
    if earlier:
        first = log["dropped"].get(ids[earlier]) or log["responses"][ids[earlier]][0]
        assert reply == first, f"request {identity}: {reply.words} differs from the first answer {first.words}"


@pytest.mark.parametrize("path", sorted(PROTOCOL.glob("bridge_*.yaml")), ids=lambda p: p.stem)
def test_protocol_case(path):
    script, ids, checks = bridge_case(path)
    log = simulate(path.stem, script)
    tokens = {}
    for identity, expect, occurrence in checks:
        check_expectation(log, identity, expect, ids, tokens, occurrence)
        if expect.get("no_reset"):
            sent = log["sent"][identity][-1]
            assert all(cycle < sent for cycle in log["unit_resets"]), "the retried reset write reset again"
    if "reset" in path.stem:
        assert len(log["unit_resets"]) == 1


def stream_setup(script, port, seq, token):
    return script.request(port, seq, [("write", 0x2010, HOST_MAC >> 32), ("write", 0x2014, HOST_MAC & 0xFFFFFFFF),
                                      ("write", 0x2018, HOST_IP), ("read", 0x201C)], token=token)


def check_packets(headers, data, streamed, record_starts):
    """headers and data of the packets of one run from arm, against the words handed to the unit"""
    position = 0
    packets = [headers[i:i + 4] for i in range(0, len(headers), 4)]
    offset = 0
    for sequence, header in enumerate(packets):
        count = header[2] & 0xFFFF
        assert header[0] == 0x53440100, f"packet {sequence}: word 0 {header[0]:08x}"
        assert header[1] == sequence, f"packet {sequence}: sequence {header[1]}"
        assert header[3] == position, f"packet {sequence}: position {header[3]}, expected {position}"
        assert 1 <= count <= 364
        starts = [start - position for start in record_starts if position <= start < position + count]
        assert header[2] >> 16 == (starts[0] if starts else 0xFFFF), f"packet {sequence}: record offset"
        assert data[offset:offset + count] == streamed[position:position + count]
        offset += count
        position += count
    assert position == len(streamed)
    return packets


def records(count, length, tag):
    words, starts = [], []
    for record in range(count):
        starts.append(len(words))
        words += [(0x10 << 24) | length] + [((tag + record) << 16) | i for i in range(1, length)]
    return words, starts


def test_stream_packet_headers():
    script = NetScript()
    script.open(A, 1, "a")
    stream_setup(script, A, 2, "a")
    script.add("arm", 1)
    script.add("records", 20, 50, 0x100)
    script.add("records", 1, 900, 0x200)
    script.add("records", 3, 7, 0x300)
    # a register request while the stream is busy waits for at most one stream frame
    script.add("idle", 20)
    busy = script.request(A, 3, [("read", SCRATCH)], token="a")
    script.add("idle", 150)
    script.add("arm", 0)
    script.add("idle", 5)
    script.add("arm", 1)
    script.add("records", 2, 400, 0x400)
    script.add("idle", 150)
    sequence = script.request(A, 4, [("read", COUNTERS["stream_sequence"]), ("read", COUNTERS["stream_packets"])],
                              token="a")
    log = simulate("stream", script)
    first_words, first_starts = [], []
    for count, length, tag in ((20, 50, 0x100), (1, 900, 0x200), (3, 7, 0x300)):
        words, starts = records(count, length, tag)
        first_starts += [start + len(first_words) for start in starts]
        first_words += words
    second_words, second_starts = records(2, 400, 0x400)
    assert log["streamed"] == first_words + second_words
    headers, data = log["headers"], log["data"]
    # the second arm restarts the sequence and the position
    split = next(i for i in range(4, len(headers), 4) if headers[i + 1] == 0)
    first = check_packets(headers[:split], data[:len(first_words)], first_words, first_starts)
    second = check_packets(headers[split:], data[len(first_words):], second_words, second_starts)
    assert [header[2] & 0xFFFF for header in first][:-1] == [364] * (len(first) - 1)
    assert read_data(response(log, sequence))[0] == len(second)
    # the partial packet at the end of each run leaves 64 us after the last word, in sys_clk cycles
    for run_packets, end in ((len(first), len(first_words)), (len(first) + len(second), len(log["streamed"]))):
        waited = log["arrivals"][run_packets - 1] - log["streamed_cycles"][end - 1]
        assert 6400 <= waited <= 6400 + 2500, f"last packet {waited} cycles after the last word"
    sent = log["sent"][busy][0]
    assert log["answered"][busy][0] - sent < 4000, "the response waited more than 40 us behind the stream"


def test_ethernet_resets_alone():
    script = NetScript()
    script.open(A, 1, "a")
    stream_setup(script, A, 2, "a")
    script.add("arm", 1)
    script.add("records", 40, 100, 0x500)
    script.add("idle", 10)
    script.add("tx_reset", 30)
    script.add("idle", 5)
    during = script.request(A, 3, [("write", SCRATCH, 0x3333)], token="a", mode=1)
    script.add("idle", 5)
    script.add("tx_reset", 30)
    script.add("idle", 100)
    script.resend(during)
    script.add("rx_reset", 40)
    after_rx = script.request(A, 4, [("read", SCRATCH)], token="a")
    script.add("idle", 200)
    log = simulate("eth_resets", script)
    assert len(log["streamed"]) == 4000
    assert read_data(response(log, after_rx)) == [0x3333]
    assert writes(log).count((SCRATCH, 0x3333)) == 1
    # packets that left are whole and in order, and the position shows the gap that the reset left
    headers, data = log["headers"], log["data"]
    packets = [headers[i:i + 4] for i in range(0, len(headers), 4)]
    assert len(packets) >= 3 and packets[0][3] > 0, "the transmit reset discarded no packet"
    offset = 0
    for previous, packet in zip([None] + packets, packets):
        count = packet[2] & 0xFFFF
        if previous is not None:
            assert packet[1] == previous[1] + 1
            assert packet[3] == previous[3] + (previous[2] & 0xFFFF)
        assert data[offset:offset + count] == log["streamed"][packet[3]:packet[3] + count]
        offset += count
    assert packets[-1][3] + (packets[-1][2] & 0xFFFF) == 4000
    assert log["host"][2] >= 1, "no frame was cut on the wire"


def test_unit_reset_mid_stream():
    script = NetScript()
    script.open(A, 1, "a")
    stream_setup(script, A, 2, "a")
    script.add("arm", 1)
    script.add("records", 30, 100, 0x600)
    script.add("idle", 12)
    script.add("cut_frames", 1)
    reset = script.request(A, 3, [("write", RESET, 1)], token="a")
    script.add("arm", 0)
    script.add("wait_reset")
    script.add("cut_frames", 0)
    after = script.request(A, 4, [("read", SCRATCH), ("read", 0x2018)], token="a")
    stream_setup(script, A, 5, "a")
    script.add("idle", 100)
    script.add("arm", 1)
    script.add("idle", 150)
    log = simulate("unit_reset_stream", script)
    assert response(log, reset).status == 0 and len(log["unit_resets"]) == 1
    assert read_data(response(log, after)) == [0x12345678, 0], "settings return to their reset values"
    headers = log["headers"]
    packets = [headers[i:i + 4] for i in range(0, len(headers), 4)]
    restart = [index for index, packet in enumerate(packets) if packet[1] == 0 and packet[3] == 0]
    assert len(restart) == 2, f"stream numbering restarted {len(restart)} times"
    before = packets[:restart[1]]
    assert [packet[1] for packet in before] == list(range(len(before)))
    assert len(log["streamed"]) == 3000
    # the words left after the reset go out from position 0 of the new run
    tail = packets[restart[1]:]
    assert sum(packet[2] & 0xFFFF for packet in tail) + sum(packet[2] & 0xFFFF for packet in before) <= 3000


class ReplayModel:
    """the replay rules of Data formats, Sessions and replay, for sources that never outnumber the table"""

    def __init__(self):
        self.entries = {}
        self.fresh = 0

    def open(self, source, seq):
        entry = self.entries.get(source)
        if entry and entry["open"] == seq:
            return 0, entry["token"], None
        self.fresh += 1
        token = f"fresh{self.fresh}"
        self.entries[source] = {"token": token, "open": seq, "last": seq, "content": None, "answer": None}
        return 0, token, None

    def request(self, source, token, seq, content, identity):
        entry = self.entries.get(source)
        if entry is None:
            return 3, None
        if token != entry["token"]:
            return 4, None
        distance = (seq - entry["last"]) % 2**32
        if distance == 0:
            if entry["content"] == content and entry["answer"] is not None:
                return 0, entry["answer"]
            return 5, None
        if distance >= 2**31:
            return 5, None
        entry.update(last=seq, content=content, answer=identity)
        return 0, "executed"


def test_replay_rules_random_against_a_model():
    rng = random.Random(2024)
    model = ReplayModel()
    script = NetScript()
    ports = [40021, 40022, 40023, 40024]
    state = {port: {"seq": 1000 * (i + 1), "token": None, "opens": [], "sent": []} for i, port in enumerate(ports)}
    expected = {}
    slot_of_token = {}
    value = 0x7000
    for step in range(160):
        port = rng.choice(ports)
        source = state[port]
        choice = rng.random()
        if source["token"] is None or choice < 0.08:
            source["seq"] += 1
            name = f"p{port}_{len(source['opens'])}"
            identity = script.request(port, source["seq"], open=True, bind=name)
            status, token, _ = model.open(port, source["seq"])
            slot_of_token.setdefault(token, name)
            source["opens"].append((identity, source["seq"], token))
            source["token"] = token
            expected[identity] = ("open", token)
        elif choice < 0.14 and source["opens"]:
            identity, seq, _ = rng.choice(source["opens"])
            status, token, _ = model.open(port, seq)
            name = slot_of_token.setdefault(token, f"late{identity}_{step}")
            script.resend(identity, bind=name)
            expected[(identity, step)] = ("reopen", token)
            source["token"] = token
        elif choice < 0.30 and source["sent"]:
            # a late copy carries the token it was sent with
            identity, seq, content, token = rng.choice(source["sent"][-4:])
            script.resend(identity)
            status, answer = model.request(port, token, seq, content, identity)
            expected[(identity, step)] = ("resend", status, answer)
        else:
            kind = rng.random()
            if kind < 0.1:
                seq = (source["seq"] + rng.choice([0, 2**31, 2**31 + 5, 2**32 - 1])) % 2**32
            elif kind < 0.15:
                seq = (source["seq"] + 2**31 - 1) % 2**32
                source["seq"] = seq
            else:
                source["seq"] = (source["seq"] + rng.choice([1, 1, 1, 2, 7])) % 2**32
                seq = source["seq"]
            value += 1
            content = value
            token = source["token"]
            wrong = rng.random() < 0.05
            identity = script.request(port, seq, [("write", RAM + 4 * ports.index(port), value)],
                                      token=0x5A5A5A5A if wrong else slot_of_token[token])
            status, answer = model.request(port, "wrong" if wrong else token, seq, content, identity)
            source["sent"].append((identity, seq, content, "wrong" if wrong else token))
            expected[identity] = ("request", status, answer, value)
    log = simulate("replay_random", script, limit_us=60000)

    tokens = {}
    executed_values = []
    for key, expectation in expected.items():
        if isinstance(key, tuple):
            identity, step = key
            replies = log["responses"][identity]
            reply = replies[len([k for k in expected if isinstance(k, tuple) and k[0] == identity and k[1] <= step])]
        else:
            identity = key
            reply = log["responses"][identity][0]
        if expectation[0] in ("open", "reopen"):
            token = expectation[1]
            assert reply.status == 0
            if token in tokens:
                assert reply.token == tokens[token], f"request {identity}: token {reply.token:08x}"
            else:
                assert reply.token != 0 and reply.token not in tokens.values()
                tokens[token] = reply.token
        elif expectation[0] == "resend":
            status, answer = expectation[1], expectation[2]
            assert reply.status == status, f"resend of {identity}: status {reply.status}, expected {status}"
            if status == 0:
                assert reply == log["responses"][answer][0], f"resend of {identity} is not the cached answer"
        else:
            status, answer, value = expectation[1], expectation[2], expectation[3]
            assert reply.status == status, f"request {identity}: status {reply.status}, expected {status}"
            if answer == "executed":
                executed_values.append(value)
            elif status == 0:
                assert reply == log["responses"][answer][0]
    written = sorted(data for address, data in writes(log) if RAM <= address < RAM + 16)
    assert written == sorted(executed_values), "executed writes differ from the model"
    assert len(executed_values) > 40 and len(tokens) > 4


HOST_CHECKS = {
    "ip_checksum": "IPv4 header",
    "udp_checksum": "checksum 0001",
    "wrong_mac": "not to the host",
    "bad_fcs": "bad FCS",
    "short": "shorter than 64",
    "gap": "inter-frame gap",
    "preamble": "without 7 preamble bytes",
    "window": "after the TXC edge",
}


def host_binary():
    sources = netlib.models() + [netlib.HERE / "tb_host_model.sv"]
    name = "test_shell/host_model" + ("_copy" if "SHELL_TEST_MODELS" in os.environ else "")
    with netlib.build_lock(name):
        return verilator_build(name, "tb_host_model", sources, flags=["--timescale", "1ns/1ps"])


def test_host_model_frames_and_arp():
    run(host_binary(), ["case=good"])


def host_icarus():
    sources = netlib.models()[2:] + [netlib.HERE / "tb_host_model.sv"]
    name = "test_shell/host_model_icarus" + ("_copy" if "SHELL_TEST_MODELS" in os.environ else "")
    with netlib.build_lock(name):
        return icarus_build(name, "tb_host_model", sources)


@pytest.mark.parametrize("case", ["good", "ip_checksum", "window"])
def test_host_model_in_icarus(case):
    if case == "good":
        run(host_icarus(), ["case=good"], icarus=True)
    else:
        result = subprocess.run(["vvp", "-n", str(host_icarus()), f"+case={case}"], capture_output=True, text=True,
                                timeout=60)
        assert HOST_CHECKS[case] in result.stdout and "TEST PASSED" not in result.stdout


@pytest.mark.parametrize("case", sorted(HOST_CHECKS))
def test_host_model_reports_each_bad_frame(case):
    result = subprocess.run([str(host_binary()), f"+case={case}"], capture_output=True, text=True, timeout=60)
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    assert any(HOST_CHECKS[case] in line for line in errors), "\n".join(errors) or "no ERROR line"
    assert "TEST PASSED" not in result.stdout


def test_stale_frame_end_after_a_unit_reset():
    """the parse reads one word past every frame. The 19-word request before the reset leaves its last word
    just past the second 18-word request after it, which must not end that request a second time"""
    script = NetScript()
    script.open(A, 1, "a")
    script.request(A, 2, [("read", SCRATCH), ("write", RAM, 0x5A5A)], token="a")
    reset = script.request(A, 3, [("write", RESET, 1)], token="a")
    script.add("wait_reset")
    after = [script.request(A, 4 + i, [("read", RAM)], token="a", timeout_us=50) for i in range(4)]
    log = simulate("stale_frame_end", script)
    assert response(log, reset).status == 0 and len(log["unit_resets"]) == 1
    assert [response(log, identity).status for identity in after] == [0] * 4
