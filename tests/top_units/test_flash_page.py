import dataclasses

import pytest

from simlib import ROOT, SimError, package_files, run, verilator_build, workdir

HERE = ROOT / "tests" / "top_units"

# page 2 word offsets
CONTROL, DATA, STATUS, UNLOCK, REFUSALS = 0x000, 0x001, 0x002, 0x003, 0x004
LAYOUT = {0x005: 0x000000, 0x006: 0x200000, 0x007: 0x400000, 0x008: 0xFFF000, 0x009: 0x200000}
UNUSED = (0x00A, 0x0FF, 0x1FF)
CONTROL_RESET = 0x100
BUSY, REFUSED, UNLOCKED = 0x1, 0x2, 0x4
KEY = 0x554E4C4B
COUNT_MAX = (1 << 32) - 1
JEDEC = [0xEF, 0x40, 0x18]

# flash layout while locked
PULSE_BASE = 0x400000
JUMP_TABLE = 0xFFF000

# commands that the window inspects, with the size of the page or block they act on
CHECKED = {0x02: 256, 0x20: 4096, 0x52: 32768, 0xD8: 65536}

# every other program, erase, status write and 4-byte address command
STATUS_WRITES = (0x01, 0x31, 0x11)
CHIP_ERASES = (0x60, 0xC7)
OTHER_WRITES = (0x32, 0x42, 0x44)
FOUR_BYTE = (0x12, 0x34, 0x3E, 0x21, 0xDC, 0xB7)
# 4-byte commands that the window passes while locked, run on their own as listed misses
FOUR_BYTE_ERASES_PASSED = (0x5C,)
FOUR_BYTE_READS_PASSED = (0x13, 0x0C, 0x6C, 0xEC)
REFUSED_OPCODES = set(STATUS_WRITES + CHIP_ERASES + OTHER_WRITES + FOUR_BYTE + FOUR_BYTE_ERASES_PASSED
                      + FOUR_BYTE_READS_PASSED)

# reads, identification, write enable and the like always pass
OPEN_COMMANDS = ([0x06], [0x04], [0x05, 0x00], [0x35, 0x00], [0x15, 0x00], [0x9F, 0, 0, 0],
                 [0xAB, 0, 0, 0, 0], [0x5A, 0, 0, 0, 0, 0], [0x4B, 0, 0, 0, 0, 0], [0x3B, 0x40, 0, 0, 0, 0],
                 [0x66], [0x99])

PROGRAM_ADDRESSES = (0x000000, 0x000100, 0x1FFF00, 0x1FFFFF, 0x200000, 0x2ABC00, 0x3FFF00, 0x3FFFFF,
                     0x400000, 0x4000FF, 0x400100, 0x7FFF00, 0xFFEF00, 0xFFEFFF, 0xFFF000, 0xFFFF00, 0xFFFFFF)
# a page program wraps inside its page, so these 32-byte programs act on 0x3FFF00 and 0xFFEF00 only
WRAPPING_PROGRAMS = (0x3FFFF0, 0xFFEFF0)
ERASE_ADDRESSES = {
    0x20: (0x000000, 0x1FF000, 0x200000, 0x3FF000, 0x3FFFFF, 0x400000, 0x401000, 0xFFE000, 0xFFEFFF,
           0xFFF000, 0xFFFF00, 0xFFFFFF),
    0x52: (0x000000, 0x3F8000, 0x3FC000, 0x3FFFFF, 0x400000, 0x404000, 0xFF0000, 0xFF4000, 0xFF7FFF,
           0xFF8000, 0xFFEFFF, 0xFFFFFF),
    0xD8: (0x000000, 0x1F0000, 0x200000, 0x3F0000, 0x3F8000, 0x3FFFFF, 0x400000, 0x40FFFF, 0xFE0000,
           0xFE8000, 0xFEFFFF, 0xFF0000, 0xFF8000, 0xFFEFFF, 0xFFFFFF),
}

