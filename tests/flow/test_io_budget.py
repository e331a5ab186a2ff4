import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOLS = ROOT / "tools"
CASES = ROOT / "tests" / "cases" / "flow"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
INTERFACES = ["--interface", "rgmii_rx", "--interface", "rgmii_tx"]


def timing_database():
    ecppack = shutil.which("ecppack")
    if ecppack is None:
        pytest.fail("ecppack is not installed, so the Trellis database cannot be found")
    path = Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database" / "ECP5" / "timing" / "speed_8"
    if not (path / "cells.json").is_file():
        pytest.fail(f"no Trellis timing database at {path}")
    return path / "cells.json"


def tool(*arguments):
    return subprocess.run([sys.executable, str(TOOLS / "io_budget.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=600, cwd=ROOT)


def table(paths, *extra, parts=ROOT / "constraints" / "io_parts.csv", database=None):
    return tool("table", "--image", f"small={paths}", "--parts", parts, "--pins", ROOT / "constraints" / "pins.csv",
                "--timing", database or timing_database(), "--source", "test", *INTERFACES, *extra)


def route(folder, taps):
    for program in ("yosys", "nextpnr-ecp5"):
        if shutil.which(program) is None:
            pytest.fail(f"{program} is not installed")
    cells = folder / "cells.v"
    subprocess.run(["bash", str(TOOLS / "ecp5_cells.sh"), str(cells)], check=True, timeout=60)
    netlist = folder / "io.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang --top io_budget -G TAPS={taps} --empty-blackboxes -v {cells} "
                    f"{CASES / 'io_budget.sv'}; synth_ecp5 -top io_budget -json {netlist}"], check=True, timeout=300)
    routed = folder / "routed.json"
    result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--lpf", str(CASES / "io_budget.lpf"),
                             "--write", str(routed), "--log", str(folder / "pnr.log")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr[-2000:]
    paths = folder / "paths.json"
    result = tool("extract", routed, "-o", paths)
    assert result.returncode == 0, result.stderr
    return paths


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    return route(tmp_path_factory.mktemp("io_budget"), 18)


def margins(text):
    rows = {}
    for line in text.splitlines():
        if "margin" in line and "==" not in line:
            words = line.split()
            name = line.strip().split("  ")[0]
            numbers = [word for word in words if word.replace(".", "").replace("-", "").isdigit()]
            if numbers:
                rows[name] = float(numbers[0])
    return rows


def test_routed_rgmii_paths(routed):
    data = json.loads(routed.read_text())
    clock = data["nets"]["$glbnet$eth_rxc$TRELLIS_IO_IN"]
    routes = [user["route"] for user in clock["users"]]
    assert routes and all(route and route["pips"] >= 4 for route in routes)
    result = table(routed)
    assert result.returncode == 0, result.stderr
    assert "18 taps" in result.stdout
    rows = margins(result.stdout)
    for name in ("setup margin, rising edge", "hold margin, rising edge", "setup margin, falling edge",
                 "hold margin, falling edge", "skew margin"):
        assert name in rows, result.stdout
        assert rows[name] > 0
    # the input delay moves the window from setup to hold by its taps
    assert abs(rows["hold margin, rising edge"] - rows["setup margin, rising edge"]) < 0.2


def test_a_missing_route_fails(routed, tmp_path):
    data = json.loads(routed.read_text())
    for net in data["nets"].values():
        net["users"] = [user for user in net["users"] if not (user["cell"].startswith("eth_rxd[2]")
                                                              and user["port"] in ("DI", "PADDI"))]
    broken = tmp_path / "paths.json"
    broken.write_text(json.dumps(data))
    result = table(broken)
    assert result.returncode != 0
    assert "no routed net reaches" in result.stderr


def test_an_untraced_route_fails(routed, tmp_path):
    data = json.loads(routed.read_text())
    for user in data["nets"]["$glbnet$eth_rxc$TRELLIS_IO_IN"]["users"]:
        user["route"] = None
    broken = tmp_path / "paths.json"
    broken.write_text(json.dumps(data))
    result = table(broken)
    assert result.returncode != 0
    assert "could not be traced" in result.stderr


def test_a_missing_pin_fails(routed, tmp_path):
    data = json.loads(routed.read_text())
    data["cells"] = {name: cell for name, cell in data["cells"].items() if not name.startswith("eth_txc")}
    broken = tmp_path / "paths.json"
    broken.write_text(json.dumps(data))
    result = table(broken)
    assert result.returncode != 0
    assert "eth_txc" in result.stderr


def test_a_missing_part_figure_fails(routed, tmp_path):
    parts = tmp_path / "parts.csv"
    lines = (ROOT / "constraints" / "io_parts.csv").read_text().splitlines()
    parts.write_text("\n".join(line for line in lines if not line.startswith("rgmii_rx_hold")) + "\n")
    result = table(routed, parts=parts)
    assert result.returncode != 0
    assert "rgmii_rx_hold" in result.stderr


def test_a_missing_database_cell_fails(routed, tmp_path):
    database = json.loads(timing_database().read_text())
    del database["IOLOGIC:MODE=IDDRX1F"]
    broken = tmp_path / "cells.json"
    broken.write_text(json.dumps(database))
    result = table(routed, database=broken)
    assert result.returncode != 0
    assert "IDDRX1F" in result.stderr


def test_a_full_budget_fails_on_a_small_design(routed):
    result = tool("table", "--image", f"small={routed}", "--parts", ROOT / "constraints" / "io_parts.csv",
                  "--pins", ROOT / "constraints" / "pins.csv", "--timing", timing_database(), "--source", "test")
    assert result.returncode != 0
    assert "io-budget:" in result.stderr


def parts_with_taps(folder, taps):
    parts = folder / "parts.csv"
    lines = (ROOT / "constraints" / "io_parts.csv").read_text().splitlines()
    parts.write_text("\n".join(f"rgmii_rx_taps,{taps},{taps},RTL,test" if line.startswith("rgmii_rx_taps") else line
                               for line in lines) + "\n")
    return parts


def test_an_input_delay_other_than_the_table_fails(routed, tmp_path):
    result = table(routed, parts=parts_with_taps(tmp_path, 16))
    assert result.returncode != 0
    assert "input delay is [18] taps" in result.stderr


def test_without_the_input_delay_the_hold_margin_shrinks(tmp_path, routed):
    plain = route(tmp_path, 0)
    with_delay = margins(table(routed).stdout)
    without = table(plain, parts=parts_with_taps(tmp_path, 0))
    assert without.returncode == 0, without.stderr
    assert "0 taps" in without.stdout
    rows = margins(without.stdout)
    assert rows["hold margin, rising edge"] < with_delay["hold margin, rising edge"] - 0.4
    assert rows["setup margin, rising edge"] > with_delay["setup margin, rising edge"] + 0.4
