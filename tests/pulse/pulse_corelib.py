"""Scenarios for pulse_core through its ports, with the model's events and histograms."""
import os
import shutil
from dataclasses import dataclass, field

import yaml

from simlib import ROOT, SimError, run, verilator_build
from snowpack_model.common import to_unsigned
from snowpack_model.discriminator import trigger_out
from snowpack_model.formats import HISTOGRAM_BINS, ListModeEvent, decode_histogram
from snowpack_model.pulse import run_pulse
from snowpack_model.testbench import Expected, lane_masks, write_vectors
from pulselib import HERE, RTL, build_lock, pulse_sources, workdir

GLOBAL = 0x4000
WINDOW = 0x4800
CHANNEL = 0x8000
PAGE = 0x800
TYPE_LIST = 0x20
TYPE_HISTOGRAM = 0x21
SAMPLE_PS = 12500
# an update may reach the histogram this many samples after its event completes
UPDATE_MARGIN = 1000

# a fault planted in the expectation, to see each comparison fail once
FAULT = os.environ.get("PULSE_CORE_FAULT", "")


def offsets(name):
    data = yaml.safe_load((ROOT / "regs" / name).read_text())
    return {register["name"]: register["offset"] for register in data["registers"]}


PAGE8 = offsets("p08_pulse.yaml")
CHANNEL_PAGE = offsets("p16_pulse_channel.yaml")


def global_address(name):
    return GLOBAL + PAGE8[name]


def channel_address(channel, name):
    return CHANNEL + PAGE * channel + CHANNEL_PAGE[name]


def build_core():
    folder = RTL / "pulse"
    if not (folder / "pulse_core.sv").exists():
        raise SimError(f"missing source {folder / 'pulse_core.sv'}")
    sources = pulse_sources() + [ROOT / "tests" / "wave" / "producer_sink.sv", HERE / "tb_pulse_core.sv"]
    with build_lock("core"):
        return verilator_build("test_pulse/core", "tb_pulse_core", sources, flags=["--timescale", "1ns/1ps"])


def setting_values(discriminator, settings):
    d, p = discriminator, settings
    return {"polarity": d.polarity, "fast_length": d.fast_length, "bl_shift": d.bl_shift, "holdoff": d.holdoff,
            "threshold": to_unsigned(d.threshold, 16), "cfd": p.cfd_fraction << 8 | p.cfd_delay,
            "shaping": p.flat << 16 | p.rise, "pole_zero": p.pole_zero, "energy_shift": p.energy_shift,
            "gain": p.gain, "peak": p.peak, "pileup": p.pileup,
            "pulse_threshold": to_unsigned(p.pulse_threshold, 16), "bl_holdoff": p.bl_holdoff,
            "bl_weight": p.bl_weight, "histogram": p.hist_pileup}


def setting_writes(discriminator, settings, channels=range(16)):
    lines = []
    for c in channels:
        for name, value in setting_values(discriminator[c], settings[c]).items():
            lines.append(f"write {channel_address(c, name):04x} {value:08x}")
    return lines


def per_channel(item):
    return list(item) if isinstance(item, (list, tuple)) else [item] * 16


def histogram_of(bins):
    counts = [0] * HISTOGRAM_BINS
    for b in bins:
        counts[b] += 1
    return counts


