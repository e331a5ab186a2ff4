import contextlib
import dataclasses
import fcntl
import hashlib
import os
import pathlib
import re
import shutil
from dataclasses import dataclass, field

import yaml

from simlib import ROOT, SimError, ecp5_models, run, verilator_build, icarus_build, workdir
from snowpack_model import (CoincidenceSettings, DiscriminatorSettings, WaveformSettings,
                            expected_waveform_words)
from snowpack_model.formats import (EpochMarker, FormatError, PacketHeader, WaveformEvent, split_records,
                                    TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM)
from snowpack_model.generator import PulseSource, generate
from snowpack_model.waveform import DrainReadout

HERE = ROOT / "tests" / "top"
TB = ROOT / "tb" / "top"
WORK = ROOT / "build" / "test_top"
FILE_SAMPLES = 32768
SAMPLE_NS = 12.5
HOST_PORT = 0x4001
# version 1.0, major in bits 31:24 of the variant register
RELEASE_VERSION = 0x0100


# register map from the page descriptions

def _register_map():
    registers = {}
    for path in sorted((ROOT / "regs").glob("p*.yaml")):
        page = yaml.safe_load(path.read_text())
        for register in page.get("registers") or []:
            number = page["page"] if "page" in page else page["pages"][0]
            registers[(page["name"], register["name"])] = (number, register["offset"],
                                                         register.get("reset", 0))
    return registers


REGISTERS = _register_map()


def address(page, name, channel=0):
    number, offset, _ = REGISTERS[(page, name)]
    if page == "wave_channel":
        number = 16 + channel
    return number * 0x800 + offset


def reset_value(page, name):
    return REGISTERS[(page, name)][2]


# build

@contextlib.contextmanager
def build_lock(name):
    path = WORK / "locks" / f"{name}.lock"
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        yield


def rtl_sources(rtl=None):
    rtl = pathlib.Path(rtl or ROOT / "rtl")
    packages = [rtl / "gen" / "regmap_pkg.sv"] + sorted(p for p in rtl.glob("*/*_pkg.sv") if p.parent.name != "gen")
    units = sorted(p for p in rtl.glob("*/*.sv")
                   if not p.name.endswith("_pkg.sv") and p.parent.name != "gen" and p.name != "lane_side_timing.sv")
    return packages + units


def model_sources():
    return [ROOT / "sim" / "models" / name for name in ("adc_model.sv", "sdram_model.sv", "flash_model.sv",
                                                               "mdio_phy.sv")]


def testbench_sources():
    return [TB / "rgmii_host.sv", TB / "tb_top.sv"]


# TOP_COVERAGE=<folder> builds every top-level testbench with line coverage, and each run leaves its
# data in that folder
COVERAGE = os.environ.get("TOP_COVERAGE", "")


def verilator_flags():
    flags = ["--timescale", "1ns/1ps", "-O3", "-CFLAGS", "-O2", "--x-assign", "fast", "--x-initial", "fast"]
    return flags + ["--coverage-line"] if COVERAGE else flags


def build_name(name):
    return f"{name}_coverage" if COVERAGE else name


def build(rtl=None, params=None, name="tb_top"):
    sources = rtl_sources(rtl) + ecp5_models() + model_sources() + testbench_sources() + [TB / "tb_probes.sv"]
    name = build_name(name)
    label = f"test_top/{name}"
    with build_lock(name):
        return verilator_build(label, "tb_top", sources, params=params or {}, flags=verilator_flags(),
                               timeout=1800)


# bad inputs that every test must be seen to catch: TOP_BREAK=address moves every
# register access by one word, TOP_BREAK=model compares events with a changed pretrigger,
# TOP_BREAK=response flips bit 0 of every request status and result word that the host logged and
# TOP_BREAK=unknown runs the four-state simulation on a copy of rtl/ whose flash chip select has no reset
BREAK = os.environ.get("TOP_BREAK", "")
SHIFT = 4 if BREAK == "address" else 0
UNRESET = (pathlib.Path("top") / "flash_page.sv",
           "      select     <= FLASH_CONTROL_RESET[FLASH_CONTROL_SELECT_LSB];\n")


