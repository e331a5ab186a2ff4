import fcntl
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest
import yaml

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "flash_image.py"
DESIGN = ROOT / "tests" / "cases" / "flash" / "flash_ident.sv"
BUILD = ROOT / "build" / "flash" / "cases"

# VARIANT and GOLDEN of each slot's build
BUILDS = {"waveform": (0, 0), "golden": (0, 1), "pulse": (1, 0)}
WAVEFORM, GOLDEN, PULSE, SLOT_PAD = 0x000000, 0x200000, 0x400000, 256
JUMP = 0xFFFF00


def run(*arguments, env=None):
    return subprocess.run([sys.executable, str(TOOL), *map(str, arguments)], capture_output=True, text=True,
                          timeout=600, env=env)


def references(images, **override):
    chosen = {**images["configs"], **override}
    return [f"--{role}={chosen[role]}" for role in BUILDS]


def tool_versions():
    versions = []
    for tool in ("yosys", "nextpnr-ecp5", "ecppack", "ecpunpack", "ecpmulti"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
        result = subprocess.run([tool, "--help" if tool.startswith("ecp") else "--version"], capture_output=True,
                                text=True)
        versions.append((result.stdout + result.stderr).splitlines()[:3])
    return versions


@pytest.fixture(scope="module")
def images():
    """Three routed images of a small design, the flash assembled from them and the one ecpmulti makes.

    Builds and tool results are kept by content in build/, so parallel workers and later runs share them.
    """
    key = hashlib.sha256(repr(tool_versions()).encode() + DESIGN.read_bytes()).hexdigest()[:16]
    folder = BUILD / key
    assembly = folder / hashlib.sha256(TOOL.read_bytes()).hexdigest()[:16]
    assembly.mkdir(parents=True, exist_ok=True)
    result = {"folder": folder, "cache": folder / "cache", "flash": assembly / "flash.bin",
              "ecpmulti": assembly / "ecpmulti.bin",
              "configs": {role: folder / f"{role}.config" for role in BUILDS}}
    with open(folder / ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (folder / "built").exists():
            place_and_route(result)
            (folder / "built").write_text("")
        if not (assembly / "built").exists():
            assemble(result, assembly)
            (assembly / "built").write_text("")
    return result


def place_and_route(result):
    folder = result["folder"]
    for role, (variant, golden) in BUILDS.items():
        netlist = folder / f"{role}.json"
        subprocess.run(["yosys", "-q", "-l", str(folder / f"{role}.yosys.log"), "-p",
                        f"read_slang --top flash_ident -G VARIANT={variant} -G GOLDEN={golden} {DESIGN}; "
                        f"synth_ecp5 -top flash_ident -json {netlist}"], check=True, capture_output=True)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1", "--json",
                        str(netlist), "--textcfg", str(result["configs"][role]), "--log",
                        str(folder / f"{role}.pnr.log"), "-q"], check=True, capture_output=True)


def assemble(result, folder):
    assembled = run("assemble", *references(result), "--output", result["flash"], "--cache", result["cache"])
    assert assembled.returncode == 0, assembled.stdout + assembled.stderr

    # ecpmulti from the same images: it rewrites every boot address into its chain
    flash = result["flash"].read_bytes()
    bits = {}
    for role, offset in (("waveform", WAVEFORM), ("golden", GOLDEN), ("pulse", PULSE)):
        bits[role] = folder / f"slot_{role}.bit"
        bits[role].write_bytes(flash[offset + SLOT_PAD:offset + 0x200000].rstrip(b"\xff") + b"\xff" * 4)
    subprocess.run(["ecpmulti", "--input", str(bits["waveform"]), "--input", str(bits["pulse"]),
                    "--address", f"0x{PULSE:06X}", "--golden", str(bits["golden"]), "--goldenaddr",
                    f"0x{GOLDEN:06X}", "--flashsize", "128", str(result["ecpmulti"])], check=True,
                   capture_output=True)


def check(images, flash, *extra, env=None, **override):
    return run("check", flash, *references(images, **override), "--cache", images["cache"], *extra, env=env)


def edited(images, tmp_path, changes):
    data = bytearray(images["flash"].read_bytes())
    for offset, content in changes:
        data[offset:offset + len(content)] = content
    path = tmp_path / "edited.bin"
    path.write_bytes(data)
    return path