# pages programmed while unlocked and read back at the end
PATTERN_PAGES = (0x000100, 0x1FFF00, 0x200000, 0x3FFF00, 0xFFFF00)
PATTERN_SECTORS = (0x000000, 0x1FF000, 0x200000, 0x3FF000, 0xFFF000)
PULSE_PATTERN_PAGE = 0x4A0000


def address_bytes(address):
    return [(address >> 16) & 0xFF, (address >> 8) & 0xFF, address & 0xFF]


def pattern(address, length=16):
    return [(address >> 8 ^ address >> 16 ^ 0x3C ^ 7 * i) & 0xFF for i in range(length)]


class Steps:
    def __init__(self):
        self.items = []
        self.next_id = 0

    def add(self, *item):
        self.items.append(item)

    def reset(self, cycles=8):
        self.add("reset", cycles)

    def write(self, offset, value):
        self.add("write", offset, value)

    def read(self, *offsets):
        for offset in offsets:
            self.add("read", offset)

    def command(self, data, phase):
        self.add("command", self.next_id, list(data), phase)
        self.next_id += 1

    def write_enabled(self, data, phase):
        self.command([0x06], phase)
        self.command(data, phase)

    def cut(self, data, cycles):
        self.add("cut", self.next_id, list(data), cycles)
        self.next_id += 1

    def preset(self, value):
        self.add("preset", value)

    def text(self):
        lines = []
        for item in self.items:
            kind = item[0]
            if kind == "reset":
                lines.append(f"reset {item[1]}")
            elif kind == "write":
                lines.append(f"write {item[1]:03x} {item[2]:08x}")
            elif kind == "read":
                lines.append(f"read {item[1]:03x}")
            elif kind == "command":
                lines.append(f"command {item[1]} {len(item[2])} " + " ".join(f"{b:02x}" for b in item[2]))
            elif kind == "cut":
                lines.append(f"cut {item[1]} {len(item[2])} {item[3]} " + " ".join(f"{b:02x}" for b in item[2]))
            elif kind == "preset":
                lines.append(f"preset {item[1]:08x}")
        return "\n".join(lines) + "\n"


def four_byte(steps, opcode, phase):
    for address in (0x00480000, 0x00000000):
        steps.write_enabled([opcode, address >> 24 & 0xFF] + address_bytes(address) + [0x00, 0x00], phase)


def sweep(steps, phase):
    for address in PROGRAM_ADDRESSES:
        steps.write_enabled([0x02] + address_bytes(address) + [0x00, 0x5A, 0xA5, 0x00], phase)
    for address in WRAPPING_PROGRAMS:
        steps.write_enabled([0x02] + address_bytes(address) + [0x00] * 32, phase)
    for opcode, addresses in ERASE_ADDRESSES.items():
        for address in addresses:
            steps.write_enabled([opcode] + address_bytes(address), phase)
    for opcode in STATUS_WRITES:
        steps.write_enabled([opcode, 0x7C], phase)
    steps.write_enabled([0x01, 0x7C, 0x02], phase)
    for opcode in CHIP_ERASES:
        steps.write_enabled([opcode], phase)

    # other writes in the pulse slot, 4-byte commands at the pulse slot and at 0
    for opcode in OTHER_WRITES:
        steps.write_enabled([opcode] + address_bytes(0x480000) + [0x00, 0x00], phase)
    for opcode in FOUR_BYTE:
        four_byte(steps, opcode, phase)
    for data in OPEN_COMMANDS:
        steps.command(data, phase)
    for address in (0x000000, 0x200000, 0xFFF000):
        steps.command([0x03] + address_bytes(address) + [0, 0, 0, 0], phase)
        steps.command([0x0B] + address_bytes(address) + [0, 0, 0, 0, 0], phase)


def read_back(steps, phase):
    for address in PATTERN_PAGES + (PULSE_PATTERN_PAGE,):
        steps.command([0x03] + address_bytes(address) + [0] * 16, phase)
        steps.command([0x0B] + address_bytes(address) + [0] * 17, phase)


