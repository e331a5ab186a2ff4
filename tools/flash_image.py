#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

DEVICE = "LFE5U-85F"
FLASH_SIZE = 16 << 20
SLOT_SIZE = 2 << 20
SLOT_PAD = 256
JUMP_SECTOR = 0xFFF000
JUMP_ADDRESS = (FLASH_SIZE - 1) & ~0xFF
PREAMBLE = bytes.fromhex("ffffbdb3")
MULTIBOOT_ENABLE = 0x00100000
TOOLS = ("ecppack", "ecpunpack")

# role, slot offset, boot address written into the image
SLOTS = (
    ("waveform", 0x000000, 0x400000),
    ("golden", 0x200000, 0x400000),
    ("pulse", 0x400000, 0x000000),
)
GOLDEN_BASE = SLOTS[1][1]


class FlashError(Exception):
    pass


# same bytes as the fallback record that ecpmulti writes in the last 256-byte page: a cleared
# control register 0, then a jump that reads with opcode 0x03 from a 24-bit address
JUMP_HEAD = (b"\xff" * 16 + PREAMBLE + b"\xff" * 4 + bytes([0x22, 0, 0, 0, 0, 0, 0, 0])
             + bytes([0x7E, 0, 0, 0, 0x03]))
JUMP_TAIL = b"\xff" * 18


def jump_table(target):
    return JUMP_HEAD + target.to_bytes(3, "big") + JUMP_TAIL


JUMP_LENGTH = len(jump_table(0))


class Tools:
    def __init__(self, cache=None):
        self.paths = {}
        for name in TOOLS:
            path = shutil.which(name)
            if path is None:
                raise FlashError(f"{name} is not installed or not on PATH")
            self.paths[name] = path
        self.versions = {name: self._version(name) for name in TOOLS}
        self.cache = Path(cache) if cache else None
        self.runs = 0

    def _version(self, name):
        # ecpunpack has no --version, but every Trellis tool prints its version with --help
        try:
            result = subprocess.run([self.paths[name], "--help"], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise FlashError(f"{name} --help failed ({error})")
        version = re.search(r"^Version (\S+)", result.stdout + result.stderr, re.MULTILINE)
        if version is None:
            raise FlashError(f"{name} --help gives no version: {last_line(result.stdout + result.stderr)}")
        return version.group(1)

    def _cached(self, name, arguments, data, outputs, work):
        tool = os.path.realpath(self.paths[name])
        key = hashlib.sha256(repr((tool, self.versions[name], arguments)).encode() + data).hexdigest()
        entry = self.cache / key[:32] if self.cache else None
        if entry and all((entry / output).is_file() for output in outputs):
            return [(entry / output).read_bytes() for output in outputs]
        results = work()
        if entry:
            staging = Path(tempfile.mkdtemp(dir=self.cache, prefix=".new-"))
            for output, content in zip(outputs, results):
                (staging / output).write_bytes(content)
            try:
                staging.rename(entry)
            except OSError:
                shutil.rmtree(staging)
        return results

    def _run(self, command, folder):
        self.runs += 1
        try:
            return subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=folder)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise FlashError(f"{Path(command[0]).name} failed ({error})")

    def pack(self, config, boot, compress):
        data = Path(config).read_bytes()
        options = ["--compress"] if compress else []

        def work():
            with tempfile.TemporaryDirectory() as folder:
                (Path(folder) / "in.config").write_bytes(data)
                result = self._run([self.paths["ecppack"], *options, "--bootaddr", f"0x{boot:06X}", "--input",
                                    "in.config", "--bit", "out.bit"], folder)
                bit = Path(folder) / "out.bit"
                if result.returncode != 0 or not bit.is_file():
                    raise FlashError(f"ecppack failed on {config}: {last_line(result.stderr)}")
                return [bit.read_bytes()]

        if self.cache:
            self.cache.mkdir(parents=True, exist_ok=True)
        return self._cached("ecppack", (*options, "--bootaddr", boot), data, ["out.bit"], work)[0]

    def unpack(self, bit, label):
        def work():
            with tempfile.TemporaryDirectory() as folder:
                (Path(folder) / "in.bit").write_bytes(bit)
                result = self._run([self.paths["ecpunpack"], "--input", "in.bit", "--textcfg", "out.config"], folder)
                config = Path(folder) / "out.config"
                if result.returncode != 0 or not config.is_file():
                    raise FlashError(f"ecpunpack failed on {label}: {last_line(result.stderr)}")
                return [config.read_bytes(), (result.stdout + result.stderr).encode()]

        if self.cache:
            self.cache.mkdir(parents=True, exist_ok=True)
        config, log = self._cached("ecpunpack", (), bit, ["out.config", "out.log"], work)
        return config.decode(errors="replace"), log.decode(errors="replace")


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else "no message"