def four_state_rtl():
    """rtl/, or for TOP_BREAK=unknown a copy in the build folder with one register left without reset"""
    if BREAK != "unknown":
        return ROOT / "rtl"
    copy = WORK / "unreset_rtl" / str(os.getpid())
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)
    path, line = UNRESET
    text = (copy / path).read_text()
    if text.count(line) != 1:
        raise SimError(f"the reset of {path} to remove is not found once")
    (copy / path).write_text(text.replace(line, ""))
    return copy


def four_state_build(variant, name):
    """the top-level testbench in Icarus Verilog, with the monitor of unknown control levels"""
    sources = (rtl_sources(four_state_rtl()) + ecp5_models() + model_sources() + testbench_sources()
               + [TB / "tb_top_xcheck.sv"])
    with build_lock(name):
        return icarus_build(f"test_top/{name}", "tb_top_xcheck", sources, params={"VARIANT": variant})


def unknown_controls(log):
    """control signals seen at an unknown level after the reset, with their first times"""
    summary = re.search(r"^xcheck (\d+) signals, (\d+) unknown values", log.output, re.MULTILINE)
    if not summary:
        raise AssertionError("the four-state monitor gave no summary")
    unknown = {}
    for name, value, time in re.findall(r"^unknown (\S+) (\S+) (\S+)$", log.output, re.MULTILINE):
        unknown.setdefault(name, []).append((value, time))
    return int(summary.group(1)), int(summary.group(2)), unknown


# command script of the testbench

def read_op(where):
    return [where + SHIFT & 0xFFFC]


def write_op(where, value):
    return [1 << 30 | where + SHIFT & 0xFFFC, value & 0xFFFFFFFF]


def burst_op(where, count):
    return [2 << 30 | count << 16 | where + SHIFT & 0xFFFC]


class Script:
    def __init__(self):
        self.lines = []
        self.count = 0

    def _tag(self, prefix):
        self.count += 1
        return f"{prefix}{self.count}"

    def _add(self, command, tag, *numbers):
        self.lines.append(" ".join([command, tag] + [f"{n & 0xFFFFFFFF:x}" for n in numbers]))
        return tag

    def note(self, text):
        self.lines.append(f"# {text}")

    def open(self, port=HOST_PORT):
        return self._add("open", self._tag("open"), port)

    def request(self, words, port=HOST_PORT, flags=0, timeout_us=200, prefix="req"):
        return self._add("req", self._tag(prefix), flags, port, int(timeout_us * 1000), len(words), *words)

    def keep(self, words, port=HOST_PORT, prefix="kept"):
        """a request numbered now in its port's session and sent later by send"""
        return self._add("keep", self._tag(prefix), port, len(words), *words)

    def send(self, tag):
        self.lines.append(f"send {tag}")
        return tag

    def read(self, where, port=HOST_PORT):
        return self.request(read_op(where), port, prefix="read")

    def write(self, where, value, port=HOST_PORT):
        return self.request(write_op(where, value), port, prefix="write")

    def writes(self, pairs, port=HOST_PORT):
        words = []
        for where, value in pairs:
            words += write_op(where, value)
        return self.request(words, port, prefix="writes")

    def poll(self, where, mask, value, timeout_us, port=HOST_PORT):
        return self._add("poll", self._tag("poll"), port, where + SHIFT, mask, value, timeout_us)

    def wait_us(self, us):
        return self._add("wait", self._tag("wait"), int(us * 1000))

    def quiet(self, us, timeout_us):
        return self._add("quiet", self._tag("quiet"), us, timeout_us)

    def inject(self, margin=2048):
        return self._add("inject", self._tag("inject"), margin)

    def sample_clock(self, running):
        return self._add("sample_clock", self._tag("clock"), int(running))

    def pause(self, us):
        return self._add("pause", self._tag("pause"), int(us * 1000))

    def hold_monitors(self, hold):
        return self._add("hold_monitors", self._tag("hold"), int(hold))

    def phase(self, side, picoseconds):
        return self._add("phase", self._tag("phase"), side, picoseconds)

    def gap(self, octets):
        return self._add("gap", self._tag("gap"), octets)

    def slip(self, side, lane, bits):
        return self._add("slip", self._tag("slip"), side, lane, bits)

    def drop(self):
        return self._add("drop", self._tag("drop"))

    def text(self):
        return "\n".join(self.lines + ["end done"]) + "\n"


