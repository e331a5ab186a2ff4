import os
import shutil
import subprocess

from simlib import ROOT, SimError, run

HERE = ROOT / "tests" / "wave"


def build():
    if shutil.which("iverilog") is None:
        raise SimError("iverilog not found")
    folder = ROOT / "build" / "sim" / "wave_page" / str(os.getpid())
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "tb_wave_page.vvp"
    command = ["iverilog", "-g2012", "-s", "tb_wave_page", "-o", str(image),
               str(ROOT / "rtl" / "gen" / "regmap_pkg.sv"), str(ROOT / "rtl" / "waveform" / "wave_registers.sv"),
               str(HERE / "tb_wave_page.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise SimError(f"iverilog failed:\n{result.stdout}{result.stderr}")
    return image


def test_one_answer_per_access_while_vpg_valid_falls():
    run(build(), icarus=True, timeout=120)
