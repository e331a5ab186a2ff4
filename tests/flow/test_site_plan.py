import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOLS = ROOT / "tools"
CASES = ROOT / "tests" / "cases" / "flow"
GROUPS = ROOT / "constraints" / "site_groups.csv"
sys.path.insert(0, str(TOOLS))

import site_plan  # noqa: E402
from placement_png import block_groups as site_plan_outlines  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def tool(*arguments):
    return subprocess.run([sys.executable, str(TOOLS / "site_plan.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=300, cwd=ROOT)


def nextpnr(*arguments):
    if shutil.which("nextpnr-ecp5") is None:
        pytest.fail("nextpnr-ecp5 is not installed")
    return subprocess.run(["nextpnr-ecp5", *DEVICE, *map(str, arguments)], capture_output=True, text=True, timeout=600)


def yosys(script):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300)


@pytest.fixture(scope="module")
def grid(tmp_path_factory):
    folder = tmp_path_factory.mktemp("site_grid")
    yosys(f"read_slang --top blink {CASES / 'blink.sv'}; synth_ecp5 -top blink -json {folder / 'blink.json'}")
    path = folder / "grid.json"
    assert tool("grid-script", path, "-o", folder / "grid.py").returncode == 0
    result = nextpnr("--json", folder / "blink.json", "--lpf", CASES / "blink.lpf", "--run", folder / "grid.py")
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return path


def check(grid, *arguments, regions=CASES / "site_regions.csv"):
    return tool("check", "--grid", grid, "--groups", GROUPS, "--regions", regions, *arguments)


# device grid

def test_grid_has_the_block_rows_of_the_device(grid):
    sites = site_plan.Grid(grid)
    assert sites.rows == {"MULT18X18D": [10, 34, 58], "DP16KD": [22, 46, 70, 82]}
    assert len(sites.sites) == 208 + 156 and sites.centre == 63


def test_enclosed_sites_belong_to_the_shell():
    shell = site_plan.Shell(CASES / "site_regions_r16.csv")
    assert shell.holds(100, 10) == "network"
    assert shell.holds(114, 34) == "capture_right"
    assert shell.holds(64, 22) == "network and shell_centre"
    assert shell.holds(114, 10) is None
    assert site_plan.Shell(CASES / "site_regions.csv").holds(100, 10) is None


# the check on good and bad inputs

def test_good_plan_and_landing_pass(grid, tmp_path):
    landing = tmp_path / "landing.csv"
    result = tool("landing", "--grid", grid, "--groups", GROUPS, "--regions", CASES / "site_regions.csv", "-o", landing)
    assert result.returncode == 0, result.stderr
    result = check(grid, "--plan", f"waveform={CASES / 'site_plan_waveform.csv'}", "--landing", landing)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "site plan: 0 errors" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("site_plan_twice.csv", "X10/Y82/EBR3 is taken twice, by core.waveform.core.channel[0].unit.ring_even.0.0 and "
                            "core.waveform.core.channel[0].unit.ring_even.0.1"),
    ("site_plan_shell.csv", "X69/Y22/EBR0 of core.waveform.core.channel[8].unit.ring_odd.0.3 lies in the shell region "
                            "network"),
    ("site_plan_enclosed.csv", "X114/Y22/EBR0 of core.waveform.core.channel[14].unit.ring_odd.0.3 lies in the shell "
                               "region capture_right"),
    ("site_plan_type.csv", "core.waveform.core.channel[0].unit.ring_even.0.0 is DP16KD by "
                           f"{GROUPS}:7, X4/Y58/MULT18_0 is a MULT18X18D site"),
])
def test_bad_plan_is_refused(grid, case, message):
    result = check(grid, "--plan", f"waveform={CASES / case}")
    assert result.returncode == 1
    assert message in result.stdout
    assert "site plan: 1 errors" in result.stdout


def test_site_of_the_shell_lock_is_taken(grid):
    result = check(grid, "--lock", CASES / "site_lock.csv", "--plan", f"waveform={CASES / 'site_plan_waveform.csv'}")
    assert result.returncode == 1
    assert "X10/Y82/EBR3 is taken twice, by core.waveform.core.channel[0].unit.ring_even.0.0 and the shell's " \
           "network.rx_fifo.memory.0.0" in result.stdout


def test_r16_regions_leave_the_right_half_six_pulse_groups(grid):
    result = check(grid, regions=CASES / "site_regions_r16.csv")
    assert result.returncode == 1
    assert ("the right half keeps 6 whole channel groups of the pulse image (6 MULT18X18D and 9 DP16KD each) "
            "outside the shell regions, 8 are needed") in result.stdout
    assert "left half" not in result.stdout and "waveform image" not in result.stdout


def test_missing_plan_fails(grid, tmp_path):
    result = check(grid, "--plan", f"pulse={tmp_path / 'none.csv'}")
    assert result.returncode == 1 and "the pulse image has no plan: " in result.stdout and "none.csv" in result.stdout


