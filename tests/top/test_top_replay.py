import pytest

from toplib import HOST_PORT, Script, address, quiet_stimulus, read_op, reset_value, simulate, write_op

SECOND_PORT = 0x4002
SCRATCH = address("ident", "scratch")
UNIT_RESET = address("ident", "reset")
STALE = 5


def exchange(number):
    """reads the scratch register and leaves a value of its own, so the reads show the order of execution"""
    return read_op(SCRATCH) + write_op(SCRATCH, 0x5EC00000 | number)


def replay_script():
    s = Script()
    s.wait_us(15)
    s.open(HOST_PORT)
    s.open(SECOND_PORT)
    ports = {"a": HOST_PORT, "b": SECOND_PORT}
    kept = {}
    for number in range(1, 7):
        for side in "ab":
            name = f"{side}{number}"
            words = read_op(SCRATCH) + write_op(UNIT_RESET, 1) if name == "a5" else exchange(0x100 * number + ord(side))
            kept[name] = s.keep(words, port=ports[side], prefix=f"keep_{name}_")
    kept["a7"] = s.keep(read_op(SCRATCH), port=HOST_PORT, prefix="keep_a7_")

    # numbers are per source, so both first requests execute
    order = ["a1", "b1"]
    # a copy right behind its original, and two of one source reordered
    order += ["a2", "a2", "b3", "b2"]
    # a delayed original after a later number, and a delayed copy
    order += ["a4", 20, "a3", "a4"]
    # a copy of an older request, then a copy of the last one
    order += ["b1", "b4", 5, "b4"]
    # the unit reset, with the other source's request right behind it on the wire
    order += ["a5", "b5", 30]
    # retries after the reset, then a late copy of the reset write before a read
    order += ["a5", "b5", 10, "a6", "b6", 10, "a5", 20, "a7", 40]
    for step in order:
        if isinstance(step, int):
            s.wait_us(step)
        else:
            s.send(kept[step])
    return s, kept, order


@pytest.fixture(scope="module")
def replay_run():
    script, kept, order = replay_script()
    log = simulate("replay", script, quiet_stimulus())
    return log, kept, order


def sends(log):
    result = []
    for line in log.text.splitlines():
        parts = line.split()
        if parts and parts[0] == "sent" and parts[1].startswith("keep_"):
            result.append((parts[1].split("_")[1], int(parts[2]), int(parts[3]), int(parts[4])))
    return result


def expected_outcomes(sent, dropped):
    """the replay rules of the specification applied in arrival order: per source the last executed number and
    its request, one scratch register shared by both, and the sends in dropped lost to the unit reset"""
    scratch = reset_value("ident", "scratch")
    last = {}
    outcomes = []
    for index, (name, time, port, number) in enumerate(sent):
        if index in dropped:
            outcomes.append((name, "dropped", None))
            continue
        entry = last.get(port)
        distance = (number - entry[0]) % (1 << 32) if entry else 1
        if distance == 0 and entry[1] == name:
            outcomes.append((name, "cached", None))
        elif distance == 0 or distance >= 1 << 31:
            outcomes.append((name, "stale", None))
        else:
            last[port] = (number, name)
            outcomes.append((name, "executed", scratch))
            if name == "a5":
                scratch = reset_value("ident", "scratch")
            elif name != "a7":
                scratch = 0x5EC00000 | 0x100 * int(name[1]) + ord(name[0])
    return outcomes


def compare(log, sent, outcomes):
    """the responses that arrived after the first send, in order, against the outcomes"""
    first = sent[0][1]
    arrivals = [(port, words) for port, time, words in log.arrivals if time > first]
    wanted = [(name, kind, value) for name, kind, value in outcomes if kind != "dropped"]
    problems = []
    if len(arrivals) != len(wanted):
        problems.append(f"{len(arrivals)} responses, the rules give {len(wanted)}")
    executed = {}
    numbers = {name: (port, number) for name, time, port, number in sent}
    for (port, words), (name, kind, value) in zip(arrivals, wanted):
        where = f"response to {name} ({kind})"
        if (port, words[2]) != numbers[name]:
            problems.append(f"{where}: port {port} number {words[2]:x}, expected {numbers[name]}")
            continue
        status, results = words[3] >> 16, words[4:]
        if kind == "executed":
            want = [0, value] if name == "a7" else [0, value, 0]
            if status != 0 or results != want:
                problems.append(f"{where}: status {status}, results {[hex(w) for w in results]}, expected "
                                f"{[hex(w) for w in want]}")
            executed[name] = words
        elif kind == "cached":
            if words != executed.get(name):
                problems.append(f"{where}: differs from the response of its execution")
        elif status != STALE or results:
            problems.append(f"{where}: status {status} with {len(results)} results, expected status {STALE}")
    return problems


def test_replay_rules_with_reordering_hosts(replay_run):
    """R5: duplicated, delayed and reordered requests of two sources, with a unit reset among them"""
    log, kept, order = replay_run
    sent = sends(log)
    assert [name for name, *_ in sent] == [step for step in order if isinstance(step, str)]
    # the other source's request behind the reset write is dropped if it arrived while the reset was pending,
    # and executes normally otherwise
    behind = next(i for i, (name, *_) in enumerate(sent) if name == "b5")
    trials = {}
    for dropped in (set(), {behind}):
        outcomes = expected_outcomes(sent, dropped)
        trials[len(dropped)] = compare(log, sent, outcomes), outcomes
    problems, outcomes = min(trials.values(), key=lambda trial: len(trial[0]))
    assert not problems, "\n".join(problems)

    # copies of a2, a4, b4 and the reset write are answered from the cache, the late b2 and a3, the copy of b1 and
    # the last copy of the reset write, older than a6 by then, get the stale status
    kinds = [kind for _, kind, _ in outcomes]
    assert kinds.count("cached") >= 4 and kinds.count("stale") == 4
    # the reset took effect after its response, once: the first request that executed after it read the reset
    # value, and the last copy of the reset write did not clear the value left before it
    after = [value for name, kind, value in outcomes if kind == "executed" and name in ("b5", "a6")]
    assert after[0] == reset_value("ident", "scratch")
    assert outcomes[-1] == ("a7", "executed", 0x5EC00000 | 0x600 + ord("b"))
