import math
from dataclasses import dataclass, field

from .common import CHANNELS, TIMESTAMP_MASK, check_range
from .discriminator import cfd_search, cfd_signal, discriminate, trigger_out
from .formats import ChannelRecord, WaveformEvent

RING = 4096

FREE = "free"
LIVE = "live"
POST = "post"
BUSY = "busy"


@dataclass(frozen=True)
class WaveformSettings:
    record_length: int = 64
    pretrigger: int = 16
    cfd_delay: int = 2
    cfd_fraction: int = 128
    zs_enable: int = 0
    zs_threshold: int = 0

    def __post_init__(self):
        check_range("record_length", self.record_length, 2, RING)
        if self.record_length % 2:
            raise ValueError(f"record_length = {self.record_length} is odd")
        check_range("pretrigger", self.pretrigger, 0, self.record_length)
        check_range("cfd_delay", self.cfd_delay, 1, 15)
        check_range("cfd_fraction", self.cfd_fraction, 0, 255)
        check_range("zs_enable", self.zs_enable, 0, 1)
        check_range("zs_threshold", self.zs_threshold, 0, (1 << 15) - 1)


@dataclass(frozen=True)
class CoincidenceSettings:
    coinc_mask: int = 0xFFFF
    multiplicity: int = 1
    window: int = 8
    readout_mask: int = 0
    readout_self: int = 1

    def __post_init__(self):
        check_range("coinc_mask", self.coinc_mask, 0, 0xFFFF)
        check_range("multiplicity", self.multiplicity, 1, 16)
        check_range("window", self.window, 1, 128)
        check_range("readout_mask", self.readout_mask, 0, 0xFFFF)
        check_range("readout_self", self.readout_self, 0, 1)


def coincidence(crosses, settings, arm=0):
    """fire samples and readout sets, from the sorted cross samples of each channel"""
    window = settings.window
    loaded = [None] * CHANNELS
    by_sample = {}
    for channel, samples in enumerate(crosses):
        for n in samples:
            by_sample.setdefault(n, []).append(channel)

    fires = []
    for n in sorted(by_sample):
        crossing = [c for c in by_sample[n] if settings.coinc_mask >> c & 1]
        for channel in crossing:
            loaded[channel] = n
        participants = 0
        for channel in range(CHANNELS):
            if loaded[channel] is not None and n - loaded[channel] < window:
                participants |= 1 << channel
        if crossing and bin(participants).count("1") >= settings.multiplicity and n >= arm:
            readout = participants if settings.readout_self else settings.readout_mask
            fires.append((n, readout))
            loaded = [None] * CHANNELS
    return fires


class Buffer:
    __slots__ = ("state", "since", "end", "release")

    def __init__(self):
        self.state = FREE
        self.since = None
        self.end = None
        self.release = None


class ChannelBuffers:
    """double buffer of one waveform channel, advanced by events rather than sample by sample"""

    def __init__(self, arm):
        self.buffers = [Buffer(), Buffer()]
        self.buffers[0].state = LIVE
        self.buffers[0].since = arm

    def _live_or_post(self):
        return any(b.state in (LIVE, POST) for b in self.buffers)

    def _make_live(self, sample):
        for buffer in self.buffers:
            if buffer.state == FREE:
                buffer.state = LIVE
                buffer.since = sample
                return

    def advance(self, n):
        """apply every buffer end and release at or before sample n, in time order"""
        while True:
            pending = []
            for buffer in self.buffers:
                if buffer.state == POST and buffer.end <= n:
                    pending.append((buffer.end, 0, buffer))
                elif buffer.state == BUSY and buffer.release is not None and buffer.release <= n:
                    pending.append((buffer.release, 1, buffer))
            if not pending:
                return
            sample, kind, buffer = min(pending, key=lambda item: (item[0], item[1]))
            if kind == 0:
                buffer.state = BUSY
                self._make_live(sample)
            else:
                buffer.state = FREE
                buffer.since = buffer.release = None
                if not self._live_or_post():
                    self._make_live(sample)

    def can_accept(self, n, pretrigger):
        self.advance(n)
        return any(b.state == LIVE and n - b.since >= pretrigger for b in self.buffers)

    def accept(self, n, record_length, pretrigger):
        buffer = next(b for b in self.buffers if b.state == LIVE)
        buffer.state = POST
        buffer.end = n + record_length - pretrigger
        self.advance(n)
        return buffer

    def set_release(self, buffer, sample):
        if sample is not None and sample <= buffer.end:
            raise ValueError(f"release at {sample} is not after the record is full at {buffer.end}")
        buffer.release = sample


