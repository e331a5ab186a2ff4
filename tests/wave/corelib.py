"""Scenarios for variant_core in its waveform variant, with the model's expected records."""
import os
import pathlib
import shutil
from dataclasses import dataclass, field, replace

from simlib import SimError, run
import snowpack_model.waveform as waveform_model
from snowpack_model import CoincidenceSettings, DiscriminatorSettings, WaveformSettings
from snowpack_model.common import to_unsigned
from snowpack_model.discriminator import discriminate
from snowpack_model.formats import WaveformEvent
from snowpack_model.testbench import expected_waveform_words, write_vectors
from wavelib import build_core, workdir

# the model filters every channel again for each expectation, so each channel's
# traces are kept, together with the list they were made from
_discriminate = waveform_model.discriminate
_traces = {}


def _cached_discriminate(samples, settings):
    key = (id(samples), len(samples), settings)
    if key not in _traces:
        _traces[key] = (samples, _discriminate(samples, settings))
    return _traces[key][1]


def _cached_cfd(fast, delay, fraction):
    key = (id(fast), len(fast), delay, fraction)
    if key not in _traces:
        _traces[key] = (fast, _cfd_signal(fast, delay, fraction))
    return _traces[key][1]


_cfd_signal = waveform_model.cfd_signal
waveform_model.discriminate = _cached_discriminate
waveform_model.cfd_signal = _cached_cfd

GLOBAL = 0x4000
CHANNEL = 0x8000
PAGE = 0x800

# a fault planted in the expectation, to see each comparison fail once
FAULT = os.environ.get("WAVE_FAULT", "")


class Readout:
    """releases of an in-order builder that starts an event when every record of it is full, in samples"""

    def __init__(self, delay, hold=None):
        self.fixed, self.per_word = delay
        self.free_at = hold or 0

    def schedule(self, n, records):
        start = max([self.free_at] + [end for end, words in records.values()]) + self.fixed
        result = {}
        for channel in sorted(records):
            start += self.per_word * records[channel][1]
            result[channel] = int(start) + 1
        self.free_at = start
        return result


def setting_writes(discriminator, waveform, coincidence):
    lines = [f"write {GLOBAL + 0x00:04x} {coincidence.coinc_mask:08x}",
             f"write {GLOBAL + 0x04:04x} {coincidence.multiplicity:08x}",
             f"write {GLOBAL + 0x08:04x} {coincidence.window:08x}",
             f"write {GLOBAL + 0x0C:04x} {coincidence.readout_mask | coincidence.readout_self << 16:08x}"]
    for channel in range(16):
        base = CHANNEL + PAGE * channel
        d, w = discriminator[channel], waveform[channel]
        lines += [f"write {base + 0x00:04x} {d.polarity:08x}",
                  f"write {base + 0x04:04x} {d.fast_length:08x}",
                  f"write {base + 0x08:04x} {d.bl_shift:08x}",
                  f"write {base + 0x0C:04x} {d.holdoff:08x}",
                  f"write {base + 0x10:04x} {to_unsigned(d.threshold, 16):08x}",
                  f"write {base + 0x14:04x} {w.record_length:08x}",
                  f"write {base + 0x18:04x} {w.pretrigger:08x}",
                  f"write {base + 0x1C:04x} {w.cfd_fraction << 8 | w.cfd_delay:08x}",
                  f"write {base + 0x20:04x} {w.zs_enable << 31 | w.zs_threshold:08x}"]
    return lines


def setting_reads(discriminator, waveform, coincidence):
    return [line.replace("write", "read", 1) for line in setting_writes(discriminator, waveform, coincidence)]


def per_channel(item):
    return list(item) if isinstance(item, (list, tuple)) else [item] * 16