def build_steps():
    steps = Steps()
    steps.reset()
    steps.read(CONTROL, STATUS, UNLOCK, REFUSALS, *LAYOUT, *UNUSED)
    steps.command([0x9F, 0, 0, 0], "locked")
    steps.command([0x05, 0], "locked")
    sweep(steps, "locked")
    steps.read(STATUS, UNLOCK, REFUSALS)

    # saturation of the count from a preset value
    steps.preset(COUNT_MAX - 2)
    for data in ([0xC7], [0x20, 0, 0, 0], [0x02, 0x3F, 0xFF, 0x00, 0x00], [0x01, 0x00]):
        steps.write_enabled(data, "saturation")
    steps.read(REFUSALS)
    steps.write(REFUSALS, 0)
    steps.read(REFUSALS)
    steps.reset()
    steps.read(REFUSALS, STATUS)

    # unlocked, every command passes
    steps.write(UNLOCK, KEY)
    steps.read(UNLOCK, STATUS)
    sweep(steps, "unlocked")
    for address in PATTERN_SECTORS:
        steps.write_enabled([0x20] + address_bytes(address), "unlocked")
    for address in PATTERN_PAGES:
        steps.write_enabled([0x02] + address_bytes(address) + pattern(address), "unlocked")
    steps.read(REFUSALS)

    # locked again by a value one off the key
    steps.write(UNLOCK, KEY - 1)
    steps.read(UNLOCK, STATUS)
    sweep(steps, "relocked")
    steps.write_enabled([0x20] + address_bytes(PULSE_PATTERN_PAGE), "relocked")
    steps.write_enabled([0x02] + address_bytes(PULSE_PATTERN_PAGE) + pattern(PULSE_PATTERN_PAGE), "relocked")
    read_back(steps, "relocked")

    # zero locks, and so does a reset
    steps.write(UNLOCK, KEY)
    steps.write(UNLOCK, 0)
    steps.read(UNLOCK, STATUS)
    steps.write_enabled([0xD8] + address_bytes(0x200000), "relocked")
    steps.write(UNLOCK, KEY)
    steps.read(UNLOCK)
    steps.reset()
    steps.read(UNLOCK, STATUS, REFUSALS)
    steps.write_enabled([0xD8] + address_bytes(0x200000), "after reset")

    # a slower SPI clock
    steps.write(CONTROL, 0x300)
    steps.read(CONTROL)
    steps.command([0x9F, 0, 0, 0], "after reset")
    steps.command([0x03] + address_bytes(0x000100) + [0] * 8, "after reset")
    steps.write_enabled([0x52] + address_bytes(0xFF8000), "after reset")
    steps.write_enabled([0x52] + address_bytes(0xFF0000), "after reset")
    steps.write(CONTROL, CONTROL_RESET)

    # a reset in the middle of a byte, then an access in the first cycle after it
    steps.write(UNLOCK, KEY)
    steps.command([0x06], "unlocked")
    steps.cut([0x02] + address_bytes(0x500000) + [0x11, 0x22], 6)
    steps.read(STATUS, UNLOCK, REFUSALS, CONTROL)
    steps.command([0x04], "after reset")
    steps.write_enabled([0x20] + address_bytes(0xFFF000), "after reset")
    steps.write_enabled([0x20] + address_bytes(0x500000), "after reset")
    steps.read(REFUSALS)
    return steps


def build():
    sources = package_files() + [ROOT / "rtl" / "top" / "flash_page.sv", ROOT / "sim" / "ecp5" / "USRMCLK.v",
                                 ROOT / "sim" / "models" / "flash_model.sv", HERE / "tb_flash_page.sv"]
    return verilator_build("top_units/flash_page", "tb_flash_page", sources, flags=["--timescale", "1ns/1ps"])


@dataclasses.dataclass
class Log:
    results: dict = dataclasses.field(default_factory=dict)
    frames: list = dataclasses.field(default_factory=list)
    reads: list = dataclasses.field(default_factory=list)
    model: list = dataclasses.field(default_factory=list)
    strays: list = dataclasses.field(default_factory=list)
    errors: list = dataclasses.field(default_factory=list)
    ended: bool = False


