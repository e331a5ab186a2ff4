import os
import pathlib
import random
from dataclasses import dataclass

import pytest

from simlib import ROOT, run, verilator_build

HERE = pathlib.Path(__file__).resolve().parent
WORK = ROOT / "build" / "test_shell" / "stream"

# payload header and data words of a stream packet follow the Ethernet, IPv4 and UDP headers
PAYLOAD_START = 11
MAGIC = 0x53440100
MOST_WORDS = 364
NO_RECORD = 0xFFFF


def build():
    rtl = pathlib.Path(os.environ.get("SHELL_TEST_RTL") or ROOT / "rtl")
    sources = [rtl / "net" / "net_pkg.sv", rtl / "net" / "net_stream.sv", HERE / "tb_stream.sv"]
    return verilator_build("test_shell/stream", "tb_stream", sources, flags=["--timescale", "1ns/1ps"])


@dataclass
class Packet:
    sequence: int
    offset: int
    position: int
    data: list


def decode(frame):
    """one committed frame as Data formats, Stream packets gives it"""
    words = [word & 0xFFFFFFFF for word in frame]
    assert len(words) > PAYLOAD_START + 4, f"frame of {len(words)} words"
    magic, sequence, counts, position = words[PAYLOAD_START:PAYLOAD_START + 4]
    assert magic == MAGIC, f"payload word 0 {magic:08x}"
    count = counts & 0xFFFF
    assert 1 <= count <= MOST_WORDS, f"packet of {count} words"
    assert len(words) == PAYLOAD_START + 4 + count, f"frame of {len(words)} words for {count} data words"
    assert all(word >> 34 == 0 for word in frame[:-1]) and frame[-1] >> 34 == 1, "end flag"
    return Packet(sequence, counts >> 16, position, words[PAYLOAD_START + 4:])


def record_length(word):
    kind, length = word >> 24, word & 0xFFFFFF
    if kind in (0x02, 0x20):
        return 4
    if kind in (0x01, 0x10, 0x21):
        assert length >= 1, f"record {word:08x} without a length"
        return length
    raise AssertionError(f"unknown record type in {word:08x}")


def record_starts(words):
    starts, index = [], 0
    while index < len(words):
        starts.append(index)
        index += record_length(words[index])
    assert index == len(words), "the last record is cut"
    return starts


def list_event(channel, time):
    return [0x20 << 24 | channel << 20 | (time >> 32 & 0xFFFF), time & 0xFFFFFFFF, 1000 + channel << 16, 0]


def histogram(channel):
    return [0x21 << 24 | 2050, channel << 28] + [(channel * 977 + i * 13) % 300 for i in range(2048)]