@dataclass
class Run:
    name: str
    samples: list
    discriminator: object
    settings: object
    arm: int = 0
    base: int = 0
    refuse: tuple = ()
    ready: int = 100
    reset_at: int = -1
    dumps: int = 0
    enable: int = 0xFFFF
    writes: list = field(default_factory=list)
    during: object = field(default_factory=list)
    events: list = None
    updates: list = None
    pulses: list = None
    crosses: list = None
    directory: object = None

    def __post_init__(self):
        self.discriminator = per_channel(self.discriminator)
        self.settings = per_channel(self.settings)

    def prepare(self, folder):
        model = run_pulse(self.samples, self.discriminator, self.settings, self.arm)
        end = self.reset_at if self.reset_at >= 0 else len(self.samples[0])
        if model.pending and self.reset_at < 0:
            raise AssertionError(f"{self.name}: {len(model.pending)} pulses complete after the run")
        self.events = [[] for _ in range(16)]
        self.updates = [[] for _ in range(16)]
        self.pulses = [pulse for pulse in model.pulses if pulse.done < end]
        for pulse in self.pulses:
            event = pulse.event
            event.timestamp = (event.timestamp + self.base) & (1 << 48) - 1
            if FAULT == "energy" and pulse is self.pulses[len(self.pulses) // 2]:
                event.energy ^= 1
            self.events[pulse.channel].append((pulse.done, event.encode()))
            if pulse.histogram_bin is not None:
                bins = pulse.histogram_bin
                if FAULT == "histogram" and pulse.channel in (1, 2, 5, 7):
                    bins = (bins + 1) % HISTOGRAM_BINS
                self.updates[pulse.channel].append((pulse.done, bins))
        self.crosses = [sum(1 for n in trace.slope.crosses() if n < end) for trace in model.traces]
        expected = Expected(words=[], records=[], trig=trigger_out([trace.cross for trace in model.traces], 0xFFFF),
                            above=lane_masks(model.traces, "above"), cross=lane_masks(model.traces, "cross"))
        self.directory = write_vectors(folder / self.name, self.samples, expected,
                                       {"discriminator": self.discriminator, "pulse": self.settings}, self.arm)
        return self

    def pulse_counts(self):
        """pcross, events and piled-up events per channel"""
        counts = []
        for c in range(16):
            events = [ListModeEvent.decode(words)[0] for done, words in self.events[c]]
            counts.append((self.crosses[c], len(events), sum(e.pileup for e in events)))
        return counts


@dataclass
class Scenario:
    name: str
    runs: list
    extra: list = field(default_factory=list)
    dump_after: bool = True
    window_channels: tuple = ()
    cleared: tuple = ()


def script(scenario, folder):
    lines = []
    request = 0
    counts = [[0, 0, 0, 0] for _ in range(16)]
    for index, item in enumerate(scenario.runs):
        item.prepare(folder)
        lines += setting_writes(item.discriminator, item.settings)
        lines += [f"write {global_address('list_mode'):04x} {item.enable:08x}"]
        lines += item.writes
        lines += [f"write {global_address('control'):04x} 00000001", f"ready {item.ready}", "wait 300"]
        for offset in item.refuse:
            lines.append(f"refuse {request + offset}")
        lines.append(f"mark {item.name}")
        if item.reset_at >= 0:
            lines.append(f"reset_at {item.reset_at} 20")
        start = f"{item.directory} {len(item.samples[0])} {item.arm} {item.base:012x}"
        if item.during:
            during = item.during(item) if callable(item.during) else item.during
            lines += [f"start {start}"] + during + ["finish"]
        else:
            lines.append(f"play {start}")
        lines += [f"mark {item.name}_after"]
        if item.reset_at >= 0:
            # the first accesses after the release: counts restart, settings are kept
            counts = [[0, 0, 0, 0] for _ in range(16)]
            lines += [f"read {channel_address(3, 'shaping'):04x} "
                      f"{setting_values(item.discriminator[3], item.settings[3])['shaping']:08x}",
                      f"read_settling {channel_address(3, 'events'):04x} 00000000", "wait 50",
                      f"read {channel_address(3, 'events'):04x} 00000000"]
            lines += ["idle 400000"]
            request = None
            continue
        lines += ["idle 400000"]
        total = sum(len(e) for c, e in enumerate(item.events) if item.enable >> c & 1)
        request = None if request is None else request + total
        lines += [f"read {global_address('merged'):04x} {total:08x}",
                  f"read {global_address('merge_lost'):04x} 00000000",
                  f"read {global_address('written'):04x} {total - len(item.refuse):08x}",
                  f"read {global_address('refused'):04x} {len(item.refuse):08x}",
                  f"read {global_address('aborted'):04x} 00000000"]
        for c, (crosses, events, piled) in enumerate(item.pulse_counts()):
            counts[c] = [counts[c][0] + crosses, counts[c][1] + events, counts[c][2] + piled, 0]
            for name, value in zip(("pulses", "events", "piled_up", "queue_lost"), counts[c]):
                lines.append(f"read {channel_address(c, name):04x} {value:08x}")
    if scenario.dump_after:
        lines += ["mark dump", f"write {global_address('histogram_dump'):04x} 0000ffff",
                  f"poll {global_address('histogram_status'):04x} ffff0000 00000000 20000", "idle 400000"]
    for channel in scenario.window_channels:
        lines += [f"write {global_address('window'):04x} {channel:08x}", f"mark window{channel}",
                  f"read_log {WINDOW:04x} {HISTOGRAM_BINS}"]
    lines += scenario.extra
    path = folder / f"{scenario.name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


@dataclass
class Record:
    size: int
    words: list
    mark: str
    time: int = 0
    aborted: bool = False


@dataclass
class Log:
    records: list = field(default_factory=list)
    refused: list = field(default_factory=list)
    values: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    mark_times: dict = field(default_factory=dict)
    marks: list = field(default_factory=list)


def parse_log(path):
    log, mark, current = Log(), "", None
    for line in path.read_text().split("\n"):
        word = line.split()
        if not word:
            continue
        if word[0] == "grant":
            current = []
            log.records.append(Record(int(word[1]), current, mark, int(word[2])))
        elif word[0] == "refuse":
            log.refused.append((int(word[1]), mark))
        elif word[0] == "abort":
            if log.records:
                log.records[-1].aborted = True
        elif word[0] == "mark":
            mark = word[1]
            log.marks.append(mark)
            log.mark_times[mark] = int(word[2])
        elif word[0] == "value":
            log.values.append((mark, int(word[1], 16), int(word[2], 16), int(word[3]), int(word[4]), int(word[5])))
        elif word[0] == "written":
            log.writes.append((mark, int(word[1], 16), int(word[2], 16), int(word[3]), int(word[4])))
        elif word[0] == "released":
            pass
        else:
            current.append(int(word[0], 16))
    return log


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return index
    return min(len(got), len(want))


def describe(words):
    try:
        event = ListModeEvent.decode(words)[0]
        return (f"channel {event.channel} at {event.timestamp}, energy {event.energy}, pile-up {int(event.pileup)}, "
                f"saturated {int(event.saturated)}, cfd {int(event.cfd_valid)}/{event.cfd_fraction}")
    except Exception as error:
        return f"{[f'{w:08x}' for w in words]} ({error})"


def compare_events(item, records, problems):
    """list-mode events of one run: per channel in model order, across channels in any order"""
    got = [[] for _ in range(16)]
    for record in records:
        if record.aborted or not record.words:
            continue
        if record.words[0] >> 24 != TYPE_LIST or record.size != 4 or len(record.words) != 4:
            problems.append(f"{item.name}: a record of {record.size} granted and {len(record.words)} written words "
                            f"that is no list-mode event: {describe(record.words)}")
            continue
        got[record.words[0] >> 20 & 0xF].append(record.words)
    missing = 0
    for c in range(16):
        # a disabled channel's events are discarded at the merge
        want = [words for done, words in item.events[c]] if item.enable >> c & 1 else []
        if item.refuse:
            # a refused event is missing whole, the others keep their order
            position = 0
            for words in got[c]:
                while position < len(want) and want[position] != words:
                    position += 1
                    missing += 1
                if position == len(want):
                    problems.append(f"{item.name}: channel {c} event {describe(words)} is not one of the model's, "
                                    "in order")
                    break
                position += 1
            missing += len(want) - position
            continue
        if item.reset_at >= 0:
            # events in flight at the reset may be lost, never one from the middle
            settled = sum(1 for done, words in item.events[c] if done < item.reset_at - UPDATE_MARGIN)
            if len(got[c]) < settled:
                problems.append(f"{item.name}: channel {c} wrote {len(got[c])} events before the reset, "
                                f"the model completes {settled} well before it")
            want = want[:len(got[c])]
        if got[c] != want:
            index = first_difference(got[c], want)
            done = item.events[c][index][0] if index < len(item.events[c]) else None
            problems.append(f"{item.name}: channel {c} event {index} of {len(want)} (model completion sample {done}): "
                            f"{describe(got[c][index]) if index < len(got[c]) else 'missing'}, model "
                            f"{describe(want[index]) if index < len(want) else 'none'}")
    if item.refuse and missing != len(item.refuse):
        problems.append(f"{item.name}: {missing} events missing, {len(item.refuse)} requests refused")


def outside(bins, low, high):
    """the first bin outside its bounds, or None"""
    return next((i for i, (b, a, z) in enumerate(zip(bins, low, high)) if not a <= b <= z), None)


def check_histograms(scenario, low, high, dumps, problems):
    if len(dumps) != 16:
        problems.append(f"{len(dumps)} histogram records after the dump command, 16 expected")
    for words in dumps:
        try:
            channel, bins, length = decode_histogram(words)
        except ValueError as error:
            problems.append(f"histogram record that does not decode: {error}")
            continue
        if words[1] & 0x0FFFFFFF:
            problems.append(f"histogram record of channel {channel}: word 1 is {words[1]:08x}")
        index = outside(bins, low[channel], high[channel])
        if index is not None and channel not in scenario.cleared:
            problems.append(f"histogram of channel {channel}: bin {index} holds {bins[index]}, model "
                            f"{low[channel][index]} to {high[channel][index]} ({sum(bins)} counts, model "
                            f"{sum(low[channel])} to {sum(high[channel])})")


def run_scenario(scenario, histograms=None, check=None):
    """plays a scenario and compares events, counts and histograms with the model; check adds its own"""
    folder = workdir(scenario.name)
    binary = build_core()
    path = script(scenario, folder)
    log_path = folder / "received.txt"
    problems = []
    try:
        run(binary, [f"script={path}", f"log={log_path}"], timeout=900)
    except SimError as error:
        problems.append(str(error))
    log = parse_log(log_path) if log_path.exists() else Log()

    # A processing reset keeps the histograms. Updates of pulses that complete shortly before it may be cut
    # with their events, so they bound the counts from above only.
    if histograms is None:
        histograms = [[0] * HISTOGRAM_BINS for _ in range(16)]
        for item in scenario.runs:
            for c in range(16):
                for done, b in item.updates[c]:
                    if item.reset_at < 0 or done < item.reset_at - UPDATE_MARGIN or FAULT == "reset_clears":
                        histograms[c][b] += 1
            if FAULT == "reset_clears" and item.reset_at >= 0:
                histograms = [[0] * HISTOGRAM_BINS for _ in range(16)]
    high = [list(h) for h in histograms]
    for item in scenario.runs:
        if item.reset_at >= 0:
            for c in range(16):
                for done, b in item.updates[c]:
                    if done >= item.reset_at - UPDATE_MARGIN:
                        high[c][b] += 1
    for item in scenario.runs:
        # records written after the playback ended still belong to its run
        records = [r for r in log.records if r.mark in (item.name, f"{item.name}_after")]
        aborted = [r for r in records if r.aborted]
        if aborted and item.reset_at < 0:
            problems.append(f"{item.name}: {len(aborted)} records abandoned")
        for record in records:
            if not record.aborted and len(record.words) != record.size:
                problems.append(f"{item.name}: granted {record.size} words, received {len(record.words)}")
        kept = [r for r in records if not r.aborted]
        histograms_during = [r for r in kept if r.words and r.words[0] >> 24 == TYPE_HISTOGRAM]
        if len(histograms_during) != item.dumps:
            problems.append(f"{item.name}: {len(histograms_during)} histogram records during the run, "
                            f"{item.dumps} expected")
        during = {id(r) for r in histograms_during}
        compare_events(item, [r for r in kept if id(r) not in during], problems)
        refused = [size for size, mark in log.refused if mark == item.name]
        if len(refused) != len(item.refuse):
            problems.append(f"{item.name}: {len(refused)} requests refused, the sink refused {len(item.refuse)}")
    dumps = [r.words for r in log.records if r.mark == "dump" and not r.aborted]
    if scenario.dump_after:
        check_histograms(scenario, histograms, high, dumps, problems)
    for channel in scenario.window_channels:
        values = [v for v in log.values if v[0] == f"window{channel}"]
        bins = [v[2] for v in values]
        if [v[1] for v in values] != [WINDOW + 4 * b for b in range(HISTOGRAM_BINS)] or any(v[3] for v in values):
            problems.append(f"window of channel {channel}: {len(values)} reads, or reads that failed")
        elif outside(bins, histograms[channel], high[channel]) is not None and channel not in scenario.cleared:
            index = outside(bins, histograms[channel], high[channel])
            problems.append(f"window of channel {channel}: bin {index} reads {bins[index]}, model "
                            f"{histograms[channel][index]} to {high[channel][index]}")
    if check:
        check(log, dumps, problems)
    if problems:
        raise AssertionError("\n".join(problems[:20]) + f"\nvectors and log kept in {folder}")
    shutil.rmtree(folder, ignore_errors=True)
    return log


def run_registers(name, lines):
    """register accesses only, no samples"""
    folder = workdir(name)
    path = folder / f"{name}.txt"
    path.write_text("\n".join(lines + ["wait 10"]) + "\n")
    return run(build_core(), [f"script={path}", f"log={folder / 'received.txt'}", "registers_only"], timeout=300)


def check_clear(name, bins, updates, start, end):
    """bins after a clear that acts between samples start and end hold every update from one point on"""
    first = next((i for i, (done, b) in enumerate(updates) if done >= start - UPDATE_MARGIN), len(updates))
    last = next((i for i, (done, b) in enumerate(updates) if done >= end + UPDATE_MARGIN), len(updates))
    for split in range(first, last + 1):
        if histogram_of(b for done, b in updates[split:]) == bins:
            return None
    whole = histogram_of(b for done, b in updates)
    return (f"{name}: {sum(bins)} counts after a clear that acts between samples {start} and {end}, which is no "
            f"tail of the {len(updates)} updates from update {first} to {last} (all of them give {sum(whole)})")


def check_reads(name, values, updates, bin_index, floor=None):
    """reads of one bin during updates: each between the updates old enough to be in and those that can be,
    and never falling; floor, when given, holds the updates that must be in once old enough
    """
    floor = updates if floor is None else floor
    problems, previous = [], 0
    for mark, address, value, failed, start, end in values:
        low = sum(1 for done, b in floor if b == bin_index and done < start - UPDATE_MARGIN)
        high = sum(1 for done, b in updates if b == bin_index and (end < 0 or done < end))
        if failed or not low <= value <= high:
            problems.append(f"{name}: read of bin {bin_index} during samples {start} to {end} gave {value}"
                            f"{' with an error' if failed else ''}, the model allows {low} to {high}")
        if value < previous:
            problems.append(f"{name}: bin {bin_index} fell from {previous} to {value} at sample {start}")
        previous = value
    return problems[:4]


def sample_at(log, mark, time):
    """the sample in play at a time of the log, for a run started right after its mark"""
    return (time - log.mark_times[mark]) // SAMPLE_PS
