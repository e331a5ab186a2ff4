import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"


def make(build, *arguments):
    command = ["make", "--no-print-directory", "-C", str(ROOT), f"BUILD={build}", "TOP=blink",
               f"LPF={CASES / 'blink.lpf'}", f"CLOCK_TABLE={CASES / 'blink_clocks.csv'}", *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


@pytest.fixture
def source(tmp_path):
    copy = tmp_path / "blink.sv"
    shutil.copy(CASES / "blink.sv", copy)
    return copy


def test_synth_reruns_on_content_not_date(tmp_path, source):
    files = f"RTL_FILES={source}"
    first = make(tmp_path, "synth", files)
    assert first.returncode == 0, first.stdout + first.stderr
    assert "yosys: blink VARIANT=0" in first.stdout
    assert "LUT4" in first.stdout

    source.touch()
    second = make(tmp_path, "synth", files)
    assert second.returncode == 0
    assert "yosys:" not in second.stdout

    source.write_text(source.read_text().replace("count[23:20]", "count[22:19]"))
    third = make(tmp_path, "synth", files)
    assert third.returncode == 0
    assert "yosys: blink VARIANT=0" in third.stdout

    pulse = make(tmp_path, "synth", files, "VARIANT=pulse")
    assert "yosys: blink VARIANT=1" in pulse.stdout


def test_unknown_variant_fails(tmp_path, source):
    result = make(tmp_path, "synth", f"RTL_FILES={source}", "VARIANT=other")
    assert result.returncode != 0
    assert "VARIANT must be waveform or pulse" in result.stderr


def test_synthesis_error_fails(tmp_path, source):
    source.write_text(source.read_text().replace("count + 1'b1", "count + missing"))
    result = make(tmp_path, "synth", f"RTL_FILES={source}")
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_pack_and_place(tmp_path, source):
    files = f"RTL_FILES={source}"
    packed = make(tmp_path, "pack", files)
    assert packed.returncode == 0, packed.stdout + packed.stderr
    assert "TRELLIS_IO" in packed.stdout

    routed = make(tmp_path, "pnr", files)
    assert routed.returncode == 0, routed.stdout + routed.stderr
    assert "committed seed 1: pass" in routed.stdout
    seed = (ROOT / "constraints" / "seed").read_text().strip()
    assert (tmp_path / "flow" / "waveform" / f"seed-{seed}" / "placed.svg").is_file()


def test_pack_fails_on_unconstrained_pin(tmp_path, source):
    lpf = tmp_path / "broken.lpf"
    lpf.write_text("\n".join(line for line in (CASES / "blink.lpf").read_text().splitlines()
                             if '"led[3]"' not in line) + "\n")
    result = make(tmp_path, "pack", f"RTL_FILES={source}", f"LPF={lpf}")
    assert result.returncode != 0
    assert "led[3]" in result.stdout + result.stderr


def test_pnr_fails_against_wrong_clock_target(tmp_path, source):
    clocks = tmp_path / "clocks.csv"
    clocks.write_text((CASES / "blink_clocks.csv").read_text().replace("clk25,25,", "clk25,50,"))
    result = make(tmp_path, "pnr", f"RTL_FILES={source}", f"CLOCK_TABLE={clocks}")
    assert result.returncode != 0
    assert "constrained at 25.0 MHz, target 50" in result.stdout


def run_ooc(tmp_path, frequency):
    command = [str(ROOT / "tools" / "ooc.sh"), "blink", str(frequency), "", str(CASES / "blink.sv")]
    return subprocess.run(command, capture_output=True, text=True, timeout=600,
                          env={"PATH": __import__("os").environ["PATH"], "OUT": str(tmp_path / "ooc")})


def test_ooc_passes(tmp_path):
    result = run_ooc(tmp_path, 100)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk25" in result.stdout and "pass" in result.stdout


def test_ooc_fails_above_fmax(tmp_path):
    result = run_ooc(tmp_path, 2000)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_ecp5_cell_library(tmp_path):
    library = tmp_path / "cells.v"
    result = subprocess.run([str(ROOT / "tools" / "ecp5_cells.sh"), str(library)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = library.read_text()
    assert '(* blackbox *) module IFS1P3DX(input CD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule' in text
    assert "module ECLKBRIDGECS" in text and 'parameter DIV = "2.0";' in text
    assert "TRELLIS_FF" not in text.split("module IFS1P3DX", 1)[1].split("endmodule", 1)[0]