# unpacked configuration
LINE_FORMS = re.compile(r"(arc: \S+ \S+|word: \S+ [01]+|enum: \S+ \S+|unknown: F\d+B\d+|[0-9a-fA-F ]+)$")


def read_unpacked(config, log, label):
    """Device, boot address and control register 0 of one unpacked image; anything unparsed is an error."""
    device = None
    boots = []
    tile = None
    for number, line in enumerate(config.splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith(".device "):
            device = line.split()[1]
        elif line.startswith(".tile "):
            tile = line.split()[1]
        elif line.startswith((".comment", ".sysconfig", ".bram_init")):
            tile = None
        elif not LINE_FORMS.match(line):
            raise FlashError(f"{label}: unparsed line {number} of the unpacked configuration: {line[:80]!r}")
        elif line.startswith("word: BOOTADDR "):
            boots.append((tile, line.split()[2]))
    if device is None:
        raise FlashError(f"{label}: the unpacked configuration names no device")
    if len(boots) > 1:
        raise FlashError(f"{label}: {len(boots)} BOOTADDR words in the unpacked configuration")
    if boots and (boots[0][0] is None or not boots[0][0].endswith(":EFB1_PICB1")):
        raise FlashError(f"{label}: BOOTADDR found outside the EFB1_PICB1 tile ({boots[0][0]})")

    # ecpunpack omits a word that is all zeros, so a missing BOOTADDR is address 0
    boot = (int(boots[0][1], 2) << 16) if boots else 0

    control = re.findall(r"set control reg 0 to 0x([0-9a-fA-F]{8})", log)
    if len(control) != 1 or "program DONE" not in log:
        raise FlashError(f"{label}: ecpunpack log without one control register 0 value and a DONE command")
    return {"device": device, "boot": boot, "control": int(control[0], 16)}


def config_lines(config):
    """Tile lines of an unpacked configuration without the boot address."""
    lines = set()
    tile = ""
    for line in config.splitlines():
        if line.startswith("."):
            tile = line
        elif line.strip() and not line.startswith("word: BOOTADDR "):
            lines.add((tile, line))
    return lines


# inputs
def load_input(path):
    path = Path(path)
    if not path.is_file():
        raise FlashError(f"{path}: no such file")
    if path.suffix == ".config":
        head = path.read_text(errors="replace")[:200]
        if not head.startswith(f".device {DEVICE}"):
            raise FlashError(f"{path}: not a textual configuration for {DEVICE}")
        return ("config", path)
    if path.suffix == ".bit":
        data = path.read_bytes()
        if PREAMBLE not in data[:1024]:
            raise FlashError(f"{path}: no bitstream preamble in the first 1,024 bytes")
        return ("bit", data)
    raise FlashError(f"{path}: expected a .config from nextpnr --textcfg or a .bit from ecppack")


def expected_image(tools, source, boot, compress):
    kind, value = source
    return tools.pack(value, boot, compress) if kind == "config" else value


def slot_image(tools, source, boot, label, compress):
    kind, value = source
    if kind == "config":
        return tools.pack(value, boot, compress)
    # a packed image goes in as it is, so its own boot address must already be the slot's
    config, log = tools.unpack(value, label)
    found = read_unpacked(config, log, label)
    if found["boot"] != boot or not found["control"] & MULTIBOOT_ENABLE:
        raise FlashError(f"{label}: packed with boot address 0x{found['boot']:06X}"
                         f"{'' if found['control'] & MULTIBOOT_ENABLE else ' and without multiboot'}, "
                         f"the slot needs ecppack --bootaddr 0x{boot:06X}")
    return value


# assembly
def assemble(arguments):
    sources = {role: load_input(getattr(arguments, role)) for role, _, _ in SLOTS}
    if Path(arguments.waveform).read_bytes() == Path(arguments.golden).read_bytes():
        raise FlashError("the golden and waveform inputs are the same file content, so the golden image would "
                         "carry no golden flag")
    tools = Tools(arguments.cache)

    flash = bytearray(b"\xff" * (JUMP_ADDRESS + JUMP_LENGTH))
    for role, offset, boot in SLOTS:
        image = slot_image(tools, sources[role], boot, f"{role} input", arguments.compress)
        if SLOT_PAD + len(image) > SLOT_SIZE:
            raise FlashError(f"{role} image is {len(image):,} bytes and does not fit its {SLOT_SIZE:,}-byte slot"
                             f"{'' if arguments.compress else ' (try --compress)'}")
        flash[offset + SLOT_PAD:offset + SLOT_PAD + len(image)] = image
        print(f"{role:9s} 0x{offset:06X}  {len(image):,} bytes, boot address 0x{boot:06X}")
    flash[JUMP_ADDRESS:] = jump_table(GOLDEN_BASE)
    print(f"jump      0x{JUMP_ADDRESS:06X}  {JUMP_LENGTH} bytes, to 0x{GOLDEN_BASE:06X}")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    staging = output.with_name(output.name + ".tmp")
    staging.write_bytes(flash)
    staging.replace(output)
    print(f"wrote {output} ({len(flash):,} bytes)")
    return 0


# check
def last_used(data, start, end):
    """Offset after the last byte in [start, end) that is not 0xFF, or start."""
    region = data[start:end].rstrip(b"\xff")
    return start + len(region)


def check(arguments):
    failures = []
    path = Path(arguments.flash)
    if not path.is_file():
        raise FlashError(f"{path}: no such file")
    data = path.read_bytes()
    references = {role: load_input(getattr(arguments, role)) for role, _, _ in SLOTS}
    tools = Tools(arguments.cache)

    # overall size
    minimum = JUMP_ADDRESS + JUMP_LENGTH
    if not minimum <= len(data) <= FLASH_SIZE:
        failures.append(f"flash file is {len(data):,} bytes, expected {minimum:,} to {FLASH_SIZE:,}")
    data = data[:FLASH_SIZE].ljust(FLASH_SIZE, b"\xff")

    # images that the builds give for each slot
    expected = {role: expected_image(tools, references[role], boot, arguments.compress) for role, _, boot in SLOTS}

    # slots
    rows = []
    unpacked = {}
    for role, offset, boot in SLOTS:
        label = f"{role} slot 0x{offset:06X}"
        if data[offset:offset + SLOT_PAD] != b"\xff" * SLOT_PAD:
            failures.append(f"{label}: the first {SLOT_PAD} bytes are not all 0xFF")
        end = last_used(data, offset + SLOT_PAD, offset + SLOT_SIZE)
        if data[offset + SLOT_SIZE - 1] != 0xFF:
            failures.append(f"{label}: the image runs to the end of the slot")
        image = data[offset + SLOT_PAD:end]
        start = data[offset + SLOT_PAD:offset + SLOT_PAD + len(expected[role])]
        same = start == expected[role] and len(image) <= len(expected[role])
        if not same:
            failures.append(f"{label}: the image is not the {role} build packed with boot address 0x{boot:06X}")
        if not image.startswith(b"\xff\x00") and not image.startswith(PREAMBLE):
            failures.append(f"{label}: no bitstream at 0x{offset + SLOT_PAD:06X}")
            rows.append((role, offset, len(image), None, None, "no"))
            continue

        try:
            config, log = tools.unpack(image, label)
            found = read_unpacked(config, log, label)
        except FlashError as error:
            failures.append(str(error))
            rows.append((role, offset, len(image), None, None, "yes" if same else "no"))
            continue
        unpacked[role] = config
        if found["device"] != DEVICE:
            failures.append(f"{label}: device {found['device']}, expected {DEVICE}")
        if found["boot"] != boot:
            failures.append(f"{label}: boot address 0x{found['boot']:06X}, expected 0x{boot:06X}")
        if not found["control"] & MULTIBOOT_ENABLE:
            failures.append(f"{label}: multiboot is not enabled (control register 0 is 0x{found['control']:08X})")
        size = len(expected[role]) if same else len(image)
        rows.append((role, offset, size, found["boot"], found["control"], "yes" if same else "no"))

    # golden flag, both builds go to the same boot address so their images differ only in the design
    if Path(arguments.waveform).read_bytes() == Path(arguments.golden).read_bytes():
        failures.append("the golden and waveform references are the same file content, so no golden flag can "
                        "be told apart")
    elif expected["waveform"] == expected["golden"]:
        failures.append("the golden and waveform builds pack to the same image, so the golden flag is missing")
    golden_lines = None
    if "waveform" in unpacked and "golden" in unpacked:
        golden_lines = len(config_lines(unpacked["waveform"]) ^ config_lines(unpacked["golden"]))
        if golden_lines == 0:
            failures.append("the golden and waveform slots unpack to the same configuration apart from the boot "
                            "address")

    # space between the images and the jump table
    for start, end in ((SLOTS[-1][1] + SLOT_SIZE, JUMP_SECTOR), (JUMP_SECTOR, JUMP_ADDRESS),
                       (JUMP_ADDRESS + JUMP_LENGTH, FLASH_SIZE)):
        used = last_used(data, start, end)
        if used != start:
            failures.append(f"bytes other than 0xFF between 0x{start:06X} and 0x{end - 1:06X}")

    # jump table
    found_jump = data[JUMP_ADDRESS:JUMP_ADDRESS + JUMP_LENGTH]
    jump_target = int.from_bytes(found_jump[len(JUMP_HEAD):len(JUMP_HEAD) + 3], "big")
    if found_jump != jump_table(GOLDEN_BASE):
        if found_jump.startswith(JUMP_HEAD) and found_jump.endswith(JUMP_TAIL):
            failures.append(f"jump table at 0x{JUMP_ADDRESS:06X} goes to 0x{jump_target:06X}, "
                            f"expected the golden image at 0x{GOLDEN_BASE:06X}")
        else:
            failures.append(f"no jump table at 0x{JUMP_ADDRESS:06X}")

    # report
    print(f"{'slot':9s} {'offset':8s} {'image':>11s} {'margin':>9s} {'BOOTADDR':9s} {'control 0':10s} build")
    for role, offset, size, boot, control, same in rows:
        margin = SLOT_SIZE - SLOT_PAD - size
        print(f"{role:9s} 0x{offset:06X} {size:11,d} {margin:9,d} "
              f"{'-' if boot is None else f'0x{boot:06X}':9s} {'-' if control is None else f'0x{control:08X}':10s} "
              f"{same}")
    print(f"jump      0x{JUMP_ADDRESS:06X} to 0x{jump_target:06X}")
    print(f"builds packed {'with' if arguments.compress else 'without'} --compress")
    if golden_lines is not None:
        print(f"golden and waveform slots differ in {golden_lines:,} configuration lines")
    print(f"ecppack and ecpunpack runs: {tools.runs}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("flash check: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Assemble and check the configuration flash image.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("assemble", "check"):
        command = commands.add_parser(name)
        if name == "check":
            command.add_argument("flash", help="flash image to check")
        for role, offset, boot in SLOTS:
            command.add_argument(f"--{role}", required=True,
                                 help=f"routed .config, or .bit packed with --bootaddr 0x{boot:06X}")
        command.add_argument("--compress", action="store_true", help="pack .config images with ecppack --compress")
        command.add_argument("--cache", help="folder that keeps tool results by content")
        if name == "assemble":
            command.add_argument("--output", "-o", required=True)
    arguments = parser.parse_args()
    try:
        return assemble(arguments) if arguments.command == "assemble" else check(arguments)
    except FlashError as error:
        print(f"error: {error}", file=sys.stderr)
        print(f"flash {arguments.command}: FAIL", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
