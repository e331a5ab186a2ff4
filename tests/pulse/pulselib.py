"""Builds, stimulus and model comparisons shared by the pulse image tests."""
import contextlib
import fcntl
import os
import pathlib
import shutil
from dataclasses import dataclass, field, replace

from simlib import ROOT, SimError, run, verilator_build
from snowpack_model import DiscriminatorSettings, PulseSettings
from snowpack_model.common import to_unsigned
from snowpack_model.formats import ListModeEvent
from snowpack_model.generator import PulseSource, generate
from snowpack_model.pulse import energy_gain, pole_zero_coefficient
from snowpack_model.pulse_vectors import channel_expectation, event_words, settings_lines

WORK = ROOT / "build" / "test_pulse"
HERE = pathlib.Path(__file__).resolve().parent
CROSS_LATENCY = 6
TAIL = 1000
DECAY = 4000.0
DISCRIMINATOR = DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64, threshold=200)


def shaping(rise=100, flat=20, decay=DECAY, scale=10, **changes):
    """settings for pulses of the given decay, about scale energy units per ADC unit"""
    pole_zero = pole_zero_coefficient(decay)
    shift, gain = energy_gain(rise, pole_zero, scale)
    settings = PulseSettings(rise=rise, flat=flat, pole_zero=pole_zero, energy_shift=shift, gain=gain,
                             peak=rise + flat * 7 // 10, pileup=rise + flat, pulse_threshold=100,
                             bl_holdoff=2 * rise + flat + 32, bl_weight=64, cfd_delay=2, cfd_fraction=128)
    return replace(settings, **changes)


# another copy of rtl/, such as a checkout of one commit, can stand in for the tree
RTL = pathlib.Path(os.environ.get("PULSE_RTL", ROOT / "rtl"))


def pulse_sources():
    """the pulse image and what it may use; a missing channel is a build failure"""
    folder = RTL / "pulse"
    files = sorted(folder.glob("*.sv"))
    if folder / "pulse_channel.sv" not in files:
        raise SimError(f"missing source {folder / 'pulse_channel.sv'}")
    return ([RTL / "gen" / "regmap_pkg.sv"] + sorted((RTL / "common").glob("*.sv"))
            + [RTL / "chan" / "chan_discriminator.sv"] + files)


@contextlib.contextmanager
def build_lock(name):
    path = WORK / "locks" / (name.replace("/", "_") + ".lock")
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def build_channel():
    sources = pulse_sources() + [HERE / "tb_pulse_channel.sv"]
    with build_lock("channel"):
        return verilator_build("test_pulse/channel", "tb_pulse_channel", sources, flags=["--timescale", "1ns/1ps"])


def workdir(name):
    path = WORK / name / str(os.getpid())
    path.mkdir(parents=True, exist_ok=True)
    return path


def pulses(count, times=(), seed=1, amplitude=1000.0, rise=4.0, decay=4000.0, baseline=-500.0, noise=2.0,
           polarity=0, rate=0.0, drift=0.0, drift_period=None):
    source = PulseSource(count=count, times=tuple(float(t) for t in times), rate=rate, amplitude=amplitude,
                         rise=rise, decay=decay, baseline=baseline, noise=noise, polarity=polarity,
                         drift_amplitude=drift, drift_period=drift_period or count / 2, seed=seed)
    return generate(source).samples