def test_assembled_flash_passes(images):
    result = check(images, images["flash"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flash check: pass" in result.stdout
    for role, boot in (("waveform", "0x400000"), ("golden", "0x400000"), ("pulse", "0x000000")):
        assert any(line.split()[:1] == [role] and boot in line for line in result.stdout.splitlines()), role


def test_layout_is_the_ecpmulti_layout_but_for_the_waveform_boot_address(images):
    ours, theirs = images["flash"].read_bytes(), images["ecpmulti"].read_bytes()
    assert len(ours) == len(theirs) == JUMP + 58
    assert ours[GOLDEN:] == theirs[GOLDEN:], "golden slot, pulse slot and jump table"
    differing = [index for index in range(GOLDEN) if ours[index] != theirs[index]]
    assert differing and len(differing) < 16, "only the boot address frame and its check bytes differ"


def test_ecpmulti_chain_fails(images):
    result = check(images, images["ecpmulti"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: waveform slot 0x000000: boot address 0x200000, expected 0x400000" in result.stdout


def test_compressed_images_replace_the_uncompressed_ones(images, tmp_path):
    compressed = tmp_path / "compressed.bin"
    assembled = run("assemble", *references(images), "--compress", "--output", compressed, "--cache", images["cache"])
    assert assembled.returncode == 0, assembled.stdout + assembled.stderr
    small, full = compressed.read_bytes(), images["flash"].read_bytes()
    assert len(small) == len(full) and small[JUMP:] == full[JUMP:]
    for offset in (WAVEFORM, GOLDEN, PULSE):
        size = len(small[offset:offset + 0x200000].rstrip(b"\xff"))
        assert small[offset:offset + SLOT_PAD + 2] == b"\xff" * (SLOT_PAD + 1) + b"\x00"
        assert size < len(full[offset:offset + 0x200000].rstrip(b"\xff")) // 2

    # the uncompressed flash is not what the builds give when they are packed with --compress
    result = check(images, images["flash"], "--compress")
    assert result.returncode == 1
    for role, offset in (("waveform", WAVEFORM), ("golden", GOLDEN), ("pulse", PULSE)):
        assert f"{role} slot 0x{offset:06X}: the image is not the {role} build" in result.stdout
    assert "builds packed with --compress" in result.stdout


def test_golden_slot_without_golden_flag_fails(images, tmp_path):
    flash = images["flash"].read_bytes()
    waveform_slot = flash[WAVEFORM:WAVEFORM + 0x200000]
    path = edited(images, tmp_path, [(GOLDEN, waveform_slot)])
    result = check(images, path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "golden slot 0x200000: the image is not the golden build" in result.stdout
    assert "the golden and waveform slots unpack to the same configuration" in result.stdout
    assert not any(", expected 0x" in line for line in result.stdout.splitlines()), "boot addresses are right"


def test_golden_build_without_flag_fails(images, tmp_path):
    copy = tmp_path / "golden.config"
    shutil.copy(images["configs"]["waveform"], copy)
    result = check(images, images["flash"], golden=copy)
    assert result.returncode == 1
    assert "same file content, so no golden flag can be told apart" in result.stdout

    assembled = run("assemble", *references(images, golden=copy), "--output", tmp_path / "flash.bin")
    assert assembled.returncode == 2
    assert "would carry no golden flag" in assembled.stderr
    assert not (tmp_path / "flash.bin").exists()


def test_jump_to_wrong_address_fails(images, tmp_path):
    path = edited(images, tmp_path, [(JUMP + 37, bytes([0x00, 0x00, 0x00]))])
    result = check(images, path)
    assert result.returncode == 1
    assert "jump table at 0xFFFF00 goes to 0x000000, expected the golden image at 0x200000" in result.stdout

    path = edited(images, tmp_path, [(JUMP, b"\xff" * 58)])
    result = check(images, path)
    assert result.returncode == 1
    assert "no jump table at 0xFFFF00" in result.stdout


def test_stray_bytes_and_overrun_fail(images, tmp_path):
    path = edited(images, tmp_path, [(0xFFF800, b"\x00"), (GOLDEN + 0x10, b"\x12"), (0x7FFFFF, b"\x00")])
    result = check(images, path)
    assert result.returncode == 1
    assert "bytes other than 0xFF between 0xFFF000 and 0xFFFEFF" in result.stdout
    assert "golden slot 0x200000: the first 256 bytes are not all 0xFF" in result.stdout
    assert "bytes other than 0xFF between 0x600000 and 0xFFEFFF" in result.stdout

    path = tmp_path / "short.bin"
    path.write_bytes(images["flash"].read_bytes()[:JUMP])
    result = check(images, path)
    assert result.returncode == 1
    assert "flash file is 16,776,960 bytes" in result.stdout
    assert "no jump table at 0xFFFF00" in result.stdout


def test_missing_tool_fails(images, tmp_path):
    bin_folder = tmp_path / "bin"
    bin_folder.mkdir()
    (bin_folder / "ecppack").symlink_to(shutil.which("ecppack"))
    result = check(images, images["flash"], env={**os.environ, "PATH": str(bin_folder)})
    assert result.returncode == 2
    assert "ecpunpack is not installed" in result.stderr


def test_unparsed_unpack_output_fails(images, tmp_path):
    bin_folder = tmp_path / "bin"
    bin_folder.mkdir()
    (bin_folder / "ecppack").symlink_to(shutil.which("ecppack"))
    fake = bin_folder / "ecpunpack"
    fake.write_text("#!/bin/sh\n"
                    "case \"$1\" in --help) echo 'Version test-double'; exit 0;; esac\n"
                    "printf '.device LFE5U-85F\\n.tile MIB_R95C5:EFB1_PICB1\\nbootaddr is 0x40\\n' > \"$4\"\n"
                    "echo 'bitstream: set control reg 0 to 0x40100000' >&2\n"
                    "echo 'bitstream: program DONE' >&2\n")
    fake.chmod(0o755)
    result = check(images, images["flash"], env={**os.environ, "PATH": f"{bin_folder}:{os.environ['PATH']}"})
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unparsed line 3 of the unpacked configuration: 'bootaddr is 0x40'" in result.stdout
    assert "flash check: FAIL" in result.stdout


def test_bad_inputs_give_clear_errors(images, tmp_path):
    configs = images["configs"]
    cases = {
        "no such file": {"pulse": tmp_path / "missing.config"},
        "expected a .config from nextpnr --textcfg or a .bit": {"pulse": DESIGN},
        "not a textual configuration for LFE5U-85F": {"pulse": tmp_path / "other.config"},
        "no bitstream preamble": {"pulse": tmp_path / "empty.bit"},
    }
    (tmp_path / "other.config").write_text(".device LFE5U-25F\n")
    (tmp_path / "empty.bit").write_bytes(b"\xff" * 64)
    for message, override in cases.items():
        result = run("assemble", *references(images, **override), "--output", tmp_path / "flash.bin")
        assert result.returncode == 2 and message in result.stderr, (message, result.stderr)
    assert not (tmp_path / "flash.bin").exists()
    assert configs["waveform"].is_file()


def test_packed_input_with_wrong_boot_address_is_refused(images, tmp_path):
    # the waveform slot's image carries boot address 0x400000, not the pulse slot's 0
    flash = images["flash"].read_bytes()
    bit = tmp_path / "waveform.bit"
    bit.write_bytes(flash[WAVEFORM + SLOT_PAD:GOLDEN].rstrip(b"\xff"))
    result = run("assemble", *references(images, pulse=bit), "--output", tmp_path / "flash.bin", "--cache",
                 images["cache"])
    assert result.returncode == 2
    assert "packed with boot address 0x400000, the slot needs ecppack --bootaddr 0x000000" in result.stderr


def test_layout_matches_the_register_map_and_flash_model():
    sys.path.insert(0, str(ROOT / "tools"))
    import flash_image

    page = yaml.safe_load((ROOT / "regs" / "p02_flash.yaml").read_text())
    resets = {register["name"]: register.get("reset") for register in page["registers"]}
    slots = {role: offset for role, offset, _ in flash_image.SLOTS}
    assert resets["waveform_base"] == slots["waveform"]
    assert resets["golden_base"] == slots["golden"]
    assert resets["pulse_base"] == slots["pulse"]
    assert resets["image_size"] == flash_image.SLOT_SIZE
    assert resets["jump_table"] == flash_image.JUMP_SECTOR <= flash_image.JUMP_ADDRESS

    model = (ROOT / "sim" / "models" / "flash_model.sv").read_text()
    boots = {role: boot for role, _, boot in flash_image.SLOTS}
    for role in BUILDS:
        for name, value in ((f"{role.upper()}_BASE", slots[role]), (f"{role.upper()}_BOOT", boots[role])):
            assert re.search(rf"parameter\s+int\s+{name}\s*=\s*'h{value:06x}\b", model, re.IGNORECASE), name