def parse(text):
    log = Log()
    pending = []
    for line in text.splitlines():
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        if kind == "result":
            identifier = int(parts[1])
            at_select, at_end, count = (int(p, 16) for p in parts[2:5])
            log.results[identifier] = (at_select, at_end, count, [int(p, 16) for p in parts[5:]])
            log.model += [(identifier, *entry) for entry in pending]
            pending = []
        elif kind == "cut":
            log.model += [(int(parts[1]), *entry) for entry in pending]
            pending = []
        elif kind == "frame":
            log.frames.append((int(parts[1]), int(parts[2]), parts[4], [int(p, 16) for p in parts[5:]]))
        elif kind == "read":
            log.reads.append((int(parts[1], 16), int(parts[2], 16)))
        elif kind == "flash" and parts[1] == "erase":
            pending.append(("erase", int(parts[2], 16), int(parts[3], 16)))
        elif kind == "flash" and parts[1] == "program":
            pending.append(("program", int(parts[2], 16), int(parts[3])))
        elif kind == "stray":
            log.strays.append(line)
        elif kind == "error":
            log.errors.append(line)
        elif kind == "end":
            log.ended = True
        elif kind not in ("reset", "write", "preset"):
            raise SimError(f"unparsed log line: {line}")
    if pending:
        log.model += [(None, *entry) for entry in pending]
    return log


@dataclasses.dataclass
class Expectation:
    """the documented behaviour of the window, with the limits that the bad-input tests move"""
    pulse_base: int = PULSE_BASE
    jump_table: int = JUMP_TABLE
    key: int = KEY
    saturate: bool = True
    protect_memory: bool = True
    jedec: tuple = tuple(JEDEC)
    layout: tuple = tuple(LAYOUT.items())


class Window:
    def __init__(self, expect):
        self.expect = expect
        self.unlocked = False
        self.count = 0
        self.control = CONTROL_RESET
        self.memory = {}
        self.write_enable = False

    def reset(self):
        self.unlocked = False
        self.count = 0
        self.control = CONTROL_RESET

    def allowed(self, data):
        if self.unlocked:
            return True
        opcode = data[0]
        if opcode in CHECKED:
            size = CHECKED[opcode]
            base = int.from_bytes(bytes(data[1:4]), "big") & ~(size - 1)
            return base >= self.expect.pulse_base and base + size - 1 < self.expect.jump_table
        return opcode not in REFUSED_OPCODES

    def refuse(self):
        self.count = min(self.count + 1, COUNT_MAX) if self.expect.saturate else (self.count + 1) & COUNT_MAX

    def apply(self, data):
        """the flash model's effect of a command that reaches it; returns its log entry"""
        opcode = data[0]
        entry = None
        if opcode == 0x06:
            self.write_enable = True
        elif opcode == 0x04:
            self.write_enable = False
        elif opcode in (0x20, 0x52, 0xD8) and len(data) == 4 and self.write_enable:
            size = CHECKED[opcode]
            base = int.from_bytes(bytes(data[1:4]), "big") & ~(size - 1)
            for address in [a for a in self.memory if base <= a < base + size]:
                del self.memory[address]
            self.write_enable = False
            entry = ("erase", opcode, base)
        elif opcode == 0x02 and len(data) > 4:
            address = int.from_bytes(bytes(data[1:4]), "big")
            if self.write_enable:
                for index, value in enumerate(data[4:]):
                    where = (address & ~0xFF) | ((address + index) & 0xFF)
                    self.memory[where] = self.memory.get(where, 0xFF) & value
            self.write_enable = False
            entry = ("program", address, len(data) - 4)
        return entry

    def read(self, address, length):
        return [self.memory.get((address + i) & 0xFFFFFF, 0xFF) for i in range(length)]

    def register(self, offset):
        if offset == CONTROL:
            return self.control
        if offset == STATUS:
            return UNLOCKED if self.unlocked else 0
        if offset == UNLOCK:
            return int(self.unlocked)
        if offset == REFUSALS:
            return self.count
        return dict(self.expect.layout).get(offset, 0)


@dataclasses.dataclass
class Outcome:
    identifier: int
    data: list
    phase: str
    allowed: bool
    count: int
    unlocked: bool
    entry: tuple
    expected_read: list


