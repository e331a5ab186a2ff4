import random

import pytest

from simlib import run
from test_stream_rearm import (NO_RECORD, WORK, build, decode, epoch_marker, histogram, list_event, record_starts,
                               waveform)


def resume_after(words, at):
    """the first record start at or after a cut, where the event buffer goes on"""
    return next((start for start in record_starts(words) if start >= at), len(words))


def simulate(name, words, cuts, seed=1):
    """cuts are (index, cycles down); the words from the index to the next record start are dropped"""
    binary = build()
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    plan = [(at, resume_after(words, at), down) for at, down in cuts]
    lines = [f"seed {seed:x}"] + [f"word {word:08x}" for word in words]
    lines += [f"cut {at:x} {resume} {down}" for at, resume, down in plan]
    (folder / "script.txt").write_text("\n".join(lines) + "\n")
    run(binary, [f"script={folder / 'script.txt'}", f"log={folder / 'run.log'}"], cwd=folder, timeout=120)
    frames, seen = [], []
    for line in (folder / "run.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "frame":
            frames.append([int(word, 16) for word in fields[2:]])
        elif fields[0] == "cut":
            seen.append((int(fields[1]), int(fields[2])))
    assert seen == [(at, resume) for at, resume, _ in plan], f"cuts applied {seen}"
    return [decode(frame) for frame in frames], plan


def host_records(packets):
    """records as a host takes them that treats a numbering gap, or a record offset other than the end of the
    record in progress, as a loss"""
    records, pending, synced, expected = [], [], True, (0, 0)
    for packet in packets:
        data = packet.data
        if (packet.sequence, packet.position) != expected:
            pending, synced = [], False
        expected = (packet.sequence + 1, packet.position + len(data))
        if synced and pending:
            remaining = record_length(pending[0]) - len(pending)
            boundary = remaining if remaining < len(data) else NO_RECORD
        else:
            boundary = 0
        if synced and packet.offset != boundary:
            pending, synced = [], False
        if not synced:
            if packet.offset == NO_RECORD:
                continue
            data, synced = data[packet.offset:], True
        pending += data
        while pending and len(pending) >= record_length(pending[0]):
            length = record_length(pending[0])
            records.append(pending[:length])
            pending = pending[length:]
    return records


def record_length(word):
    kind, length = word >> 24, word & 0xFFFFFF
    return 4 if kind in (0x02, 0x20) else max(length, 1) if kind in (0x01, 0x10, 0x21) else 1


def check_cuts(packets, plan, words):
    """consecutive numbering, each packet a run of source words on one side of every cut, offsets at record
    starts, a record first after every cut, and a host that loses no whole record and takes no cut one"""
    starts = set(record_starts(words))
    cut_points = [at for at, _, _ in plan]
    dropped = set()
    for at, resume, _ in plan:
        dropped.update(range(at, resume))
    sequence, position, last = 0, 0, -1
    firsts = []
    for packet in packets:
        where = f"packet {packet.sequence}"
        assert (packet.sequence, packet.position) == (sequence, position), \
            f"{where} at position {packet.position}, expected {sequence} at {position}"
        count = len(packet.data)
        first = next((first for first in range(last + 1, len(words) - count + 1)
                      if words[first] == packet.data[0] and words[first:first + count] == packet.data
                      and not dropped & set(range(first, first + count))), None)
        assert first is not None, f"{where}: its words are no run of the source after word {last}"
        assert not [at for at in cut_points if first < at < first + count], f"{where} spans a cut"
        offsets = [index for index in range(count) if first + index in starts]
        assert packet.offset == (offsets[0] if offsets else NO_RECORD), f"{where}: record offset {packet.offset:#x}"
        if any(last < at <= first for at in cut_points):
            assert packet.offset == 0, f"{where}, the first after a cut, starts inside a record"
        firsts.append(first)
        sequence, position, last = sequence + 1, position + count, first + count - 1

    sent = set()
    for first, packet in zip(firsts, packets):
        sent.update(range(first, first + len(packet.data)))
    ordered = sorted(starts) + [len(words)]
    whole = [words[start:end] for start, end in zip(ordered, ordered[1:]) if set(range(start, end)) <= sent]
    assert host_records(packets) == whole, "the host's records differ from the whole records sent"
    return whole


def mixed_records(generator, count):
    words = []
    for index in range(count):
        choice = generator.random()
        if choice < 0.55:
            words += list_event(generator.randrange(16), generator.randrange(1 << 48))
        elif choice < 0.85:
            words += waveform(2 * generator.randrange(1, 300), index)
        elif choice < 0.9:
            words += histogram(generator.randrange(16))
        elif choice < 0.95:
            words += epoch_marker(index)
        else:
            length = generator.randrange(1, 20)
            words += [0x01 << 24 | length] + [0xDEAD0000] * (length - 1)
    return words


def test_cut_inside_a_histogram_and_at_a_record_start():
    """the histogram cut after 100 words is lost, and so is the packet in preparation at each cut"""
    words = [word for channel in range(200) for word in list_event(channel % 16, 4000 + channel)]
    inside = len(words) + 100
    words += histogram(4) + waveform(200, 1)
    boundary = len(words)
    words += [word for channel in range(200) for word in list_event(channel % 16, 9000 + channel)]
    packets, plan = simulate("cut_histogram", words, [(inside, 30), (boundary, 5)])
    whole = check_cuts(packets, plan, words)
    assert histogram(4) not in whole
    assert list_event(0, 4000) in whole and list_event(199 % 16, 9199) in whole


def test_cut_twice_in_a_row():
    """a second cut two words after the first resumes, and a third at the same word as the second"""
    words = [word for tag in range(6) for word in waveform(110, tag)]
    first = 62 * 2 + 30
    words += [word for channel in range(50) for word in list_event(channel % 16, channel)]
    second = resume_after(words, first) + 2
    packets, plan = simulate("cut_twice", words, [(first, 12), (second, 1), (resume_after(words, second), 40)],
                             seed=0x77)
    check_cuts(packets, plan, words)


@pytest.mark.parametrize("seed", [21, 22, 23])
def test_cut_at_random_points(seed):
    generator = random.Random(seed)
    words = mixed_records(generator, 80)
    cuts, resume = [], 0
    for at in sorted(generator.sample(range(1, len(words)), 6)):
        if at >= resume:
            cuts.append((at, generator.choice([1, 3, 20, 400])))
            resume = resume_after(words, at)
    packets, plan = simulate(f"cut_random_{seed}", words, cuts, seed=seed)
    check_cuts(packets, plan, words)