# log of a run

@dataclass
class Response:
    tag: str
    time: int
    latency: int
    words: list

    @property
    def status(self):
        return self.words[3] >> 16

    @property
    def executed(self):
        return self.words[3] & 0xFFFF

    @property
    def results(self):
        return self.words[4:]


@dataclass
class RunLog:
    text: str
    responses: dict = field(default_factory=dict)
    silences: set = field(default_factory=set)
    sent: dict = field(default_factory=dict)
    arrivals: list = field(default_factory=list)
    polls: dict = field(default_factory=dict)
    injects: list = field(default_factory=list)
    triggers: list = field(default_factory=list)
    reboots: list = field(default_factory=list)
    short_reboots: list = field(default_factory=list)
    steps: dict = field(default_factory=dict)
    sdram: tuple = ()
    host: tuple = ()
    frames: list = field(default_factory=list)
    flash: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    output: str = ""

    def response(self, tag):
        if tag not in self.responses:
            raise AssertionError(f"no response to {tag}")
        return self.responses[tag]

    def value(self, tag, index=0):
        response = self.response(tag)
        assert response.status == 0, f"{tag}: request status {response.status}"
        status = response.results[2 * index]
        assert status == 0, f"{tag}: operation status {status}"
        return response.results[2 * index + 1]


def parse_log(text):
    log = RunLog(text)
    for line in text.splitlines():
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        if kind == "response":
            words = [int(w, 16) for w in parts[5:]]
            if BREAK == "response":
                words = words[:3] + [words[3] ^ 0x10000] + [w ^ 1 for w in words[4:]]
            log.responses[parts[1]] = Response(parts[1], int(parts[2]), int(parts[3]), words)
        elif kind == "silence":
            log.silences.add(parts[1])
        elif kind == "sent":
            log.sent[parts[1]] = (int(parts[2]), int(parts[3]), int(parts[4]))
        elif kind == "arrival":
            log.arrivals.append((int(parts[1]), int(parts[2]), [int(w, 16) for w in parts[4:]]))
        elif kind == "poll":
            log.polls[parts[1]] = (parts[2], int(parts[3]), int(parts[5], 16) if parts[2] == "done" else None)
        elif kind == "inject":
            log.injects.append((parts[1], int(parts[2]), int(parts[3]), int(parts[4])))
        elif kind == "trig":
            log.triggers.append(tuple(int(p) for p in parts[1:]))
        elif kind == "reboot" and parts[1] == "short":
            log.short_reboots.append((int(parts[2]), int(parts[3])))
        elif kind == "reboot":
            log.reboots.append((int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16),
                                int(parts[5], 16)))
        elif kind == "step":
            log.steps[parts[2]] = int(parts[3])
        elif kind == "sdram":
            log.sdram = tuple(int(p) for p in parts[1:])
        elif kind == "host":
            log.host = tuple(int(p) for p in parts[1:])
        elif kind == "frame":
            log.frames.append(parts[1:])
        elif kind == "flash":
            log.flash.append(parts[1:])
    return log


def parse_packets(text):
    packets = []
    current = None
    for line in text.splitlines():
        if line.startswith("packet"):
            _, time, count = line.split()
            current = (int(time), [])
            packets.append(current)
        elif line.strip():
            current[1].append(int(line, 16))
    return packets


# stimulus

@dataclass
class Stimulus:
    """16 channels of codes, injected into both converters after a constant baseline"""
    baselines: list
    samples: list


def make_stimulus(pulses, count=6000, noise=2.0, amplitude=600.0, seed=5, polarity=0):
    """pulses maps a channel to a list of sample times within the stimulus"""
    baselines = [40 * c - 300 for c in range(16)]
    samples = []
    for channel in range(16):
        source = PulseSource(count=count, amplitude=amplitude * (1 + 0.05 * channel), rise=3.0, decay=300.0,
                             baseline=baselines[channel], noise=noise, polarity=polarity,
                             times=tuple(pulses.get(channel, ())), seed=seed + channel)
        samples.append(generate(source).samples)
    return Stimulus(baselines, samples)