@dataclass
class ChannelRun:
    """one run of the channel, from the first sample with run high, and the ready pattern of its events"""
    name: str
    samples: list
    discriminator: object
    settings: object
    arm: int = 0
    base: int = 0
    ready: tuple = (100, 0)
    stall: tuple = None
    gap: int = 40
    reset: bool = False
    changes: tuple = ()
    expected: object = None

    def in_force(self, shift=0):
        """(sample, settings) pairs of the changes, each taken to act shift samples from where it is driven"""
        result, settings = [], self.settings
        for sample, name, value in self.changes:
            settings = replace(settings, **{name: value})
            result.append((sample + shift, settings))
        return result

    def prepare(self, folder, channel):
        self.expected = channel_expectation(self.samples, self.discriminator, self.settings, channel, self.arm,
                                            self.base, changes=self.in_force())
        count = len(self.samples)
        if self.expected.pending:
            raise AssertionError(f"{self.name}: {self.expected.pending} pulses complete after the run")
        late = [n for n in self.expected.pcross if n >= count - TAIL]
        if late:
            raise AssertionError(f"{self.name}: pulses at {late[:4]} lie in the last {TAIL} samples")
        path = folder / f"{self.name}.hex"
        path.write_text("".join(f"{to_unsigned(x, 14):04x}\n" for x in self.samples))
        lines = [f"set {line}" for line in settings_lines(self.discriminator, self.settings)]
        lines += [f"change {sample} {name} {value}" for sample, name, value in self.changes]
        lines.append(f"ready {self.ready[0]} {self.ready[1]}")
        if self.stall:
            lines.append(f"stall {self.stall[0]} {self.stall[1]}")
        lines.append(f"play {path} {count} {self.arm} {self.base:012x}")
        lines.append(f"reset {self.gap}" if self.reset else f"gap {self.gap}")
        return lines


@dataclass
class ChannelLog:
    events: list = field(default_factory=list)
    hist: list = field(default_factory=list)
    cross: list = field(default_factory=list)
    above: list = field(default_factory=list)
    status: dict = field(default_factory=dict)


def parse_channel_log(path):
    runs = []
    for line in path.read_text().splitlines():
        word = line.split()
        if not word:
            continue
        if word[0] == "play":
            runs.append(ChannelLog())
        elif word[0] == "event":
            runs[-1].events.append((int(word[1]), int(word[2], 16)))
        elif word[0] == "hist":
            runs[-1].hist.append((int(word[1]), int(word[2])))
        elif word[0] == "cross":
            runs[-1].cross.append(int(word[1]))
        elif word[0] == "above":
            runs[-1].above.append((int(word[1]), int(word[2])))
        elif word[0] == "status":
            runs[-1].status[int(word[1])] = int(word[2])
    return runs


FIELDS = ("channel", "timestamp", "energy", "pileup", "saturated", "cfd_valid", "cfd_fraction", "shape")


def describe_event(value):
    event = ListModeEvent.decode(event_words(value))[0]
    return ", ".join(f"{name} {getattr(event, name)}" for name in FIELDS)


def event_difference(got, want):
    a = ListModeEvent.decode(event_words(got))[0]
    b = ListModeEvent.decode(event_words(want))[0]
    fields = [f"{name} {getattr(a, name)} (model {getattr(b, name)})" for name in FIELDS
              if getattr(a, name) != getattr(b, name)]
    if got >> 96 >> 24 != 0x20 or want >> 96 >> 24 != 0x20:
        fields.append(f"word 0 {got >> 96:08x} (model {want >> 96:08x})")
    if not fields:
        fields.append(f"reserved bits {got:032x} (model {want:032x})")
    return "; ".join(fields)


def first_index(got, want):
    """index of the first entry that differs, or of the first that one list lacks"""
    return next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))


def entry(values, index):
    return values[index] if index < len(values) else "none"


def above_changes(above):
    changes, last = [], False
    for n, flag in enumerate(above):
        if flag != last:
            changes.append((n + CROSS_LATENCY, int(flag)))
            last = flag
    return changes