def replay(steps, log, expect):
    """walk the steps through the expected behaviour; gives each command's expectation and each read's value"""
    window = Window(expect)
    outcomes = []
    reads = []
    for item in steps.items:
        kind = item[0]
        if kind == "reset":
            window.reset()
        elif kind == "write":
            offset, value = item[1], item[2]
            if offset == UNLOCK:
                window.unlocked = value == expect.key
            elif offset == CONTROL:
                window.control = value & 0xFF01
        elif kind == "read":
            reads.append((item[1], window.register(item[1])))
        elif kind == "preset":
            window.count = item[1]
        elif kind == "cut":
            window.reset()
        elif kind == "command":
            identifier, data, phase = item[1], item[2], item[3]
            allowed = window.allowed(data)
            if not allowed:
                window.refuse()
            expected_read = None
            if data[0] == 0x03:
                expected_read = [None] * 4 + window.read(int.from_bytes(bytes(data[1:4]), "big"), len(data) - 4)
            elif data[0] == 0x0B:
                expected_read = [None] * 5 + window.read(int.from_bytes(bytes(data[1:4]), "big"), len(data) - 5)
            elif data[0] == 0x9F:
                expected_read = [None] + list(expect.jedec)
            elif data[0] == 0x05:
                expected_read = [None] + [0x02 if window.write_enable else 0x00] * (len(data) - 1)
            entry = window.apply(data) if allowed or not expect.protect_memory else None
            outcomes.append(Outcome(identifier, data, phase, allowed, window.count, window.unlocked, entry,
                                    expected_read))
    return outcomes, reads


def frames_of(log):
    found = {}
    for identifier, bits, _, data in log.frames:
        if bits > 0:
            found.setdefault(identifier, []).append((bits, data))
    return found


def describe(outcome):
    return f"command {outcome.identifier} ({outcome.phase}) " + " ".join(f"{b:02x}" for b in outcome.data[:5])


def pin_problems(steps, log, expect):
    outcomes, _ = replay(steps, log, expect)
    frames = frames_of(log)
    problems = []
    for outcome in outcomes:
        seen = frames.get(outcome.identifier, [])
        if outcome.allowed and seen != [(8 * len(outcome.data), outcome.data)]:
            problems.append(f"{describe(outcome)} should reach the flash whole, pins saw {seen}")
        elif not outcome.allowed and seen:
            problems.append(f"{describe(outcome)} is refused but reached the pins as {seen}")
    if -1 in frames:
        problems.append(f"clocked frames outside every command: {frames[-1]}")
    idle = [frame for frame in log.frames if frame[2] != "00"]
    if idle:
        problems.append(f"flash clock high at a chip select edge (SPI mode 0): {idle[:4]}")
    for item in steps.items:
        if item[0] == "cut":
            seen = frames.get(item[1], [])
            if len(seen) != 1 or not 8 * (len(item[2]) - 1) <= seen[0][0] < 8 * len(item[2]):
                problems.append(f"command cut by a reset should end in its last byte at the pins, saw {seen}")
    return problems


def status_problems(steps, log, expect):
    outcomes, _ = replay(steps, log, expect)
    problems = []
    for outcome in outcomes:
        at_select, at_end, _, _ = log.results[outcome.identifier]
        unlocked = UNLOCKED if outcome.unlocked else 0
        if at_select & (BUSY | REFUSED | UNLOCKED) != unlocked:
            problems.append(f"{describe(outcome)}: status {at_select:08x} at select")
        wanted = unlocked | (0 if outcome.allowed else REFUSED)
        if at_end & (BUSY | REFUSED | UNLOCKED) != wanted:
            problems.append(f"{describe(outcome)}: status {at_end:08x} after its last byte, expected {wanted:08x}")
    return problems


def count_problems(steps, log, expect):
    outcomes, _ = replay(steps, log, expect)
    return [f"{describe(o)}: refusals {log.results[o.identifier][2]:08x}, expected {o.count:08x}"
            for o in outcomes if log.results[o.identifier][2] != o.count]