def write_inputs(folder, stimulus):
    (folder / "baselines.hex").write_text("".join(f"{b & 0x3FFF:04x}\n" for b in stimulus.baselines))
    for side, letter in ((0, "a"), (1, "b")):
        lines = []
        for n in range(len(stimulus.samples[0])):
            value = 0
            for local in range(8):
                value |= (stimulus.samples[8 * side + local][n] & 0x3FFF) << (14 * local)
            lines.append(f"{value:028x}")
        (folder / f"stimulus_{letter}.hex").write_text("\n".join(lines) + "\n")


# read words leave the SDRAM model at the part's CAS latency
LATE_READ = "sdram_late_read_cycles=0"


def copy_coverage(folder, binary):
    data = folder / "coverage.dat"
    if not data.exists():
        raise SimError(f"no coverage data in {folder}")
    image = "pulse" if pathlib.Path(binary).name == "Vtb_top_pulse" else "waveform"
    target = pathlib.Path(COVERAGE) / image
    target.mkdir(parents=True, exist_ok=True)
    (target / f"{folder.name}.dat").write_bytes(data.read_bytes())


def simulate(name, script, stimulus, plusargs=(LATE_READ,), binary=None, timeout=1500, icarus=False):
    """run the testbench once; a run with the same binary and inputs is taken from its folder, so tests
    that share a run do not repeat it when pytest spreads them over workers"""
    binary = binary or build()
    arguments = ["script=script.txt", f"stimulus={len(stimulus.samples[0])}"] + list(plusargs)
    inputs = hashlib.sha256(repr((str(binary), script.text(), stimulus.baselines, stimulus.samples,
                                  arguments)).encode()).hexdigest()[:16]
    folder = WORK / "runs" / f"{name}_{inputs}"
    folder.mkdir(parents=True, exist_ok=True)
    with build_lock(f"run_{name}_{inputs}"):
        done = folder / "output.txt"
        if not done.exists():
            write_inputs(folder, stimulus)
            (folder / "script.txt").write_text(script.text())
            (folder / "command.txt").write_text(" ".join([str(binary)] + [f"+{a}" for a in arguments]) + "\n")
            output = run(binary, arguments, cwd=folder, timeout=timeout, icarus=icarus)
            done.write_text(output)
        if COVERAGE and not icarus:
            copy_coverage(folder, binary)
    log = parse_log((folder / "top.log").read_text())
    log.packets = parse_packets((folder / "stream.txt").read_text())
    log.output = done.read_text()
    log.folder = folder
    return log


# session

HOST_MAC = 0x020000000010
HOST_IP = 0xC0A8010A


@dataclass
class Setup:
    discriminator: DiscriminatorSettings = DiscriminatorSettings(threshold=120)
    waveform: WaveformSettings = WaveformSettings(record_length=32, pretrigger=8)
    coincidence: CoincidenceSettings = CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=8)
    trigger_mask: int = 0xFFFF
    trigger_width: int = 8


def per_channel(settings, channel):
    return settings[channel] if isinstance(settings, (list, tuple)) else settings


def channel_writes(setup):
    pairs = []
    for channel in range(16):
        d, w = per_channel(setup.discriminator, channel), per_channel(setup.waveform, channel)
        pairs += [
            (address("wave_channel", "polarity", channel), d.polarity),
            (address("wave_channel", "fast_length", channel), d.fast_length),
            (address("wave_channel", "bl_shift", channel), d.bl_shift),
            (address("wave_channel", "holdoff", channel), d.holdoff),
            (address("wave_channel", "threshold", channel), d.threshold & 0xFFFF),
            (address("wave_channel", "record_length", channel), w.record_length),
            (address("wave_channel", "pretrigger", channel), w.pretrigger),
            (address("wave_channel", "cfd", channel), w.cfd_fraction << 8 | w.cfd_delay),
            (address("wave_channel", "zero_suppression", channel), w.zs_enable << 31 | w.zs_threshold),
        ]
    return pairs


