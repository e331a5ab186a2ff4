import os
import shutil

import pytest

from simlib import ROOT, SimError, run, verilator_build
from pulselib import HERE, RTL, build_lock, workdir

# a fault planted in the checker's expectation, to see each check fail once
FAULT = os.environ.get("PULSE_MERGE_FAULT", "")


def build():
    sources = [RTL / "common" / "reset_sync.sv", RTL / "common" / "toggle_xfer.sv", RTL / "common" / "async_fifo.sv",
               RTL / "common" / "async_fifo_ebr.sv", RTL / "pulse" / "pulse_side_merge.sv",
               RTL / "pulse" / "pulse_listmode.sv", ROOT / "tests" / "wave" / "producer_sink.sv",
               HERE / "tb_pulse_merge.sv"]
    with build_lock("merge"):
        return verilator_build("test_pulse/merge", "tb_pulse_merge", sources, flags=["--timescale", "1ns/1ps"])


def expected_record(channel, words):
    """the record that the producer writes for an event sent by a channel"""
    first, second, third, fourth = words
    stamp = ((first & 0xFFFF) << 32 | second) + (16 if first >> 16 & 1 else 0) - (25 if FAULT == "lag" else 26)
    stamp %= 1 << 48
    return [0x20 << 24 | channel << 20 | first & 0xE0000 | stamp >> 32, stamp & 0xFFFFFFFF, third, fourth]


def parse_sources(path):
    offered, resets, counts = [[] for _ in range(16)], [], None
    starts = {}
    for line in path.read_text().splitlines():
        word = line.split()
        if word[0] == "offer":
            value = int(word[2], 16)
            offered[int(word[1])].append((float(word[3]), [value >> 96 & 0xFFFFFFFF, value >> 64 & 0xFFFFFFFF,
                                                           value >> 32 & 0xFFFFFFFF, value & 0xFFFFFFFF]))
        elif word[0] == "reset" and word[2] == "start":
            starts[word[1]] = float(word[3])
        elif word[0] == "reset" and word[2] == "end":
            resets.append((word[1], starts.pop(word[1]), float(word[3])))
        elif word[0] == "counts":
            counts = [int(w) for w in word[1:]]
    return offered, resets, counts


def parse_sink(path):
    """whole records with the time of their grant, and the records cut by an abort"""
    records, cut, current = [], [], None
    for line in path.read_text().splitlines():
        word = line.split()
        if word[0] == "grant":
            if current is not None:
                raise AssertionError(f"a grant at {word[2]} inside the record granted at {current[0]}")
            current = (float(word[2]), int(word[1]), [])
        elif word[0] == "abort":
            if current is not None:
                cut.append((float(word[2]), len(current[2])))
                current = None
        elif word[0] == "refuse":
            raise AssertionError("a request was refused, which this testbench never does")
        else:
            if current is None:
                raise AssertionError(f"word {word[0]} outside a record")
            current[2].append(int(word[0], 16))
            if len(current[2]) == current[1]:
                records.append((current[0], current[2]))
                current = None
    if current is not None:
        raise AssertionError(f"the record granted at {current[0]} never ended")
    return records, cut


def explained(time, later, resets):
    """an event made at time and not written before later can be lost only to a reset between the two"""
    return any(time < start < later for kind, start, end in resets)


def check(folder, enable=0xFFFF, sys_resets=0):
    offered, resets, counts = parse_sources(folder / "sources.txt")
    records, cut = parse_sink(folder / "sink.txt")
    problems = []
    if counts is None:
        return ["the testbench wrote no counts"]
    made, merged, merge_lost, granted, aborts, side_waits, crossing_waits = counts
    if made != sum(len(o) for o in offered):
        problems.append(f"{made} events made, {sum(len(o) for o in offered)} in the log")
    by_channel = [[] for _ in range(16)]
    for time, words in records:
        if len(words) != 4 or words[0] >> 24 != 0x20:
            problems.append(f"record at {time} of {len(words)} words, first {words[0]:08x}")
            continue
        by_channel[words[0] >> 20 & 0xF].append((time, words))
    for time, words in cut:
        if not any(start <= time <= end + 2000000 for kind, start, end in resets):
            problems.append(f"a record cut at {time} after {words} words with no reset near it")
    for channel in range(16):
        events = offered[channel]
        if not enable >> channel & 1:
            if by_channel[channel]:
                problems.append(f"channel {channel} has list mode off and wrote {len(by_channel[channel])} events")
            continue
        position = 0
        for time, words in by_channel[channel]:
            found = next((j for j in range(position, len(events)) if expected_record(channel, events[j][1]) == words),
                         None)
            if found is None:
                problems.append(f"channel {channel}: the record at {time} ({' '.join(f'{w:08x}' for w in words)}) "
                                f"is no event of the channel after event {position}, so it was invented, repeated "
                                f"or changed")
                break
            for made_at, _ in events[position:found]:
                if not explained(made_at, time, resets):
                    problems.append(f"channel {channel}: the event made at {made_at} is missing before the record "
                                    f"at {time} with no reset between")
                    break
            position = found + 1
        for made_at, _ in events[position:]:
            if not explained(made_at, float("inf"), resets):
                problems.append(f"channel {channel}: the event made at {made_at} was never written")
                break
    if sys_resets == 0 and merge_lost != 0:
        problems.append(f"merge_lost {merge_lost} without a reset of the sys_clk side")
    if merge_lost > sys_resets:
        problems.append(f"merge_lost {merge_lost} after {sys_resets} resets of the sys_clk side")
    return problems, counts


CASES = {
    # both sides busy near the specified rate, with stalls of the event buffer that fill the crossing
    "stalls": dict(cycles=60000, rate=30, stalls=4, ready=70),
    # processing resets in the middle of an event, with stalls
    "resets": dict(cycles=60000, rate=30, stalls=2, resets=4, ready=60),
    # resets of the sys_clk side alone in the middle of an event
    "sys_resets": dict(cycles=60000, rate=25, stalls=1, sys_resets=3, ready=80),
    # four channels with list mode off, whose events are taken and dropped
    "enable": dict(cycles=30000, rate=40, stalls=1, ready=50, enable="a5f0"),
}


@pytest.mark.parametrize("name", list(CASES))
def test_merge(name):
    case = CASES[name]
    folder = workdir(f"merge_{name}")
    plusargs = [f"log={folder / 'sources.txt'}", f"sink={folder / 'sink.txt'}"]
    plusargs += [f"{key}={value}" for key, value in case.items()]
    problems = []
    try:
        output = run(build(), plusargs, timeout=600)
    except SimError as error:
        output = ""
        problems.append(str(error))
    result = check(folder, int(case.get("enable", "ffff"), 16), case.get("sys_resets", 0))
    if isinstance(result, list):
        problems += result
    else:
        found, counts = result
        problems += found
        made, merged, merge_lost, granted, aborts, side_waits, crossing_waits = counts
        if case.get("stalls") and (side_waits == 0 or crossing_waits == 0):
            problems.append(f"the stalls never filled the crossing ({crossing_waits} cycles) and the side queues "
                            f"({side_waits} cycles), so back-pressure went untested")
        if (case.get("resets") or case.get("sys_resets")) and aborts == 0 and merge_lost == 0:
            problems.append("no reset cut an event, so the cut was not tested")
        print(output if isinstance(output, str) else "", counts)
    if problems:
        raise AssertionError("\n".join(problems[:20]) + f"\nlogs kept in {folder}")
    shutil.rmtree(folder, ignore_errors=True)
