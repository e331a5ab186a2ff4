import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"


# the placement regions, lock and site plan of the full design do not apply to the small one
def make(build, *arguments, env=None):
    command = ["make", "--no-print-directory", "-C", str(ROOT), f"BUILD={build}", "TOP=blink_shell",
               f"LPF={CASES / 'blink.lpf'}", f"CLOCK_TABLE={CASES / 'blink_clocks.csv'}",
               "PNR_FLOORPLAN_OPTIONS=", "PNR_FLOORPLAN_INPUTS=", "SITE_PLAN=", *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=600, env=env)


@pytest.fixture
def source(tmp_path):
    """a shell around variant_core and the core, each in its own file"""
    shell, core = tmp_path / "blink_shell.sv", tmp_path / "blink_variant.sv"
    shutil.copy(CASES / "blink_shell.sv", shell)
    shutil.copy(CASES / "blink_variant.sv", core)
    return shell, core


def files(source):
    return f"SHELL_FILES={source[0]}", f"VARIANT_FILES={source[1]}"


def test_synth_reruns_on_content_not_date(tmp_path, source):
    shell, core = source
    first = make(tmp_path, "synth", *files(source))
    assert first.returncode == 0, first.stdout + first.stderr
    assert "yosys: shell blink_shell VARIANT=0" in first.stdout
    assert "yosys: variant_core VARIANT=0" in first.stdout
    assert "LUT4" in first.stdout and "variant_core" in first.stdout

    shell.touch()
    core.touch()
    second = make(tmp_path, "synth", *files(source))
    assert second.returncode == 0
    assert "yosys:" not in second.stdout

    # an edit of the core alone leaves the shell netlist as it is
    core.write_text(core.read_text().replace("held    <= shown;", "held    <= ~shown;"))
    third = make(tmp_path, "synth", *files(source))
    assert third.returncode == 0, third.stdout + third.stderr
    assert "yosys: variant_core VARIANT=0" in third.stdout
    assert "yosys: shell" not in third.stdout
    assert "yosys: link" in third.stdout

    shell.write_text(shell.read_text().replace("count[23:20]", "count[22:19]"))
    fourth = make(tmp_path, "synth", *files(source))
    assert fourth.returncode == 0
    assert "yosys: shell blink_shell VARIANT=0" in fourth.stdout
    assert "yosys: variant_core" not in fourth.stdout

    pulse = make(tmp_path, "synth", *files(source), "VARIANT=pulse")
    assert "yosys: shell blink_shell VARIANT=1" in pulse.stdout
    assert "yosys: variant_core VARIANT=1" in pulse.stdout


def test_unknown_variant_fails(tmp_path, source):
    result = make(tmp_path, "synth", *files(source), "VARIANT=other")
    assert result.returncode != 0
    assert "VARIANT must be waveform or pulse" in result.stderr


def test_synthesis_error_fails(tmp_path, source):
    shell, _ = source
    shell.write_text(shell.read_text().replace("count + 1'b1", "count + missing"))
    result = make(tmp_path, "synth", *files(source))
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_missing_variant_core_fails(tmp_path, source):
    _, core = source
    core.write_text(core.read_text().replace("module variant_core", "module other_core"))
    result = make(tmp_path, "synth", *files(source))
    assert result.returncode != 0
    assert "no module variant_core" in result.stderr


def image_parameters(result):
    return {line.split("-G BUILD_ID=", 1)[1].split()[0] for line in result.stdout.splitlines() if "-G BUILD_ID=" in line}


# a tree outside git is stood for by a GIT_DIR that does not exist
OUTSIDE_GIT = dict(os.environ, GIT_DIR="/nonexistent")


def test_build_id_is_the_commit(tmp_path, source):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    result = make(tmp_path, "-n", "synth", *files(source))
    assert result.returncode == 0, result.stdout + result.stderr
    assert image_parameters(result) == {"32'h" + commit.stdout.strip()[:8]}


def test_build_outside_git_needs_a_build_id(tmp_path, source):
    result = make(tmp_path, "synth", *files(source), env=OUTSIDE_GIT)
    assert result.returncode != 0
    assert "no BUILD_ID: git rev-parse HEAD found no commit here" in result.stderr
    assert "yosys:" not in result.stdout

    given = make(tmp_path, "-n", "synth", *files(source), "BUILD_ID=0badc0de", env=OUTSIDE_GIT)
    assert given.returncode == 0, given.stdout + given.stderr
    assert image_parameters(given) == {"32'h0badc0de"}


@pytest.mark.parametrize("value", ["", "12345", "0badc0de1", "nothex00"])
def test_malformed_build_id_fails(tmp_path, source, value):
    result = make(tmp_path, "synth", *files(source), f"BUILD_ID={value}")
    assert result.returncode != 0
    assert "BUILD_ID" in result.stderr and "yosys:" not in result.stdout


def test_shell_check_passes_on_a_shell_without_image_parameters(tmp_path, source):
    result = make(tmp_path, "shell-check", *files(source))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass: 3 netlists are the same" in result.stdout


def test_shell_check_fails_on_a_shell_that_reads_the_variant(tmp_path, source):
    shell, _ = source
    shell.write_text(shell.read_text().replace("shown <= count[23:20];", "shown <= count[23:20] ^ 4'(VARIANT);"))
    result = make(tmp_path, "shell-check", *files(source))
    assert result.returncode != 0
    assert "FAIL: " + str(tmp_path / "flow" / "pulse" / "shell.json") in result.stdout


def test_pack_and_place(tmp_path, source):
    packed = make(tmp_path, "pack", *files(source))
    assert packed.returncode == 0, packed.stdout + packed.stderr
    assert "TRELLIS_IO" in packed.stdout

    routed = make(tmp_path, "pnr", *files(source))
    assert routed.returncode == 0, routed.stdout + routed.stderr
    assert "committed seed 1: pass" in routed.stdout
    seed = (ROOT / "constraints" / "seed").read_text().strip()
    assert (tmp_path / "flow" / "waveform" / f"seed-{seed}" / "placed.svg").is_file()


def test_pack_fails_on_unconstrained_pin(tmp_path, source):
    lpf = tmp_path / "broken.lpf"
    lpf.write_text("\n".join(line for line in (CASES / "blink.lpf").read_text().splitlines()
                             if '"led[3]"' not in line) + "\n")
    result = make(tmp_path, "pack", *files(source), f"LPF={lpf}")
    assert result.returncode != 0
    assert "led[3]" in result.stdout + result.stderr


def test_pnr_fails_against_wrong_clock_target(tmp_path, source):
    clocks = tmp_path / "clocks.csv"
    clocks.write_text((CASES / "blink_clocks.csv").read_text().replace("clk25,25,", "clk25,50,"))
    result = make(tmp_path, "pnr", *files(source), f"CLOCK_TABLE={clocks}")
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


def test_pnr_takes_the_floorplan_hook(tmp_path, source):
    script = tmp_path / "regions.py"
    script.write_text("")
    result = make(tmp_path, "-n", "pnr", *files(source), f"PNR_FLOORPLAN_OPTIONS=--pre-place {script}",
                  f"PNR_FLOORPLAN_INPUTS={script}")
    assert result.returncode == 0, result.stdout + result.stderr
    commands = [line for line in result.stdout.splitlines() if "nextpnr-ecp5" in line and "--seed" in line]
    assert commands and all(f"--pre-place {script}" in line for line in commands)
    keys = [line for line in result.stdout.splitlines() if "sha256sum" in line and "snowpack.json" in line]
    assert any(str(script) in line for line in keys)