def global_writes(setup):
    c = setup.coincidence
    return [
        (address("net", "stream_mac_high"), HOST_MAC >> 32),
        (address("net", "stream_mac_low"), HOST_MAC & 0xFFFFFFFF),
        (address("net", "stream_ip"), HOST_IP),
        (address("wave", "coinc_mask"), c.coinc_mask),
        (address("wave", "multiplicity"), c.multiplicity),
        (address("wave", "window"), c.window),
        (address("wave", "readout"), c.readout_self << 16 | c.readout_mask),
        (address("acquisition", "trigger_mask"), setup.trigger_mask),
        (address("acquisition", "trigger_width"), setup.trigger_width),
    ]


class Session:
    """a typical host session: identifier, scratch, settings, arm"""

    def __init__(self, script, setup):
        self.script = script
        self.setup = setup
        self.tags = {}

    def start(self):
        s = self.script
        s.wait_us(15)
        self.tags["open"] = s.open()
        self.tags["ident"] = s.request(read_op(address("ident", "magic")) + read_op(address("ident", "variant"))
                                       + read_op(address("ident", "build")) + read_op(address("ident", "scratch")),
                                       prefix="ident")
        self.tags["globals"] = s.writes(global_writes(self.setup))
        pairs = channel_writes(self.setup)
        self.tags["channels"] = [s.writes(pairs[:72]), s.writes(pairs[72:])]
        self.tags["readback"] = s.request(read_op(address("wave_channel", "threshold", 5))
                                          + read_op(address("wave_channel", "record_length", 12)),
                                          prefix="readback")

    def arm(self, ready_timeout_us=3000):
        s = self.script
        self.tags["ready"] = s.poll(address("acquisition", "state"), 0x4, 0x4, ready_timeout_us)
        self.tags["arm"] = s.write(address("acquisition", "control"), 1)
        self.tags["armed"] = s.poll(address("acquisition", "state"), 0x3, 0x3, 200)

    def check_start(self, log, variant=0, build=0x600DB11D):
        ident = log.response(self.tags["ident"])
        assert ident.status == 0
        assert ident.results[0::2] == [0] * 4
        magic, code, build_id, scratch = ident.results[1::2]
        assert magic == reset_value("ident", "magic")
        assert code & 0xFF == variant and not code >> 8 & 1
        assert code >> 16 == RELEASE_VERSION, f"variant {code:08x}"
        assert build_id == build
        assert scratch == reset_value("ident", "scratch")
        for tag in [self.tags["globals"]] + self.tags["channels"]:
            response = log.response(tag)
            assert response.status == 0 and set(response.results) == {0}, tag
        readback = log.response(self.tags["readback"]).results
        assert readback == [0, per_channel(self.setup.discriminator, 5).threshold & 0xFFFF, 0,
                            per_channel(self.setup.waveform, 12).record_length]
        for tag in ("ready", "armed"):
            assert log.polls[self.tags[tag]][0] == "done", tag


# stream

@dataclass
class Stream:
    packets: list
    records: list
    words: list


def decode_stream(packets, resync=False):
    """records of a stream; without resync every packet must follow its predecessor"""
    words = []
    records = []
    expected_sequence = 0
    expected_position = 0
    pending = []
    synced = True
    for time, payload in packets:
        header = PacketHeader.decode(payload)
        data = payload[4:]
        assert header.count == len(data), "packet length differs from its header"
        gap = header.sequence != expected_sequence or header.position != expected_position
        if gap and header.sequence == 0 and header.position == 0 and header.first_record == 0:
            # numbering restarts when acquisition is armed again after a loss
            assert not pending, "a record was cut where the stream numbering restarts"
            gap = False
        if gap and not resync:
            raise AssertionError(f"packet {header.sequence} at position {header.position}, expected "
                                 f"{expected_sequence} at {expected_position}")
        if gap:
            synced = False
            pending = []
        expected_sequence = header.sequence + 1
        expected_position = (header.position + header.count) & 0xFFFFFFFF
        words += data
        if not synced:
            if header.first_record == 0xFFFF:
                continue
            data = data[header.first_record:]
            synced = True
        pending += data
        while pending:
            length = 4 if pending[0] >> 24 == 0x20 else pending[0] & 0xFFFFFF
            if pending[0] >> 24 not in (TYPE_SKIP, TYPE_EPOCH, TYPE_WAVEFORM) or length < 1:
                if not resync:
                    raise AssertionError(f"unknown record word {pending[0]:08x}")
                synced = False
                pending = []
                break
            if len(pending) < length:
                break
            records.append((pending[0] >> 24, pending[:length], time))
            pending = pending[length:]
    return Stream(packets, records, words), pending