@dataclass
class Run:
    name: str
    samples: list
    discriminator: object
    waveform: object
    coincidence: CoincidenceSettings
    arm: int = 0
    hold: int = None
    refuse: tuple = ()
    base: int = 0
    reset_at: int = -1
    writes: list = field(default_factory=list)
    delays: tuple = ((1, 0.5), (400, 4.0))
    expected: object = None
    directory: pathlib.Path = None

    def __post_init__(self):
        self.discriminator = per_channel(self.discriminator)
        self.waveform = per_channel(self.waveform)

    def model(self, delay, planted=""):
        waveform = self.waveform
        if planted == "pretrigger":
            waveform = [replace(w, pretrigger=max(0, w.pretrigger - 2)) for w in waveform]
        elif planted == "zero_suppression":
            waveform = [replace(w, zs_enable=1 - w.zs_enable) for w in waveform]
        elif planted == "cfd":
            waveform = [replace(w, cfd_fraction=(w.cfd_fraction + 16) % 256) for w in waveform]
        coincidence = self.coincidence
        if planted == "window":
            coincidence = replace(coincidence, window=max(1, coincidence.window - 2))
        return expected_waveform_words(self.samples, self.discriminator, waveform, coincidence, self.arm,
                                       Readout(delay, self.hold))

    def prepare(self, folder):
        results = [self.model(delay) for delay in self.delays]
        first = results[0]
        for other in results[1:]:
            if other.words != first.words or other.lost != first.lost:
                raise AssertionError(f"{self.name}: the expected events depend on the readout time")
        if first.pending:
            raise AssertionError(f"{self.name}: {first.pending} events do not complete inside the run")
        self.expected = self.model(self.delays[0], FAULT) if FAULT else first
        if self.base:
            for words in self.expected.records:
                stamp = ((words[2] & 0xFFFF) << 32 | words[3]) + self.base & (1 << 48) - 1
                words[2] = words[2] & 0xFFFF0000 | stamp >> 32
                words[3] = stamp & 0xFFFFFFFF
        self.directory = write_vectors(folder / self.name, self.samples, first,
                                       {"discriminator": self.discriminator, "waveform": self.waveform,
                                        "coincidence": self.coincidence}, self.arm)
        return self.expected

    def expected_events(self):
        return [WaveformEvent.decode(words)[0] for words in self.expected.records]

    def crossings(self):
        return [len(discriminate(self.samples[c], self.discriminator[c]).crosses()) for c in range(16)]


@dataclass
class Scenario:
    name: str
    runs: list
    ready: int = 100
    proc_reset_between: bool = False
    train: int = 0
    extra: list = field(default_factory=list)


def script(scenario, folder):
    lines = [f"ready {scenario.ready}"]
    base = 0
    for index, item in enumerate(scenario.runs):
        item.prepare(folder)
        if index and scenario.proc_reset_between:
            # settings that differ from the previous run are written in the first cycle after the reset
            before = scenario.runs[index - 1]
            changed = [line for line in setting_writes(item.discriminator, item.waveform, item.coincidence)
                       if line not in setting_writes(before.discriminator, before.waveform, before.coincidence)]
            lines += ["proc_reset 20"] + changed + ["wait 400"]
            lines += setting_reads(item.discriminator, item.waveform, item.coincidence)
        else:
            lines += setting_writes(item.discriminator, item.waveform, item.coincidence)
        lines += item.writes
        lines += [f"write {GLOBAL + 0x10:04x} 00000001"]
        lines += [f"write {CHANNEL + PAGE * c + 0x24:04x} 00000001" for c in range(16)]
        lines += ["wait 300"]
        if scenario.train:
            lines += [f"train {scenario.train}"]
        for request in item.refuse:
            lines.append(f"refuse {base + request}")
        if item.hold is not None:
            lines.append(f"hold {item.hold}")
        lines += [f"mark {item.name}",
                  f"play {item.directory} {len(item.samples[0])} {item.arm} {item.base:012x} {item.reset_at}",
                  "idle 400000"]
        admitted = len(item.expected.records)
        refused = len(item.refuse)
        if item.reset_at >= 0:
            # the processing counts restart with the reset and the event in progress is abandoned
            lines += ["wait 100", f"read {GLOBAL + 0x14:04x} 00000000", f"read {GLOBAL + 0x18:04x} 00000000",
                      f"read {GLOBAL + 0x20:04x} 00000000", f"read {GLOBAL + 0x28:04x} 00000001",
                      f"read {GLOBAL + 0x1C:04x} 00000000"]
        else:
            lines += [f"read {GLOBAL + 0x14:04x} {admitted:08x}", f"read {GLOBAL + 0x18:04x} {item.expected.lost:08x}",
                      f"read {GLOBAL + 0x20:04x} {admitted - refused:08x}", f"read {GLOBAL + 0x24:04x} {refused:08x}",
                      f"read {GLOBAL + 0x28:04x} 00000000", f"read {GLOBAL + 0x1C:04x} 00000000",
                      f"read {GLOBAL + 0x2C:04x} 00000000"]
            lines += [f"read {CHANNEL + PAGE * c + 0x44:04x} {count:08x}" for c, count in enumerate(item.crossings())]
        base += admitted
    lines += scenario.extra
    path = folder / f"{scenario.name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def parse_log(path):
    """granted records in order, each with its words and whether it was abandoned"""
    records, refused, marks, current = [], [], [], None
    for line in path.read_text().split("\n"):
        if not line:
            continue
        word = line.split()
        if word[0] == "grant":
            current = []
            records.append(Received(int(word[1]), current, marks[-1] if marks else ""))
        elif word[0] == "refuse":
            refused.append(int(word[1]))
        elif word[0] == "abort":
            if records:
                records[-1].aborted = True
        elif word[0] == "mark":
            marks.append(word[1])
        else:
            current.append(int(word[0], 16))
    return records, refused, marks