class ListReleases:
    """release samples given per channel, taken in the order that the channel's records fill"""

    def __init__(self, releases):
        items = releases.items() if isinstance(releases, dict) else enumerate(releases)
        self.releases = {channel: list(times) for channel, times in items}
        self.used = {channel: 0 for channel in self.releases}

    def schedule(self, n, records):
        result = {}
        for channel, (end, words) in records.items():
            queue = self.releases.get(channel, [])
            index = self.used.get(channel, 0)
            result[channel] = queue[index] if index < len(queue) else None
            self.used[channel] = index + 1
        return result


class DrainReadout:
    """builder that drains admitted events one at a time, channels in ascending order"""

    def __init__(self, samples_per_word):
        self.samples_per_word = samples_per_word
        self.free_at = 0.0

    def schedule(self, n, records):
        start = max([self.free_at] + [end for end, words in records.values()]) + 4 * self.samples_per_word
        result = {}
        for channel in sorted(records):
            end, words = records[channel]
            start += words * self.samples_per_word
            result[channel] = math.ceil(start)
        self.free_at = start
        return result


def record_words(record_length, suppressed=False):
    return 3 if suppressed else 3 + record_length // 2


@dataclass
class Admission:
    sample: int
    readout_set: int
    ends: dict
    number: int


@dataclass
class AdmissionResult:
    admitted: list = field(default_factory=list)
    lost: list = field(default_factory=list)


def admit(fires, settings, arm, readout, channels=CHANNELS):
    """whole-event admission of (sample, readout set) pairs, with one WaveformSettings per channel"""
    state = [ChannelBuffers(arm) for _ in range(channels)]
    result = AdmissionResult()
    for n, readout_set in fires:
        members = [c for c in range(channels) if readout_set >> c & 1]
        if all(state[c].can_accept(n, settings[c].pretrigger) for c in members):
            buffers = {c: state[c].accept(n, settings[c].record_length, settings[c].pretrigger) for c in members}
            records = {c: (buffers[c].end, record_words(settings[c].record_length)) for c in members}
            for channel, sample in readout.schedule(n, records).items():
                state[channel].set_release(buffers[channel], sample)
            ends = {c: b.end for c, b in buffers.items()}
            result.admitted.append(Admission(n, readout_set, ends, len(result.admitted)))
        else:
            result.lost.append(n)
    return result


@dataclass
class WaveformRun:
    events: list
    words: list
    lost: list
    pending: list
    trig: list
    traces: list
    fires: list


def run_waveform(samples, discriminator, waveform, coincidence_settings, arm=0, releases=None,
                 trigger_mask=0xFFFF):
    """expected waveform events of one run, with samples and settings for each channel"""
    channels = len(samples)
    if channels != CHANNELS:
        raise ValueError("the waveform model takes 16 channels")
    count = len(samples[0])
    if any(len(s) != count for s in samples):
        raise ValueError("every channel needs the same number of samples")
    if not isinstance(discriminator, (list, tuple)):
        discriminator = [discriminator] * channels
    if not isinstance(waveform, (list, tuple)):
        waveform = [waveform] * channels

    traces = [discriminate(samples[c], discriminator[c]) for c in range(channels)]
    cross_lists = [t.crosses() for t in traces]
    trig = trigger_out([t.cross for t in traces], trigger_mask)
    fires = coincidence(cross_lists, coincidence_settings, arm)

    readout = releases if hasattr(releases, "schedule") else ListReleases(releases or {})
    result = admit(fires, waveform, arm, readout, channels)

    cfd = {}
    events, words, pending = [], [], []
    window = coincidence_settings.window
    for admission in result.admitted:
        n = admission.sample
        records = []
        complete = True
        for channel in sorted(admission.ends):
            setting = waveform[channel]
            start = n - setting.pretrigger
            stop = start + setting.record_length
            if stop > count:
                complete = False
                break
            codes = samples[channel][start:stop]
            above = traces[channel].above[start:stop]
            minimum, maximum = min(codes), max(codes)
            record = ChannelRecord(channel=channel, pretrigger=setting.pretrigger, codes=codes, above=above,
                                   minimum=minimum, maximum=maximum,
                                   suppressed=bool(setting.zs_enable) and maximum - minimum < setting.zs_threshold)

            latest = [s for s in cross_lists[channel] if n - window < s <= n]
            if latest:
                if channel not in cfd:
                    cfd[channel] = cfd_signal(traces[channel].fast, setting.cfd_delay, setting.cfd_fraction)
                found = cfd_search(cfd[channel], latest[-1])
                if found.done is None:
                    complete = False
                    break
                if found.valid:
                    record.cfd_valid = True
                    record.cfd_offset = found.zero - n
                    record.cfd_fraction = found.fraction
            records.append(record)
        if not complete:
            pending.append(admission)
            continue
        event = WaveformEvent(number=admission.number, readout_set=admission.readout_set,
                              timestamp=(n - arm) & TIMESTAMP_MASK, records=records)
        events.append(event)
        words.append(event.encode())
    return WaveformRun(events, words, result.lost, pending, trig, traces, fires)
