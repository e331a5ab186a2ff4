import hashlib
import os
import pathlib
import pickle
from dataclasses import dataclass, field, replace
from types import SimpleNamespace

from simlib import ROOT, ecp5_models, verilator_build
from snowpack_model import PulseSettings
from snowpack_model.common import to_unsigned
from snowpack_model.discriminator import trigger_out
from snowpack_model.formats import (HISTOGRAM_BINS, EpochMarker, ListModeEvent, PacketHeader, TYPE_EPOCH,
                                    TYPE_HISTOGRAM, TYPE_LIST, TYPE_SKIP)
from snowpack_model.generator import PulseSource, generate
from snowpack_model.pulse import energy_gain, pole_zero_coefficient, run_pulse
from snowpack_model.testbench import lane_masks

import toplib
from toplib import (BREAK, HOST_IP, HOST_MAC, REGISTERS, Stimulus, address, build_lock, model_sources,
                    read_op, reset_value, rtl_sources, testbench_sources, write_op)

TB = ROOT / "tb" / "top_pulse"
# another copy of rtl/, such as a checkout of one commit, can stand in for the tree
RTL = pathlib.Path(os.environ.get("TOP_PULSE_RTL", ROOT / "rtl"))
MODELS = ROOT / "build" / "test_top" / "pulse_models"
SAMPLE_NS = 12.5
MARGIN = 4500
PREFIX = 4200
TAIL = 2500
DECAY = 2000.0
WAVEFORM_SLOT = 0x000000
PULSE_SLOT = 0x400000
# an update may reach the histogram this many samples after its event completes, and a sample reaches the
# channels this many samples after it left the converter's pipeline
UPDATE_MARGIN = 1000
INPUT_LATENCY = 64
PACKET_EVENTS = 91


# registers of the pulse image

def pulse_address(name):
    number, offset, _ = REGISTERS[("pulse", name)]
    return number * 0x800 + offset


def channel_address(channel, name):
    _, offset, _ = REGISTERS[("pulse_channel", name)]
    return (16 + channel) * 0x800 + offset


def pulse_reset(name):
    return REGISTERS[("pulse_channel", name)][2]


WINDOW = pulse_address("window_bins")


def build():
    sources = rtl_sources(RTL) + ecp5_models() + model_sources() + testbench_sources() + [toplib.TB / "tb_probes.sv", TB / "tb_top_pulse.sv"]
    name = toplib.build_name("tb_top_pulse")
    with build_lock(name):
        return verilator_build(f"test_top/{name}", "tb_top_pulse", sources, flags=toplib.verilator_flags(),
                               timeout=1800)


def simulate(name, script, stimulus, plusargs=(), timeout=1800):
    return toplib.simulate(f"pulse_{name}", script, stimulus, plusargs=(toplib.LATE_READ,) + tuple(plusargs),
                           binary=build(), timeout=timeout)


# settings

def shaping(rise, flat, scale, **changes):
    """pulse settings for the stimulus decay, about scale energy units per ADC unit of step height"""
    pole_zero = pole_zero_coefficient(DECAY)
    shift, gain = energy_gain(rise, pole_zero, scale)
    settings = PulseSettings(rise=rise, flat=flat, pole_zero=pole_zero, energy_shift=shift, gain=gain,
                             peak=rise + flat * 7 // 10, pileup=rise + flat, pulse_threshold=100,
                             bl_holdoff=2 * rise + flat + 32, bl_weight=64, cfd_delay=2, cfd_fraction=128)
    return replace(settings, **changes)