def test_stale_or_short_landing_is_refused(grid, tmp_path):
    landing = tmp_path / "landing.csv"
    assert tool("landing", "--grid", grid, "--groups", GROUPS, "--regions", CASES / "site_regions.csv",
                "-o", landing).returncode == 0
    lines = landing.read_text().splitlines()
    moved = tmp_path / "moved.csv"
    moved.write_text("\n".join(line.replace("vpg_addr,13:0,63,50", "vpg_addr,13:0,63,51") for line in lines) + "\n")
    result = check(grid, "--landing", moved)
    assert result.returncode == 1 and "differs from the tiles of the present regions" in result.stdout
    short = tmp_path / "short.csv"
    short.write_text("\n".join(line for line in lines if not line.startswith("prod_data,")) + "\n")
    result = check(grid, "--landing", short)
    assert result.returncode == 1 and "prod_data[0] and 31 more bits have no landing tile" in result.stdout


# the plan from a netlist

def waveform_netlist(path, drop=(), extra=()):
    cells = {}
    for channel in range(16):
        for ring in ("even", "odd"):
            for block in range(4):
                cells[f"core.waveform.core.channel[{channel}].unit.ring_{ring}.0.{block}"] = {"type": "DP16KD"}
        cells[f"core.waveform.core.channel[{channel}].unit.fast1_MULT18X18D_A9"] = {"type": "MULT18X18D"}
    cells["network.rx_fifo.memory.0.0"] = {"type": "DP16KD"}
    for name in drop:
        del cells[name]
    for name, kind in extra:
        cells[name] = {"type": kind}
    path.write_text(json.dumps({"modules": {"snowpack_top": {"attributes": {"top": 1}, "cells": cells}}}))
    return path


def plan(grid, netlist, output):
    return tool("plan", "--grid", grid, "--groups", GROUPS, "--regions", CASES / "site_regions.csv",
                "--variant", "waveform", "--netlist", netlist, "-o", output)


def test_plan_places_every_channel_group_on_its_half(grid, tmp_path):
    output = tmp_path / "plan.csv"
    result = plan(grid, waveform_netlist(tmp_path / "netlist.json"), output)
    assert result.returncode == 0, result.stderr
    assert output.read_text().splitlines()[0].startswith("# generated by tools/site_plan.py")
    assert check(grid, "--plan", f"waveform={output}").returncode == 0
    sites = site_plan.Grid(grid)
    for _, cell, bel in site_plan.read_plan(output):
        channel = int(cell.split("[")[1].split("]")[0])
        kind, x, y = sites.sites[bel]
        assert sites.half(x) == ("left" if channel < 8 else "right")


def test_plan_fails_on_a_pattern_without_cell_and_an_unplaced_cell(grid, tmp_path):
    netlist = waveform_netlist(tmp_path / "netlist.json", drop=[f"core.waveform.core.channel[{c}].unit.fast1_MULT18X18D_A9"
                                                                for c in range(16)])
    result = plan(grid, netlist, tmp_path / "plan.csv")
    assert result.returncode == 1
    assert "pattern core\\.waveform\\.core\\.channel\\[{channel}\\]\\.unit\\. matches no cell" in result.stderr
    netlist = waveform_netlist(tmp_path / "netlist.json", extra=[("core.waveform.core.builder.queue.0.0", "DP16KD"),
                                                                 ("core.waveform.core.spare_MULT18X18D_P0", "MULT18X18D")])
    result = plan(grid, netlist, tmp_path / "plan.csv")
    assert result.returncode == 1
    assert "DP16KD core.waveform.core.builder.queue.0.0 matches builder, which has no block" in result.stderr
    assert "MULT18X18D core.waveform.core.spare_MULT18X18D_P0 matches no group and is left unplaced" in result.stderr
    assert not (tmp_path / "plan.csv").exists()


def test_plan_fails_on_a_count_other_than_the_table(grid, tmp_path):
    netlist = waveform_netlist(tmp_path / "netlist.json", drop=["core.waveform.core.channel[5].unit.ring_odd.0.3"])
    result = plan(grid, netlist, tmp_path / "plan.csv")
    assert result.returncode == 1
    assert "channel of channel 5 has 7 DP16KD cells, the table gives 8" in result.stderr


# the plan in nextpnr

@pytest.fixture(scope="module")
def blocks(tmp_path_factory):
    folder = tmp_path_factory.mktemp("site_blocks")
    netlist = folder / "site_blocks.json"
    yosys(f"read_slang --top site_blocks {CASES / 'site_blocks.sv'}; synth_ecp5 -nowidelut -top site_blocks -json {netlist}")
    return folder, netlist


