import pytest

from toplib import NO_WAIT, OPTIONAL, Script, address, quiet_stimulus, read_op, reset_value, simulate

MAGIC = address("ident", "magic")
RX_DROPPED = address("net", "rx_dropped")
SCRATCH = address("ident", "scratch")

# read counts of request bursts that fill the receive buffer to its last words
BURSTS = {
    "long": [26, 50, 38, 55, 5, 14, 17, 5, 60, 3, 1, 30, 52, 37, 36, 47, 48, 37, 14, 50, 55, 53, 55, 12, 59, 30, 59,
             28, 18, 45, 50, 52, 51, 58],
    "short": [23, 17, 22, 23, 26, 43, 4, 23, 30, 56, 46, 8, 39, 38],
}


def sequence_numbers(log):
    return {tag: number for tag, (_, _, number) in log.sent.items()}


def answers(log, number):
    return [words for _, _, words in log.arrivals if len(words) >= 4 and words[2] == number and not words[0] & 1]


@pytest.mark.parametrize("burst", sorted(BURSTS))
def test_burst_requests_are_answered_or_counted(burst):
    """Interface, Register protocol: every request of a back-to-back burst is answered, or dropped with the
    receive buffer full and counted in rx_dropped, and the unit answers normally once the burst is over"""
    counts = BURSTS[burst]
    s = Script()
    s.wait_us(15)
    s.open()
    before = s.read(RX_DROPPED)
    sent = [s.request(read_op(MAGIC) * n, flags=NO_WAIT, prefix="burst") for n in counts]
    s.wait_us(300)
    idle = [s.request(read_op(SCRATCH) + read_op(RX_DROPPED), flags=OPTIONAL, timeout_us=100) for _ in range(3)]
    log = simulate(f"receive_burst_{burst}", s, quiet_stimulus())

    numbers = sequence_numbers(log)
    found = {tag: answers(log, numbers[tag]) for tag in sent}
    missing = [tag for tag in sent if not found[tag]]
    answered = [tag for tag in idle if tag not in log.silences]
    assert answered == idle, (f"{len(idle) - len(answered)} of {len(idle)} requests sent 300 us after the burst "
                              f"got no answer, {len(sent) - len(missing)} of {len(sent)} of the burst answered")

    magic = reset_value("ident", "magic")
    for tag, n in zip(sent, counts):
        assert len(found[tag]) <= 1, f"{tag} answered {len(found[tag])} times"
        if found[tag]:
            words = found[tag][0]
            assert words[3] == n, f"{tag} of {n} reads: status and count {words[3]:08x}"
            assert words[4:] == [0, magic] * n, f"{tag} of {n} reads: wrong results"
    dropped = [log.value(tag, 1) - log.value(before) for tag in idle]
    assert dropped[0] == len(missing), (f"{len(sent) - len(missing)} of {len(sent)} requests answered, "
                                        f"rx_dropped counted {dropped[0]}")
    assert dropped == [dropped[0]] * len(idle), f"requests to the idle unit dropped, rx_dropped {dropped}"
    for tag in idle:
        assert log.value(tag, 0) == reset_value("ident", "scratch"), tag