def read_problems(steps, log, expect):
    outcomes, _ = replay(steps, log, expect)
    problems = []
    for outcome in outcomes:
        if outcome.expected_read is None:
            continue
        received = log.results[outcome.identifier][3]
        if any(want is not None and want != got for want, got in zip(outcome.expected_read, received)):
            problems.append(f"{describe(outcome)}: received {received}, expected {outcome.expected_read}")
    return problems


def register_problems(steps, log, expect):
    _, reads = replay(steps, log, expect)
    if len(reads) != len(log.reads):
        return [f"{len(log.reads)} register reads logged for {len(reads)} in the stimulus"]
    problems = []
    for (offset, want), (logged, got) in zip(reads, log.reads):
        if offset == STATUS:
            got &= BUSY | UNLOCKED
        if logged != offset or got != want:
            problems.append(f"offset {logged:03x} read {got:08x}, expected {want:08x}")
    return problems


def model_problems(steps, log, expect):
    outcomes, _ = replay(steps, log, expect)
    cut = {item[1] for item in steps.items if item[0] == "cut"}
    wanted = [(o.identifier, *o.entry) for o in outcomes if o.entry is not None]
    seen = [entry for entry in log.model if entry[0] not in cut]
    return [] if seen == wanted else [f"flash model log {seen[:6]}... differs from {wanted[:6]}..."]


def bus_problems(steps, log, expect):
    problems = log.strays + log.errors
    identifiers = {item[1] for item in steps.items if item[0] == "command"}
    if set(log.results) != identifiers:
        problems.append("commands without a result line")
    if not log.ended:
        problems.append("log ends before the stimulus")
    return problems


CHECKS = {"pins": pin_problems, "status": status_problems, "count": count_problems, "reads": read_problems,
          "registers": register_problems, "model": model_problems, "bus": bus_problems}


def simulate(steps, name):
    folder = workdir(name)
    (folder / "stimulus.txt").write_text(steps.text())
    run(build(), plusargs=(f"stimulus={folder / 'stimulus.txt'}",), cwd=folder, timeout=300)
    return steps, parse((folder / "flash_page.log").read_text())


@pytest.fixture(scope="module")
def flash_run():
    return simulate(build_steps(), "flash_page")


def locked_four_byte(opcodes):
    steps = Steps()
    steps.reset()
    for opcode in opcodes:
        four_byte(steps, opcode, "locked")
    steps.read(REFUSALS)
    return steps


def assert_clean(name, flash_run):
    steps, log = flash_run
    problems = CHECKS[name](steps, log, Expectation())
    assert not problems, f"{len(problems)} problems:\n" + "\n".join(problems[:30])


def coverage_problems(steps, log, expect):
    outcomes, _ = replay(steps, log, expect)
    problems = []
    swept = REFUSED_OPCODES - set(FOUR_BYTE_ERASES_PASSED + FOUR_BYTE_READS_PASSED)
    for phase in ("locked", "relocked"):
        refused = {o.data[0] for o in outcomes if o.phase == phase and not o.allowed}
        passed = {o.data[0] for o in outcomes if o.phase == phase and o.allowed}
        if not swept | set(CHECKED) <= refused:
            problems.append(f"{phase}: no refusal of {sorted(swept | set(CHECKED) - refused)}")
        if not set(CHECKED) | {data[0] for data in OPEN_COMMANDS} | {0x03, 0x0B} <= passed:
            problems.append(f"{phase}: too few commands pass")
    if not all(o.allowed for o in outcomes if o.phase == "unlocked"):
        problems.append("a command of the unlocked sweep is expected to be refused")
    if not any(o.count == COUNT_MAX for o in outcomes if o.phase == "saturation"):
        problems.append("the count never reaches its limit")
    return problems


def test_stimulus_covers_every_case(flash_run):
    steps, log = flash_run
    assert not coverage_problems(steps, log, Expectation())


def test_refused_commands_never_reach_the_pins(flash_run):
    assert_clean("pins", flash_run)


def test_status_shows_each_refusal(flash_run):
    assert_clean("status", flash_run)