def waveform(samples, tag):
    length = 4 + 3 + samples // 2
    return [0x10 << 24 | length, tag, 1 << 16, tag * 40] + [0, 0, 0] + [tag << 16 | i for i in range(samples // 2)]


def epoch_marker(epoch):
    return [0x02 << 24 | 4, epoch, 1 << 16, 0]


class Stream:
    def __init__(self):
        self.words = []
        self.arms = []

    def add(self, *records):
        for record in records:
            self.words += record

    def arm(self, at, delay=0, loose=False):
        """arm after at words and delay cycles; the source holds back meanwhile unless loose"""
        self.arms.append((at, delay, int(loose)))


def simulate(name, stream, seed=1):
    binary = build()
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"seed {seed:x}"] + [f"word {word:08x}" for word in stream.words]
    lines += [f"arm {at:x} {delay} {loose}" for at, delay, loose in sorted(stream.arms)]
    (folder / "script.txt").write_text("\n".join(lines) + "\n")
    run(binary, [f"script={folder / 'script.txt'}", f"log={folder / 'run.log'}"], cwd=folder, timeout=120)
    frames, splits, accepted = [], [], None
    for line in (folder / "run.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "frame":
            frames.append([int(word, 16) for word in fields[2:]])
        elif fields[0] == "arm":
            splits.append(int(fields[1]))
        elif fields[0] == "accepted":
            accepted = int(fields[1])
    assert accepted == len(stream.words), f"{accepted} of {len(stream.words)} words taken"
    assert len(splits) == len(stream.arms), f"{len(splits)} of {len(stream.arms)} arms"
    return [decode(frame) for frame in frames], splits


def check_stream(packets, splits, words):
    """numbering restarts at every arm, no packet spans an arm, and every record offset is that of the first
    record starting in the packet; returns the packets of each run from an arm, by the index of its first word"""
    starts = set(record_starts(words))
    runs = {}
    first, previous = 0, None
    for packet in packets:
        count = len(packet.data)
        inside = [split for split in splits if first < split < first + count]
        assert not inside, f"packet at word {first} spans the arm at word {inside[0]}"
        if previous is None or first in splits:
            sequence, position = 0, 0
            runs[first] = []
        else:
            sequence, position = previous.sequence + 1, previous.position + len(previous.data)
        where = f"packet at word {first} (sequence {packet.sequence})"
        assert packet.sequence == sequence, f"{where}: sequence, expected {sequence}"
        assert packet.position == position, f"{where}: position {packet.position}, expected {position}"
        offsets = [index for index in range(count) if first + index in starts]
        expected = offsets[0] if offsets else NO_RECORD
        assert packet.offset == expected, f"{where}: record offset {packet.offset:#x}, expected {expected:#x}"
        assert packet.data == words[first:first + count], f"{where}: data"
        runs[max(runs)].append(packet)
        first += count
        previous = packet
    assert first == len(words), f"{first} of {len(words)} words streamed"
    return runs


def test_rearm_while_histograms_drain():
    """two histogram dumps streaming, re-arm after 1,643 of the first record's 2,050 words"""
    stream = Stream()
    stream.add(*(list_event(channel % 16, 5000 + 37 * channel) for channel in range(40)))
    dump = len(stream.words)
    stream.add(histogram(0), histogram(1))
    stream.arm(dump + 1643)
    stream.add(epoch_marker(7), *(list_event(channel, 90 + channel) for channel in range(16)))
    packets, splits = simulate("histograms", stream)
    runs = check_stream(packets, splits, stream.words)
    assert [packet.offset for packet in runs[dump + 1643][:2]] == [NO_RECORD, 43]


# a waveform event of 110 samples has 62 words and is followed by list-mode events
@pytest.mark.parametrize("name, offset", [("at_record_start", 0), ("after_header", 1), ("before_last_word", 61),
                                          ("inside_list_event", 64)])
def test_rearm_at_record_edges(name, offset):
    stream = Stream()
    stream.add(*(waveform(110, tag) for tag in range(12)))
    middle = len(stream.words)
    stream.add(waveform(110, 12))
    stream.add(*(list_event(channel, channel) for channel in range(8)))
    stream.add(*(waveform(110, tag) for tag in range(13, 16)))
    stream.arm(middle + offset)
    packets, splits = simulate(name, stream, seed=0x5A5A + offset)
    check_stream(packets, splits, stream.words)


def test_rearm_twice_and_while_idle():
    """two arms with no word between them, a third shortly after, and one while the source pauses inside a record
    after the packet holding its first words has left"""
    stream = Stream()
    stream.add(histogram(2))
    stream.arm(700)
    stream.arm(700)
    stream.arm(705)
    stream.arm(1500, delay=2500)
    stream.add(histogram(3), epoch_marker(1))
    packets, splits = simulate("twice_and_idle", stream, seed=0x1234)
    runs = check_stream(packets, splits, stream.words)
    assert sorted(runs) == [0, 700, 705, 1500]


@pytest.mark.parametrize("seed", [11, 12, 13])
def test_rearm_at_random_points(seed):
    generator = random.Random(seed)
    stream = Stream()
    for index in range(60):
        choice = generator.random()
        if choice < 0.6:
            stream.add(list_event(generator.randrange(16), generator.randrange(1 << 48)))
        elif choice < 0.9:
            stream.add(waveform(2 * generator.randrange(1, 300), index))
        elif choice < 0.95:
            stream.add(epoch_marker(index))
        else:
            length = generator.randrange(1, 20)
            stream.add([0x01 << 24 | length] + [0xDEAD0000] * (length - 1))
    for at in generator.sample(range(1, len(stream.words)), 6):
        stream.arm(at, delay=generator.choice([0, 0, 3, 250, 1800]), loose=generator.random() < 0.5)
    packets, splits = simulate(f"random_{seed}", stream, seed=seed)
    check_stream(packets, splits, stream.words)