@dataclass
class Received:
    size: int
    words: list
    run: str
    aborted: bool = False

    def __iter__(self):
        return iter((self.size, self.words))


def describe(words):
    try:
        event, length = WaveformEvent.decode(words)
        return (f"event {event.number} at {event.timestamp}, set {event.readout_set:04x}, "
                f"{len(words)} words")
    except Exception as error:
        return f"{len(words)} words that do not decode ({error})"


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"word {index}: {a:08x}, model {b:08x}"
    return f"lengths {len(got)} and {len(want)}"


def run_scenario(scenario, folder=None):
    folder = folder or workdir(scenario.name)
    binary = build_core()
    path = script(scenario, folder)
    log = folder / f"{scenario.name}_received.txt"
    try:
        text = run(binary, [f"script={path}", f"log={log}"], timeout=600)
        failure = None
    except SimError as error:
        text, failure = "", str(error)
    records, refused, marks = parse_log(log)

    problems = []
    for item in scenario.runs:
        skip = set(item.refuse)
        want = [words for index, words in enumerate(item.expected.records) if index not in skip]
        got = [r for r in records if r.run == item.name]
        if item.reset_at >= 0:
            # a prefix of the model's records, then one abandoned grant
            complete = [r for r in got if not r.aborted]
            abandoned = [r for r in got if r.aborted]
            if len(abandoned) != 1 or got[-1] is not abandoned[0]:
                problems.append(f"{item.name}: {len(abandoned)} abandoned records, the reset must abandon one, last")
            if abandoned and len(abandoned[0].words) >= abandoned[0].size:
                problems.append(f"{item.name}: the abandoned record has all its words")
            want = want[:len(complete)]
            got = complete
        for index, received in enumerate(got):
            if len(received.words) != received.size:
                problems.append(f"{item.name} record {index}: granted {received.size} words, received "
                                f"{len(received.words)}")
        if len(got) != len(want):
            problems.append(f"{item.name}: {len(got)} records written, the model expects {len(want)}")
        for index, (received, words) in enumerate(zip(got, want)):
            if received.words != words:
                problems.append(f"{item.name} record {index} ({describe(received.words)}) differs from the model "
                                f"({describe(words)}) at {first_difference(received.words, words)}")
    if failure:
        problems.insert(0, failure)
    if problems:
        raise AssertionError("\n".join(problems[:16]) + f"\nvectors and log kept in {folder}")
    shutil.rmtree(folder, ignore_errors=True)
    return records, refused, text


def run_registers(name, lines):
    """register accesses only, no samples"""
    folder = workdir(name)
    path = folder / f"{name}.txt"
    path.write_text("\n".join(lines + ["wait 10"]) + "\n")
    return run(build_core(), [f"script={path}", f"log={folder / 'received.txt'}", "registers_only"], timeout=120)
