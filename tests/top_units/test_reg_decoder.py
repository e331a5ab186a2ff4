import os
import shutil
import subprocess

from simlib import ROOT, SimError, run

HERE = ROOT / "tests" / "top_units"


def build():
    if shutil.which("iverilog") is None:
        raise SimError("iverilog not found")
    folder = ROOT / "build" / "gaps" / "top_units" / str(os.getpid())
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "tb_reg_decoder.vvp"
    sources = [ROOT / "rtl" / "top" / "reg_decoder.sv", ROOT / "rtl" / "top" / "reg_group.sv",
               ROOT / "rtl" / "common" / "reg_page_port.sv"]
    command = ["iverilog", "-g2012", "-s", "tb_reg_decoder", "-o", str(image),
               str(HERE / "tb_reg_decoder.sv")] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise SimError(f"iverilog failed:\n{result.stdout}{result.stderr}")
    return image


def test_reset_requests_timeout_and_count():
    run(build(), icarus=True, timeout=120)