def place(blocks, name, rows):
    folder, netlist = blocks
    planned = folder / f"{name}.csv"
    planned.write_text("cell,bel\n" + "".join(f"{cell},{bel}\n" for cell, bel in rows))
    script = folder / f"{name}.py"
    assert tool("fragment", planned, "-o", script).returncode == 0
    result = nextpnr("--placer", "static", "--json", netlist, "--lpf", CASES / "blink.lpf", "--no-route",
                     "--pre-place", script, "--write", folder / f"{name}.json", "--log", folder / f"{name}.log")
    return planned, result


def test_fragment_binds_the_planned_sites(blocks):
    planned, result = place(blocks, "good", [("core.words.0.0", "X31/Y46/EBR0"), ("core.word_MULT18X18D_A9", "X31/Y34/MULT18_0")])
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "site plan: 2 cells bound of 2 planned, 0 errors" in result.stdout
    folder, _ = blocks
    placed = folder / "good.json"
    result = tool("verify", placed, planned)
    assert result.returncode == 0 and "2 on their site, 0 moved" in result.stdout

    # a placement whose block left its site is refused
    design = json.loads(placed.read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    cells["core.words.0.0"]["attributes"]["NEXTPNR_BEL"] = "X33/Y46/EBR1"
    moved = folder / "moved.json"
    moved.write_text(json.dumps(design))
    result = tool("verify", moved, planned)
    assert result.returncode == 1 and "core.words.0.0 at X33/Y46/EBR1, planned at X31/Y46/EBR0" in result.stdout

    picture = folder / "placement.png"
    result = subprocess.run([sys.executable, str(TOOLS / "placement_png.py"), placed, picture, "--site-plan", planned],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr
    assert picture.read_bytes().startswith(b"\x89PNG")
    assert site_plan_outlines(planned) == [("word_MULT18X18D_A9", 31, 34, 31), ("words", 31, 46, 31)]


def test_fragment_stops_on_an_unplanned_block_or_a_wrong_site(blocks):
    _, result = place(blocks, "short", [("core.words.0.0", "X31/Y46/EBR0")])
    assert result.returncode != 0
    assert "site plan: ERROR MULT18X18D core.word_MULT18X18D_A9 has no planned site" in result.stdout
    folder, _ = blocks
    assert "has no planned site" in (folder / "short.txt").read_text()
    _, result = place(blocks, "wrong", [("core.words.0.0", "X31/Y34/MULT18_0"), ("core.word_MULT18X18D_A9", "X32/Y34/MULT18_1"),
                                        ("core.gone.0.0", "X33/Y46/EBR1")])
    assert result.returncode != 0
    assert "cell core.words.0.0 of type DP16KD cannot take X31/Y34/MULT18_0" in result.stdout
    assert "planned cell core.gone.0.0 is not in the netlist" in result.stdout


# the committed plans

def test_committed_plans_and_landing_pass(grid):
    result = tool("check", "--grid", grid, "--lock", ROOT / "constraints" / "shell_lock.csv",
                  "--landing", ROOT / "constraints" / "landing.csv",
                  "--plan", f"waveform={ROOT / 'constraints' / 'site_plan_waveform.csv'}",
                  "--plan", f"pulse={ROOT / 'constraints' / 'site_plan_pulse.csv'}")
    assert result.returncode == 0, result.stdout + result.stderr


def test_spread_measures_each_channel_from_its_nearest_block(tmp_path):
    rows, cells = [], {}
    for channel in range(16):
        block = f"core.waveform.core.channel[{channel}].unit.fast1_MULT18X18D_A9"
        rows.append(f"{block},X{4 + channel}/Y10/MULT18_0")
        cells[block] = {"type": "MULT18X18D", "attributes": {"NEXTPNR_BEL": f"X{4 + channel}/Y10/MULT18_0"}}
        for step in (1, 3, 40):
            cells[f"core.waveform.core.channel[{channel}].unit.logic_{step}"] = {
                "type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": f"X{4 + channel}/Y{10 + step}/SLICEA.K0"}}
    planned = tmp_path / "plan.csv"
    planned.write_text("cell,bel\n" + "\n".join(rows) + "\n")
    placed = tmp_path / "placed.json"
    placed.write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    spreads = site_plan.spreads(site_plan.placed_cells(placed), site_plan.read_plan(planned),
                                site_plan.read_groups(GROUPS), "waveform")
    assert spreads[5] == (5, 4, 3, 40, 40, 37)
    del cells["core.waveform.core.channel[7].unit.fast1_MULT18X18D_A9"]
    planned.write_text("cell,bel\n" + "\n".join(row for row in rows if "channel[7]" not in row) + "\n")
    placed.write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    with pytest.raises(site_plan.PlanError, match="channel 7 has no planned block"):
        site_plan.spreads(site_plan.placed_cells(placed), site_plan.read_plan(planned), site_plan.read_groups(GROUPS),
                          "waveform")