def test_refusals_counted_once_each_and_saturating(flash_run):
    assert_clean("count", flash_run)


def test_reads_pass_and_protected_contents_survive(flash_run):
    assert_clean("reads", flash_run)


def test_registers_unlock_and_reset(flash_run):
    assert_clean("registers", flash_run)


def test_flash_model_sees_only_permitted_writes(flash_run):
    assert_clean("model", flash_run)


def test_one_answer_per_access(flash_run):
    assert_clean("bus", flash_run)


# each check against a wrong expectation, which it must report
BAD_EXPECTATIONS = [
    ("pins", {"pulse_base": 0x3FF000}),
    ("pins", {"pulse_base": 0x401000}),
    ("pins", {"jump_table": 0xFFE000}),
    ("pins", {"jump_table": 0xFFF100}),
    ("pins", {"key": KEY ^ 1}),
    ("status", {"pulse_base": 0x400100}),
    ("status", {"jump_table": 0x1000000}),
    ("count", {"pulse_base": 0x410000}),
    ("count", {"saturate": False}),
    ("reads", {"protect_memory": False}),
    ("reads", {"jedec": (0xEF, 0x40, 0x19)}),
    ("registers", {"layout": tuple({**LAYOUT, 0x008: 0xFFE000}.items())}),
    ("registers", {"key": KEY ^ 0x100}),
    ("model", {"jump_table": 0xFF8000}),
]


@pytest.mark.parametrize("name, change", BAD_EXPECTATIONS, ids=[f"{n}-{list(c)[0]}" for n, c in BAD_EXPECTATIONS])
def test_check_fails_on_a_bad_expectation(flash_run, name, change):
    steps, log = flash_run
    assert not CHECKS[name](steps, log, Expectation())
    assert CHECKS[name](steps, log, Expectation(**change))


def test_checks_fail_on_a_bad_log(flash_run):
    steps, log = flash_run
    stray = dataclasses.replace(log, frames=log.frames + [(-1, 8, "00", [0x06])])
    assert pin_problems(steps, stray, Expectation())
    answered = dataclasses.replace(log, strays=["stray 100"])
    assert bus_problems(steps, answered, Expectation())
    short = dataclasses.replace(log, ended=False)
    assert bus_problems(steps, short, Expectation())
    clock_high = dataclasses.replace(log, frames=[(i, b, "10", d) for i, b, _, d in log.frames])
    assert pin_problems(steps, clock_high, Expectation())
    cut = {item[1] for item in steps.items if item[0] == "cut"}
    whole = dataclasses.replace(log, frames=[(i, 8 * len(d) + 8 if i in cut else b, c, d)
                                             for i, b, c, d in log.frames])
    assert pin_problems(steps, whole, Expectation())
    assert coverage_problems(steps, log, Expectation(key=KEY ^ 1))
    assert coverage_problems(steps, log, Expectation(pulse_base=0, jump_table=1 << 24))


@pytest.mark.parametrize("limit, message", [("bus_limit=1", "no answer"), ("poll_limit=1", "window busy")])
def test_testbench_fails_on_a_short_limit(limit, message):
    steps = Steps()
    steps.reset()
    steps.read(STATUS)
    steps.command([0x9F, 0, 0, 0], "locked")
    folder = workdir("flash_page_limit")
    (folder / "stimulus.txt").write_text(steps.text())
    with pytest.raises(SimError, match=message):
        run(build(), plusargs=(f"stimulus={folder / 'stimulus.txt'}", limit), cwd=folder, timeout=120)


def documented_problems(opcodes, name):
    steps, log = simulate(locked_four_byte(opcodes), name)
    return sum((CHECKS[check](steps, log, Expectation()) for check in CHECKS), [])




def test_four_byte_32k_erase_refused_while_locked():
    problems = documented_problems(FOUR_BYTE_ERASES_PASSED, "flash_page_erase_5c")
    assert not problems, "\n".join(problems[:20])


def test_four_byte_reads_refused_while_locked():
    problems = documented_problems(FOUR_BYTE_READS_PASSED, "flash_page_reads_4b")
    assert not problems, "\n".join(problems[:20])