def epochs(records):
    """events grouped behind their epoch markers"""
    groups = []
    for kind, words, time in records:
        if kind == TYPE_EPOCH:
            marker, _ = EpochMarker.decode(words)
            groups.append({"marker": marker, "events": [], "skips": [], "time": time})
        elif kind == TYPE_WAVEFORM:
            assert groups, "an event precedes every epoch marker"
            event, _ = WaveformEvent.decode(words)
            groups[-1]["events"].append((event, words))
        elif kind == TYPE_SKIP:
            if groups:
                groups[-1]["skips"].append(words)
    return groups


# comparison with the model

def side_inputs(stimulus, start, side, length):
    """codes of one side's channels by converter sample index, baseline before the stimulus"""
    channels = range(8 * side, 8 * side + 8)
    return {c: (start, stimulus.baselines[c], stimulus.samples[c]) for c in channels}


def code_at(entry, index):
    start, baseline, samples = entry
    offset = index - start
    return samples[offset] if 0 <= offset < len(samples) else baseline


def locate(event, stimulus, starts):
    """converter index of timestamp 0 for each side seen in the event, from its sample codes"""
    found = {}
    for record in event.records:
        if record.suppressed or len(record.codes) < 8:
            continue
        side = record.channel // 8
        samples = stimulus.samples[record.channel]
        codes = record.codes
        hits = [i for i in range(len(samples) - len(codes) + 1)
                if samples[i] == codes[0] and samples[i:i + len(codes)] == codes]
        assert len(hits) == 1, f"record of channel {record.channel} found {len(hits)} times in the stimulus"
        first = starts[side] + hits[0]
        zero = first + record.pretrigger - event.timestamp
        found.setdefault(side, set()).add(zero)
    return found


def expected_epoch(stimulus, starts, zeros, setup, margin=3000):
    """model run of one epoch: timestamp t of side s is converter index t + zeros[s]"""
    if BREAK == "model":
        setup = dataclasses.replace(setup, waveform=dataclasses.replace(
            per_channel(setup.waveform, 0), pretrigger=per_channel(setup.waveform, 0).pretrigger + 2))
    first = min(starts[s] - zeros[s] for s in (0, 1))
    begin = min(0, first - margin)
    end = max(starts[s] - zeros[s] for s in (0, 1)) + len(stimulus.samples[0]) + 200
    samples = []
    for channel in range(16):
        side = channel // 8
        entry = (starts[side], stimulus.baselines[channel], stimulus.samples[channel])
        samples.append([code_at(entry, t + zeros[side]) for t in range(begin, end)])
    arm = -begin
    return expected_waveform_words(samples, setup.discriminator, setup.waveform, setup.coincidence, arm=arm,
                                   releases=DrainReadout(1.0), trigger_mask=setup.trigger_mask), begin


def compare_epoch(group, stimulus, inject, setup, expect_events=True, partial=False):
    """every event of the epoch against the model, word for word; returns the side offsets.
    A partial epoch, ended by a reset, must hold a prefix of the model's events."""
    _, start_a, start_b, _ = inject
    starts = {0: start_a, 1: start_b}
    events = group["events"]
    if expect_events and not partial:
        assert events, "no event in the epoch"
    if not events:
        return None, None, None
    zeros = {}
    for event, _ in events:
        for side, values in locate(event, stimulus, starts).items():
            zeros.setdefault(side, set()).update(values)
    for side, values in zeros.items():
        assert len(values) == 1, f"side {side} maps timestamps to converter samples in {len(values)} ways"
    zeros = {side: values.pop() for side, values in zeros.items()}
    located = set(zeros)
    if 0 not in zeros:
        zeros[0] = zeros[1]
    if 1 not in zeros:
        zeros[1] = zeros[0]
    assert abs(zeros[0] - zeros[1]) <= 1, f"sides differ by {zeros[0] - zeros[1]} samples"
    expected, begin = expected_epoch(stimulus, starts, zeros, setup)
    got = [words for _, words in events]
    for index, (mine, model) in enumerate(zip(got, expected.records)):
        if mine != model:
            raise AssertionError(f"event {index} differs from the model:\n rtl   {[hex(w) for w in mine[:12]]}\n"
                                 f" model {[hex(w) for w in model[:12]]}")
    if partial:
        assert len(got) <= len(expected.records)
    else:
        assert len(got) == len(expected.records), f"{len(got)} events, the model has {len(expected.records)}"
    zeros["located"] = located
    return zeros, expected, begin