def compare_run(item, log, status):
    """every mismatch of one run against the model, the first of each kind

    status holds the counts the channel must show at the end of the run, which add up from the last reset
    """
    expected = item.expected
    problems = []
    got = [value for cycle, value in log.events]
    want = expected.events
    kept = want
    want_bins = expected.bins
    if item.stall:
        # the events that found the queue full are missing as one block and counted
        lost = len(want) - len(got)
        start = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), len(got))
        kept = want[:start] + want[start + lost:] if lost >= 0 else want
        if lost <= 0:
            problems.append(f"{item.name}: the stall lost no event ({len(got)} of {len(want)}); it proves nothing")
        # events and piled-up events count what the queue kept, lost events count the rest
        dropped = want[start:start + max(0, lost)]
        # a pulse lost at the queue makes no histogram update either
        want_bins = [b for b in expected.entries[:start] + expected.entries[start + len(dropped):] if b is not None]
        status[1] -= len(dropped)
        status[2] -= sum(1 for value in dropped if value >> 96 >> 19 & 1)
        status[3] += len(dropped)
    if len(got) != len(kept):
        problems.append(f"{item.name}: {len(got)} events, the model gives {len(kept)}")
    for index, (a, b) in enumerate(zip(got, kept)):
        if a != b:
            position = want.index(b)
            if a in want[position:]:
                later = want.index(a, position)
                problems.append(f"{item.name}: events {index} to {index + later - position - 1} of the pulses at "
                                f"samples {expected.crosses[position]} to {expected.crosses[later - 1]} are missing")
            else:
                problems.append(f"{item.name}: event {index} of the pulse at sample {expected.crosses[position]} "
                                f"(complete at {expected.done[position]}) differs: {event_difference(a, b)}")
            break
    for (cycle, value) in log.events:
        if value in want:
            position = want.index(value)
            if cycle <= expected.done[position]:
                problems.append(f"{item.name}: event of the pulse at {expected.crosses[position]} left at cycle "
                                f"{cycle}, no later than its completion sample {expected.done[position]}")
                break
    bins = [b for cycle, b in log.hist]
    if bins != want_bins:
        index = first_index(bins, want_bins)
        problems.append(f"{item.name}: histogram update {index} of {len(bins)}: {entry(bins, index)}, model "
                        f"{entry(want_bins, index)} of {len(want_bins)} updates")
    want_cross = [n + CROSS_LATENCY for n in expected.cross]
    if log.cross != want_cross:
        index = first_index(log.cross, want_cross)
        problems.append(f"{item.name}: crossing {index} at cycle {entry(log.cross, index)}, model "
                        f"{entry(want_cross, index)}")
    changes = above_changes(expected.above)
    seen = [change for change in log.above if change[0] < expected.count + CROSS_LATENCY]
    if seen != changes:
        index = first_index(seen, changes)
        problems.append(f"{item.name}: above change {index}: {entry(seen, index)}, model {entry(changes, index)}")
    for select, name in enumerate(("pulses", "events", "piled-up events", "lost events")):
        if log.status.get(select) != status[select]:
            problems.append(f"{item.name}: status {select} ({name}) {log.status.get(select)}, model {status[select]}")
    return problems


def run_channel(name, runs, channel=11):
    """plays the runs in one simulation and compares each with the model"""
    folder = workdir(name)
    lines = []
    for item in runs:
        lines += item.prepare(folder, channel)
    script = folder / "script.txt"
    script.write_text("\n".join(lines) + "\n")
    binary = build_channel()
    log = folder / "log.txt"
    problems = []
    try:
        run(binary, [f"script={script}", f"log={log}"], timeout=600)
    except SimError as error:
        problems.append(str(error))
    logs = parse_channel_log(log) if log.exists() else []
    if len(logs) != len(runs):
        problems.append(f"{len(logs)} runs logged of {len(runs)}")
    status = [0, 0, 0, 0]
    for item, record in zip(runs, logs):
        status = [a + b for a, b in zip(status, item.expected.status)]
        problems += compare_run(item, record, status)
        if item.reset:
            status = [0, 0, 0, 0]
    if problems:
        raise AssertionError("\n".join(problems[:20]) + f"\nvectors and log kept in {folder}")
    shutil.rmtree(folder, ignore_errors=True)
    return logs