@dataclass
class PulseSetup:
    discriminator: list
    pulse: list
    list_mode: int = 0xFFFF
    trigger_mask: int = 0xFFFF
    trigger_width: int = 8
    # settings written in mid-run: (channel, converter sample at which it acts, setting, value)
    changes: tuple = ()

    def model_pulse(self):
        # a bad input for the break check: every gain one percent high in the model
        if BREAK == "model":
            return [replace(p, gain=min((1 << 17) - 1, p.gain * 101 // 100)) for p in self.pulse]
        return self.pulse


def channel_values(discriminator, pulse):
    d, p = discriminator, pulse
    return {"polarity": d.polarity, "fast_length": d.fast_length, "bl_shift": d.bl_shift, "holdoff": d.holdoff,
            "threshold": to_unsigned(d.threshold, 16), "cfd": p.cfd_fraction << 8 | p.cfd_delay,
            "shaping": p.flat << 16 | p.rise, "pole_zero": p.pole_zero, "energy_shift": p.energy_shift,
            "gain": p.gain, "peak": p.peak, "pileup": p.pileup,
            "pulse_threshold": to_unsigned(p.pulse_threshold, 16), "bl_holdoff": p.bl_holdoff,
            "bl_weight": p.bl_weight, "histogram": p.hist_pileup}


def channel_writes(setup, channels=range(16)):
    return [(channel_address(c, name), value) for c in channels
            for name, value in channel_values(setup.discriminator[c], setup.pulse[c]).items()]


def global_writes(setup):
    return [
        (address("net", "stream_mac_high"), HOST_MAC >> 32),
        (address("net", "stream_mac_low"), HOST_MAC & 0xFFFFFFFF),
        (address("net", "stream_ip"), HOST_IP),
        (pulse_address("list_mode"), setup.list_mode),
        (address("acquisition", "trigger_mask"), setup.trigger_mask),
        (address("acquisition", "trigger_width"), setup.trigger_width),
    ]


class Session:
    """identifier, scratch, pulse settings of every channel and arm, all over the register protocol"""

    def __init__(self, script, setup):
        self.script = script
        self.setup = setup
        self.tags = {}

    def start(self, port=toplib.HOST_PORT):
        s = self.script
        s.wait_us(15)
        self.tags["open"] = s.open(port)
        self.tags["ident"] = s.request(read_op(address("ident", "magic")) + read_op(address("ident", "variant"))
                                       + read_op(address("ident", "build")) + read_op(address("ident", "scratch")),
                                       port=port, prefix="ident")
        self.tags["globals"] = s.writes(global_writes(self.setup), port=port)
        self.tags["channels"] = [s.writes(channel_writes(self.setup, range(0, 8)), port=port),
                                 s.writes(channel_writes(self.setup, range(8, 16)), port=port)]
        self.tags["readback"] = s.request(read_op(channel_address(5, "shaping")) + read_op(channel_address(12, "gain"))
                                          + read_op(pulse_address("list_mode")), port=port, prefix="readback")

    def arm(self, ready_timeout_us=3000):
        s = self.script
        self.tags["ready"] = s.poll(address("acquisition", "state"), 0x4, 0x4, ready_timeout_us)
        self.tags["arm"] = s.write(address("acquisition", "control"), 1)
        self.tags["armed"] = s.poll(address("acquisition", "state"), 0x3, 0x3, 200)

    def check_start(self, log):
        ident = log.response(self.tags["ident"])
        assert ident.status == 0 and ident.results[0::2] == [0] * 4
        magic, code, build_id, scratch = ident.results[1::2]
        assert magic == reset_value("ident", "magic")
        assert code & 0xFF == 1 and not code >> 8 & 1, f"variant {code:08x} is not the pulse image"
        assert code >> 16 == toplib.RELEASE_VERSION, f"variant {code:08x}"
        assert build_id == 0x600DB11D
        assert scratch == reset_value("ident", "scratch")
        for tag in [self.tags["globals"]] + self.tags["channels"]:
            response = log.response(tag)
            assert response.status == 0 and set(response.results) == {0}, tag
        values = channel_values(self.setup.discriminator[5], self.setup.pulse[5])
        gain = self.setup.pulse[12].gain
        assert log.response(self.tags["readback"]).results == [0, values["shaping"], 0, gain, 0,
                                                              self.setup.list_mode]
        for tag in ("ready", "armed"):
            assert log.polls[self.tags[tag]][0] == "done", tag


def window_requests(script, channel, first=0, count=HISTOGRAM_BINS):
    """bins of one channel through the window in burst reads that fill one response each"""
    tags = []
    words = write_op(pulse_address("window"), channel)
    bin_index = first
    while bin_index < first + count:
        size = min(363 - len(words) // 2, first + count - bin_index)
        tags.append(script.request(words + toplib.burst_op(WINDOW + 4 * bin_index, size), prefix="window"))
        bin_index += size
        words = []
    return tags


def window_bins(log, tags):
    """bins read by window_requests, and every status word"""
    bins, statuses = [], []
    for index, tag in enumerate(tags):
        response = log.response(tag)
        assert response.status == 0, f"{tag}: request status {response.status}"
        results = response.results[1:] if index == 0 else response.results
        if index == 0:
            statuses.append(response.results[0])
        statuses.append(results[0])
        bins += results[1:]
    return bins, statuses


# stimulus

def pulse_stimulus(pulses, count, seed=7, noise=2.0, negative=()):
    """pulses maps a channel to (sample, step height) pairs; channels in negative get negative pulses"""
    baselines = [40 * c - 300 for c in range(16)]
    samples = []
    for channel in range(16):
        times = [t for t, _ in pulses.get(channel, ())]
        heights = iter([a for _, a in pulses.get(channel, ())])
        source = PulseSource(count=count, times=tuple(times), amplitude=lambda _, h=heights: next(h), rise=3.0,
                             decay=DECAY, baseline=baselines[channel], noise=noise,
                             polarity=int(channel in negative), seed=seed + channel)
        samples.append(generate(source).samples)
    return Stimulus(baselines, samples)


# stream

@dataclass
class Record:
    kind: int
    words: list
    time: int
    packet: int


def record_length(word):
    kind = word >> 24
    if kind in (TYPE_EPOCH, TYPE_LIST):
        return 4
    if kind in (TYPE_SKIP, TYPE_HISTOGRAM):
        return word & 0xFFFFFF
    return 0


def decode_stream(packets):
    """records of the stream and the places where the host had to resynchronize. The numbering restarts at
    every arm without cutting the stream, so a record continues across the restart. A packet whose record
    offset disagrees with the record in progress shows a packet lost without a gap in the numbering."""
    records, resyncs, pending = [], [], []
    synced = True
    expected = (0, 0)
    for index, (time, payload) in enumerate(packets):
        header = PacketHeader.decode(payload)
        data = payload[4:]
        assert header.count == len(data), "packet length differs from its header"
        restart = header.sequence == 0 and header.position == 0
        if (header.sequence, header.position) != expected and not restart:
            resyncs.append(("gap", index, len(pending)))
            pending, synced = [], False
        expected = (header.sequence + 1, (header.position + header.count) & 0xFFFFFFFF)
        if synced and pending:
            remaining = record_length(pending[0]) - len(pending)
            boundary = remaining if remaining < len(data) else 0xFFFF
        else:
            boundary = 0
        if synced and header.first_record != 0xFFFF and header.first_record != boundary:
            resyncs.append(("offset", index, len(pending)))
            pending, synced = [], False
        if not synced:
            if header.first_record == 0xFFFF:
                continue
            data = data[header.first_record:]
            synced = True
        pending += data
        while pending:
            length = record_length(pending[0])
            if length < 1:
                resyncs.append(("type", index, len(pending)))
                pending, synced = [], False
                break
            if len(pending) < length:
                break
            records.append(Record(pending[0] >> 24, pending[:length], time, index))
            pending = pending[length:]
    return records, resyncs, pending


def epochs(records):
    groups = []
    for record in records:
        if record.kind == TYPE_EPOCH:
            marker, _ = EpochMarker.decode(record.words)
            groups.append({"marker": marker, "events": [], "histograms": [], "skips": [], "order": [],
                           "time": record.time})
            continue
        assert groups, f"a record of type {record.kind:#x} precedes every epoch marker"
        group = groups[-1]
        group["order"].append(record.kind)
        if record.kind == TYPE_LIST:
            group["events"].append(record.words)
        elif record.kind == TYPE_HISTOGRAM:
            group["histograms"].append(record)
        elif record.kind == TYPE_SKIP:
            group["skips"].append(record)
    return groups


def stream_groups(log):
    records, resyncs, pending = decode_stream(log.packets)
    assert not resyncs, f"the host lost the records at {resyncs}"
    assert pending == [], "the stream ends inside a record"
    return records, epochs(records)


def histogram_of(record):
    words = record.words
    assert len(words) == HISTOGRAM_BINS + 2 and words[0] == 0x21 << 24 | HISTOGRAM_BINS + 2, \
        f"histogram record header {words[0]:08x}, {len(words)} words"
    assert words[1] & 0x0FFFFFFF == 0, f"histogram record word 1 is {words[1]:08x}"
    return words[1] >> 28, words[2:]


# model

@dataclass
class EpochModel:
    begin: int
    zeros: dict
    events: list
    dones: list
    updates: list
    histograms: list
    pulses: list
    trig: list
    cross: list
    pcross: list = field(default_factory=list)
    missing: int = 0

    def timestamp_index(self, side, timestamp):
        """converter sample index of a timestamp of one side"""
        return timestamp + self.zeros[side]


def code_of(placements, channel, index):
    """code of a converter sample: a stimulus where one was placed, the baseline elsewhere"""
    for start, stimulus in placements:
        offset = index - start
        if 0 <= offset < len(stimulus.samples[channel]):
            return stimulus.samples[channel][offset]
    return placements[0][1].baselines[channel]


def placements_of(stimulus, injects, side):
    return [((inject[1], inject[2])[side], stimulus) for inject in injects]


def model_epoch(stimulus, injects, zeros, setup):
    """the reference model over one epoch, in timestamp samples: sample t of side s is converter sample
    t + zeros[s], which holds a stimulus where an inject placed one and the baseline elsewhere. Results are
    kept in the build folder, since several test processes compare the same epochs."""
    key = hashlib.sha256(repr((stimulus.baselines, stimulus.samples, [i[1:3] for i in injects], sorted(zeros.items()),
                               setup.discriminator, setup.model_pulse(), setup.trigger_mask, setup.changes,
                               BREAK)).encode()).hexdigest()
    path = MODELS / f"{key[:24]}.pickle"
    if path.exists():
        return pickle.loads(path.read_bytes())
    model = run_model(stimulus, injects, zeros, setup)
    MODELS.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(f".{os.getpid()}")
    temporary.write_bytes(pickle.dumps(model))
    temporary.replace(path)
    return model


def run_model(stimulus, injects, zeros, setup):
    placements = {s: placements_of(stimulus, injects, s) for s in (0, 1)}
    first = min(start - zeros[s] for s in (0, 1) for start, _ in placements[s])
    begin = first - PREFIX
    end = max(start - zeros[s] for s in (0, 1) for start, _ in placements[s]) + len(stimulus.samples[0]) + TAIL
    samples = []
    for channel in range(16):
        side = channel // 8
        samples.append([code_of(placements[side], channel, t + zeros[side]) for t in range(begin, end)])
    changes = {}
    for channel, index, name, value in sorted(setup.changes, key=lambda change: change[1]):
        before = changes[channel][-1][1] if channel in changes else setup.model_pulse()[channel]
        start = round(index) - zeros[channel // 8] - begin
        changes.setdefault(channel, []).append((start, replace(before, **{name: value})))
    run = run_pulse(samples, setup.discriminator, setup.model_pulse(), arm=-begin, changes=changes)
    assert not run.pending, f"{len(run.pending)} pulses complete after the model's run"
    events = [[] for _ in range(16)]
    dones = [[] for _ in range(16)]
    updates = [[] for _ in range(16)]
    histograms = [[0] * HISTOGRAM_BINS for _ in range(16)]
    for pulse in run.pulses:
        events[pulse.channel].append(pulse.event.encode())
        dones[pulse.channel].append(pulse.done + begin)
        if pulse.histogram_bin is not None:
            # a bad input for the break check: every update one bin up in the model
            bin_index = (pulse.histogram_bin + (BREAK == "histogram")) % HISTOGRAM_BINS
            updates[pulse.channel].append((pulse.done + begin, bin_index))
            histograms[pulse.channel][bin_index] += 1
    pcross = [[n + begin for n in trace.slope.crosses()] for trace in run.traces]
    trig = trigger_out([trace.cross for trace in run.traces], setup.trigger_mask)
    return EpochModel(begin, dict(zeros), events, dones, updates, histograms, [len(p) for p in pcross], trig,
                      lane_masks(run.traces, "cross"), pcross)


def events_by_channel(words_list):
    got = [[] for _ in range(16)]
    for words in words_list:
        assert len(words) == 4 and words[0] >> 24 == TYPE_LIST
        got[words[0] >> 20 & 0xF].append(words)
    return got


def timestamp_of(words):
    return (words[0] & 0xFFFF) << 32 | words[1]


def describe(words):
    event, _ = ListModeEvent.decode(words)
    return (f"channel {event.channel} at {event.timestamp}, energy {event.energy}, pile-up {int(event.pileup)}, "
            f"saturated {int(event.saturated)}, cfd {int(event.cfd_valid)}/{event.cfd_fraction}")


def shifted(words, offset):
    timestamp = (timestamp_of(words) + offset) & (1 << 48) - 1
    return [words[0] & ~0xFFFF | timestamp >> 32, timestamp & 0xFFFFFFFF] + list(words[2:])


def fit_zeros(got, stimulus, injects, setup):
    """the converter sample of timestamp 0 on each side. Every channel's first event is one of the model's
    events of that channel, so each channel allows a few offsets, and the side's offset is the one that all
    its channels allow."""
    guess = {s: (injects[0][1], injects[0][2])[s] - MARGIN for s in (0, 1)}
    model = model_epoch(stimulus, injects[:1], guess, setup)
    offsets = {0: None, 1: None}
    for channel in range(16):
        if got[channel] and model.events[channel]:
            allowed = {timestamp_of(got[channel][0]) - timestamp_of(words) for words in model.events[channel]}
            side = channel // 8
            offsets[side] = allowed if offsets[side] is None else offsets[side] & allowed
    found = {}
    for side, values in offsets.items():
        if values is None:
            continue
        assert values, f"side {side}: the first events of its channels allow no common timestamp offset"
        # a side with few events can allow more than one offset, the one under which most events match is taken
        scores = {}
        for offset in values:
            want = {(c, tuple(shifted(words, offset))) for c in range(8 * side, 8 * side + 8)
                    for words in model.events[c]}
            scores[offset] = sum((c, tuple(words)) in want for c in range(8 * side, 8 * side + 8) for words in got[c])
        best = max(scores.values())
        chosen = [offset for offset, score in scores.items() if score == best]
        assert len(chosen) == 1, f"side {side}: timestamp offsets {chosen} fit the events equally"
        found[side] = guess[side] - chosen[0]
    assert found, "no event in the epoch"
    located = set(found)
    zeros = {side: found.get(side, found.get(1 - side)) for side in (0, 1)}
    return zeros, located


def compare_events(got, model, list_mode, cut=None, lost=None):
    """every channel's events against the model in order. An epoch cut at converter sample cut[side] may end
    early, but only after every event that completed well before the cut. Events that complete within
    lost[side] (first and last converter sample) may be missing, in one packet's worth."""
    problems = []
    missing = 0
    for channel in range(16):
        side = channel // 8
        enabled = list_mode >> channel & 1
        want = model.events[channel] if enabled else []
        dones = [model.timestamp_index(side, done) for done in model.dones[channel]] if enabled else []
        mine = got[channel]
        if lost is not None:
            low, high = lost[side]
            position = 0
            for words in mine:
                while position < len(want) and want[position] != words:
                    if not low <= dones[position] <= high:
                        problems.append(f"channel {channel}: event {describe(want[position])} is missing, it "
                                        f"completed at converter sample {dones[position]}, outside {low} to {high}")
                    position += 1
                    missing += 1
                if position == len(want):
                    problems.append(f"channel {channel}: event {describe(words)} is none of the model's, in order")
                    break
                position += 1
            if position < len(want):
                problems.append(f"channel {channel}: {len(want) - position} events missing at the end")
            continue
        if cut is not None:
            settled = sum(1 for done in dones if done < cut[side] - UPDATE_MARGIN)
            if len(mine) < settled:
                problems.append(f"channel {channel}: {len(mine)} events before the cut, the model completes "
                                f"{settled} well before it")
            want = want[:len(mine)]
        if mine != want:
            index = first_difference(mine, want)
            problems.append(f"channel {channel} event {index} of {len(want)}: "
                            f"rtl {describe(mine[index]) if index < len(mine) else 'none'}, "
                            f"model {describe(want[index]) if index < len(want) else 'none'}")
    if missing > PACKET_EVENTS:
        problems.append(f"{missing} events missing, more than one packet holds")
    assert not problems, "events differ from the model:\n" + "\n".join(problems[:12])
    return missing


def converter_index(log, inject, side, time_ns, margin=MARGIN):
    """converter sample leaving the pipeline at a time of the log, counted from the inject of the epoch"""
    _, start_a, start_b, inject_ns = inject
    start = (start_a, start_b)[side]
    return start - margin + (time_ns - inject_ns) / SAMPLE_NS


def check_zero_window(log, inject, zeros, low_ns, high_ns):
    """timestamp 0 is a sample that reached the channels between two times of the log"""
    for side in (0, 1):
        low = converter_index(log, inject, side, low_ns) - INPUT_LATENCY
        high = converter_index(log, inject, side, high_ns)
        assert low <= zeros[side] <= high, (f"side {side}: timestamp 0 at converter sample {zeros[side]}, "
                                            f"outside {low:.0f} to {high:.0f}")


def compare_epoch(group, stimulus, injects, setup, cut=None, lost=None):
    """every event of an epoch against the model; returns the model with the fitted timestamp origins"""
    got = events_by_channel(group["events"])
    zeros, located = fit_zeros(got, stimulus, injects, setup)
    assert abs(zeros[0] - zeros[1]) <= 1, f"sides differ by {zeros[0] - zeros[1]} samples"
    model = model_epoch(stimulus, injects, zeros, setup)
    model.missing = compare_events(got, model, setup.list_mode, cut, lost)
    model.zeros["located"] = located
    return model


def histogram_bounds(model, channel, low_index, high_index):
    """per bin, the updates that must be in by low_index and those that can be in by high_index"""
    side = channel // 8
    low = [0] * HISTOGRAM_BINS
    high = [0] * HISTOGRAM_BINS
    for done, bin_index in model.updates[channel]:
        at = model.timestamp_index(side, done)
        if at < low_index - UPDATE_MARGIN:
            low[bin_index] += 1
        if at < high_index:
            high[bin_index] += 1
    return low, high


def first_difference(got, want):
    return next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))


def trigger_model(model):
    return SimpleNamespace(trig=model.trig, cross=model.cross)


def trigger_latencies(log, model, inject, before_ps=None, partial=False):
    return toplib.trigger_latencies(log, trigger_model(model), model.begin, model.zeros,
                                    after_ps=inject[3] * 1000, before_ps=before_ps, partial=partial)