def trigger_rises(log):
    """pin rises of trigger-out, zero-width glitches of the log removed"""
    level = 0
    changes = []
    for value, time, *rest in log.triggers:
        if changes and changes[-1][1] == time:
            changes.pop()
        else:
            changes.append((value, time, rest))
    rises = []
    for value, time, rest in changes:
        if value == 1 and level == 0:
            rises.append((time, rest))
        level = value
    return rises


def trigger_latencies(log, expected, begin, zeros, period_ps=12500, after_ps=0, before_ps=None, partial=False):
    """time from each crossing sample at the converter input to the trigger-out rise, in ps; an epoch ended
    by a reset gives the first of the model's pulses"""
    model_rises = []
    high_until = -1
    for n, trig in enumerate(expected.trig):
        if trig and n > high_until:
            model_rises.append(n)
        if trig:
            high_until = n + 8
    pins = [(t, rest) for t, rest in trigger_rises(log) if t >= after_ps and (before_ps is None or t < before_ps)]
    if partial:
        assert len(pins) <= len(model_rises)
    else:
        assert len(pins) == len(model_rises), f"{len(pins)} trigger-out pulses, the model has {len(model_rises)}"
    latencies = []
    for n, (time, rest) in zip(model_rises, pins):
        channels = [c for c in range(16) if expected.cross[n] >> c & 1]
        side = channels[0] // 8
        if side not in zeros.get("located", (0, 1)):
            continue
        edges, last = rest[2 * side], rest[2 * side + 1]
        index = n + begin + zeros[side]
        latencies.append(time - (last - (edges - 1 - index) * period_ps))
    return latencies



# request flags of the testbench host
BAD_FCS = 1
NO_WAIT = 2
RAW = 4
SILENT = 8
OPEN = 16
RESEND = 32
BAD_MAGIC = 64
BAD_VERSION = 128
BAD_TOKEN = 256
OLD_SEQUENCE = 512
OPTIONAL = 1024


def quiet_stimulus():
    return make_stimulus({}, count=64)
OPTIONAL = 1024


# recovery

ARM = 1 << 0
LOSS_CAUSES = 0x1E
CAPTURE_SOFT = 1 << 10
PROC_SOFT = 1 << 9
FRAME_LEFT = 1 << 5
THRESHOLD_2 = address("wave_channel", "threshold", 2)
TIMESTAMP = address("acquisition", "timestamp_low")
BUS_ERRORS = address("ident", "bus_errors")
SCRATCH = address("ident", "scratch")
ARMED_AND_RUNNING = 0x3


def wait_running(script, timeout_us=3000):
    return script.poll(address("acquisition", "state"), ARMED_AND_RUNNING, ARMED_AND_RUNNING, timeout_us)


def stream_groups(log):
    stream, rest = decode_stream(log.packets)
    assert rest == [], "the stream ends inside a record"
    return stream, epochs(stream.records)


def check_latencies(latencies, least):
    """R9: at most 500 ns from the converter's sampling edge to the pin, spread of one sample"""
    samples = [round(latency / 12500) for latency in latencies]
    assert len(latencies) >= least, f"only {len(latencies)} trigger-out pulses measured"
    assert max(latencies) <= 500_000, f"latencies {latencies} ps"
    assert max(samples) - min(samples) <= 1, f"latencies {samples} samples"
