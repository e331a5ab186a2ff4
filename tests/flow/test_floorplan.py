import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOLS = ROOT / "tools"
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(TOOLS))

import floorplan  # noqa: E402
import placement_compare  # noqa: E402
import shell_lock  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
HEADER = "region,part,x0,y0,x1,y1,patterns\n"

GROUP_COUNT_MISS = ("tools/floorplan.py counts whole channel groups in fixed runs of six multipliers from the "
                    "outer edge and finds 7 and 6 on the committed regions, whose centre region reaches x 72; "
                    "the site plan's check, which places every group, finds eight in each half")


def tool(name, *arguments):
    return subprocess.run([sys.executable, str(TOOLS / name), *map(str, arguments)],
                          capture_output=True, text=True, timeout=300)


def nextpnr(*arguments):
    if shutil.which("nextpnr-ecp5") is None:
        pytest.fail("nextpnr-ecp5 is not installed")
    return subprocess.run(["nextpnr-ecp5", *DEVICE, *map(str, arguments)], capture_output=True, text=True, timeout=600)


def table(tmp_path, text):
    path = tmp_path / "regions.csv"
    path.write_text(HEADER + text)
    return path


# region table

def test_project_regions_parse_and_shell_regions_are_disjoint():
    regions, rules = floorplan.select(floorplan.read_regions(ROOT / "constraints" / "regions.csv"), "waveform")
    shell = [region for region in regions if region["part"] == "shell"]
    assert {"capture_left", "capture_right", "network", "event_path", "shell_centre"} <= {r["name"] for r in shell}
    tiles = {}
    for region in shell:
        for x0, y0, x1, y1 in region["rects"]:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    assert (x, y) not in tiles, f"{region['name']} overlaps {tiles[(x, y)]} at X{x}/Y{y}"
                    tiles[(x, y)] = region["name"]
    assert rules[-1] == ("wave_centre", r"core\.")
    pulse, _ = floorplan.select(floorplan.read_regions(ROOT / "constraints" / "regions.csv"), "pulse")
    assert all(region["part"] != "waveform" for region in pulse)


@pytest.mark.parametrize("row, message", [
    ("a,shell,1,1,2,2,a\\.\nb,other,1,1,2,2,b\\.\n", "part must be"),
    ("a,shell,1,1,2,2,a[\n", "pattern"),
    ("a,shell,5,1,2,2,a\\.\n", "empty or negative"),
    ("a,shell,,,,,a\\.\n", "has no rectangle"),
    ("a,shell,1,1,2,2,\n", "needs a pattern"),
    ("a,shell,1,1,2,2,a\\.\na,waveform,3,3,4,4,\n", "already shell"),
    ("a,shell,1,1,2,x,a\\.\n", "integers"),
])
def test_bad_region_table_is_refused(tmp_path, row, message):
    with pytest.raises(floorplan.FloorplanError, match=message):
        floorplan.read_regions(table(tmp_path, row))


def test_bad_header_is_refused(tmp_path):
    path = tmp_path / "regions.csv"
    path.write_text("name,x0,y0,x1,y1\n")
    with pytest.raises(floorplan.FloorplanError, match="header"):
        floorplan.read_regions(path)


# resource arithmetic

def summary(shell_ebr, shell_comb=20000):
    sites = {"TRELLIS_COMB": shell_comb, "TRELLIS_FF": shell_comb, "TRELLIS_RAMW": 0, "DP16KD": shell_ebr, "MULT18X18D": 0}
    device = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "TRELLIS_RAMW": 10455, "DP16KD": 208, "MULT18X18D": 156}
    return {"device": device, "errors": [], "regions": [{"name": "shell", "part": "shell", "rects": [[0, 0, 1, 1]], "sites": sites}]}


def test_budget_passes_and_fails_on_ebr():
    reserve = {"luts": 32300, "ebr": 104, "mult": 96}
    rows, errors = floorplan.budget(summary(16), reserve, 1.14, 0.70)
    assert errors == []
    assert rows[1] == ("EBR", 208, 16, 192, 104, 104 / 192)
    _, errors = floorplan.budget(summary(110), reserve, 1.14, 0.70)
    assert errors == ["EBR: the variant needs 104, the sites outside the shell regions hold 98"]
    _, errors = floorplan.budget(summary(16, shell_comb=40000), reserve, 1.14, 0.70)
    assert errors and errors[0].startswith("LUT4: the variant needs 36822")


def test_budget_refuses_a_failed_region_check(tmp_path):
    failed = summary(16)
    failed["errors"] = ["region a: pattern b matches no cell"]
    (tmp_path / "summary.json").write_text(json.dumps(failed))
    result = tool("floorplan.py", "budget", tmp_path / "summary.json", "--reserve-luts", 1, "--reserve-ebr", 1,
                  "--reserve-mult", 1)
    assert result.returncode == 1
    assert "matches no cell" in result.stderr


# placed netlists

def cell(kind, bel, **connections):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": connections}


def placed_cells():
    return {
        "left.count_TRELLIS_FF_Q": cell("TRELLIS_FF", "X5/Y5/SLICEA.FF0"),
        "left.sum_CCU2C_S0$CCU2_COMB0": cell("TRELLIS_COMB", "X6/Y5/SLICEA.K0", FCI=[7]),
        "$nextpnr_CCU2C_0$CCU2_COMB1": cell("TRELLIS_COMB", "X5/Y6/SLICEB.K1", FCO=[7], FCI=[8]),
        "$nextpnr_CCU2C_0$CCU2_COMB0": cell("TRELLIS_COMB", "X5/Y6/SLICEB.K0", FCO=[8]),
        "core.unit.state_TRELLIS_FF_Q": cell("TRELLIS_FF", "X60/Y60/SLICEC.FF1"),
        "led[0]$tr_io": cell("TRELLIS_IO", "X105/Y0/PIOA"),
    }


def test_verify_finds_a_cell_outside_its_region(tmp_path):
    path = table(tmp_path, "left,shell,4,4,6,6,left\\.\ncore,waveform,50,50,70,70,core\\.\n")
    regions = floorplan.select(floorplan.read_regions(path), "waveform")
    cells = placed_cells()
    assert floorplan.verify(regions, cells) == (5, [])
    cells["$nextpnr_CCU2C_0$CCU2_COMB0"]["attributes"]["NEXTPNR_BEL"] = "X9/Y6/SLICEB.K0"
    checked, outside = floorplan.verify(regions, cells)
    assert outside == [("$nextpnr_CCU2C_0$CCU2_COMB0", "left", "X9/Y6/SLICEB.K0")]


def test_lock_names_feed_cells_by_their_chain_and_leaves_the_variant_out(tmp_path):
    placement = shell_lock.shell_placement(placed_cells())
    assert placement == {
        "left.count_TRELLIS_FF_Q": "X5/Y5/SLICEA.FF0",
        "left.sum_CCU2C_S0$CCU2_COMB0": "X6/Y5/SLICEA.K0",
        "$feed_in$left.sum_CCU2C_S0$CCU2_COMB0$COMB1": "X5/Y6/SLICEB.K1",
        "$feed_in$left.sum_CCU2C_S0$CCU2_COMB0$COMB0": "X5/Y6/SLICEB.K0",
        "led[0]$tr_io": "X105/Y0/PIOA",
    }
    lock = tmp_path / "lock.csv"
    lock.write_text(shell_lock.write_lock(placement, "a test netlist"))
    assert lock.read_text().startswith("# generated by tools/shell_lock.py from a test netlist")
    assert shell_lock.read_lock(lock) == placement
    lock.write_text(lock.read_text() + "led[0]$tr_io,X107/Y0/PIOA\n")
    with pytest.raises(shell_lock.LockError, match="locked twice"):
        shell_lock.read_lock(lock)
    lock.write_text(shell_lock.write_lock(placement, "a test netlist") + "left.other_TRELLIS_FF_Q,X5/Y5/SLICEA.FF0\n")
    with pytest.raises(shell_lock.LockError, match="X5/Y5/SLICEA.FF0 is locked to left.count_TRELLIS_FF_Q and left.other"):
        shell_lock.read_lock(lock)


def test_packer_constants_are_in_neither_part():
    cells = placed_cells()
    cells["$PACKER_GND"] = cell("TRELLIS_COMB", "X40/Y40/SLICEA.K0")
    assert "$PACKER_GND" not in shell_lock.shell_placement(cells)
    assert not shell_lock.is_shell("$PACKER_VCC") and shell_lock.is_shell("$PACKER_VCC_other")


def test_compare_fails_on_a_moved_or_missing_shell_cell(tmp_path):
    def write(name, cells):
        path = tmp_path / name
        path.write_text(json.dumps({"modules": {"top": {"settings": {"route": "1"}, "cells": cells}}}))
        return path

    first = write("first.json", placed_cells())
    same = placed_cells()
    same["core.unit.state_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X61/Y60/SLICEC.FF1"
    result = tool("placement_compare.py", first, write("same.json", same))
    assert result.returncode == 0, result.stdout
    assert "5 on the same BEL, 0 moved" in result.stdout

    moved = placed_cells()
    moved["left.count_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X5/Y5/SLICEB.FF0"
    del moved["led[0]$tr_io"]
    result = tool("placement_compare.py", first, write("moved.json", moved))
    assert result.returncode == 1
    assert "moved left.count_TRELLIS_FF_Q: X5/Y5/SLICEA.FF0 -> X5/Y5/SLICEB.FF0" in result.stdout
    assert "only in " in result.stdout and "led[0]$tr_io" in result.stdout


# nextpnr on the small design

@pytest.fixture(scope="module")
def small(tmp_path_factory):
    folder = tmp_path_factory.mktemp("floorplan")
    netlist = folder / "regions.json"
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    subprocess.run(["yosys", "-q", "-p", f"read_slang --top regions {CASES / 'regions.sv'}; "
                    f"synth_ecp5 -nowidelut -top regions -json {netlist}"], check=True, timeout=300)
    return folder, netlist


def place(small, name, seed, *scripts):
    folder, netlist = small
    options = [item for script in scripts for item in ("--pre-place", script)]
    result = nextpnr("--placer", "heap", "--seed", seed, "--json", netlist, "--lpf", CASES / "blink.lpf", "--no-route",
                     *options, "--write", folder / f"{name}.json", "--log", folder / f"{name}.log")
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return folder / f"{name}.json", result.stdout


def test_regions_and_lock_on_a_small_design(small):
    folder, _ = small
    script = folder / "regions.py"
    assert tool("floorplan.py", "script", CASES / "regions.csv", "--variant", "waveform", "-o", script).returncode == 0
    first, output = place(small, "first", 1, script)
    assert "floorplan: cells in no region: 2 shell, 0 variant" in output
    result = tool("floorplan.py", "verify", CASES / "regions.csv", first, "--variant", "waveform")
    assert result.returncode == 0, result.stdout
    assert ", 0 outside their region" in result.stdout

    lock = folder / "lock.csv"
    assert tool("shell_lock.py", "write", first, "-o", lock).returncode == 0
    fragment = folder / "lock.py"
    assert tool("shell_lock.py", "fragment", lock, "-o", fragment).returncode == 0
    second, output = place(small, "second", 2, script, fragment)
    assert "shell lock: " in output and " 0 errors" in output
    result = tool("placement_compare.py", first, second)
    assert result.returncode == 1 and "is not routed" in result.stderr
    result = tool("placement_compare.py", first, second, "--placed")
    assert result.returncode == 0, result.stdout

    # a lock moved by one cell gives a placement that the compare refuses
    lines = lock.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("left.state_TRELLIS_FF_Q_10,"))
    lines[index] = "left.state_TRELLIS_FF_Q_10,X8/Y28/SLICEA.FF0"
    lock.write_text("\n".join(lines) + "\n")
    assert tool("shell_lock.py", "fragment", lock, "-o", fragment).returncode == 0
    third, _ = place(small, "third", 2, script, fragment)
    result = tool("placement_compare.py", first, third, "--placed")
    assert result.returncode == 1
    assert "moved left.state_TRELLIS_FF_Q_10: " in result.stdout and "1 moved" in result.stdout

    picture = folder / "placement.png"
    result = tool("placement_png.py", first, picture, "--regions", CASES / "regions.csv")
    assert result.returncode == 0, result.stderr
    assert picture.read_bytes().startswith(b"\x89PNG")


def test_lock_of_a_missing_cell_stops_nextpnr(small):
    folder, netlist = small
    lock = folder / "stale.csv"
    lock.write_text("cell,bel\nleft.gone_TRELLIS_FF_Q,X5/Y5/SLICEA.FF0\n")
    fragment = folder / "stale.py"
    assert tool("shell_lock.py", "fragment", lock, "-o", fragment).returncode == 0
    result = nextpnr("--placer", "heap", "--json", netlist, "--lpf", CASES / "blink.lpf", "--no-route",
                     "--pre-place", fragment)
    assert result.returncode != 0
    assert "locked cell left.gone_TRELLIS_FF_Q is not in the netlist" in result.stdout
    assert "has no locked BEL" in result.stdout
    report = (folder / "stale.txt").read_text()
    assert "shell lock: ERROR locked cell left.gone_TRELLIS_FF_Q is not in the netlist" in report


# A LUT and the flip-flop at its output form one cluster in the packer. The test design has such pairs
# across the boundary in both directions, a variant carry chain into a shell register (variant 1) and a
# constant variant output into a shell register (variant 2).
@pytest.fixture(scope="module")
def pairs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("pairs")
    netlists = {}
    for variant in (0, 1, 2):
        netlists[variant] = folder / f"pairs{variant}.json"
        subprocess.run(["yosys", "-q", "-p", f"read_slang --keep-hierarchy --top lock_pairs -G VARIANT={variant} "
                        f"{CASES / 'lock_pairs.sv'}; synth_ecp5 -nowidelut -noflatten -top lock_pairs; "
                        f"flatten -noscopeinfo; write_json {netlists[variant]}"], check=True, timeout=300)
    result = place_static(folder, netlists[0], "pairs_first", 1)
    assert result.returncode == 0, result.stdout[-3000:]
    lock = folder / "pairs.csv"
    assert tool("shell_lock.py", "write", folder / "pairs_first.json", "-o", lock).returncode == 0
    return folder, netlists, shell_lock.read_lock(lock)


def place_static(folder, netlist, name, seed, *scripts, route=False):
    options = [item for script in scripts for item in ("--pre-place", script)] + ([] if route else ["--no-route"])
    return nextpnr("--placer", "static", "--seed", seed, "--json", netlist, "--lpf", CASES / "blink.lpf",
                   *options, "--write", folder / f"{name}.json", "--log", folder / f"{name}.log")


def locked(folder, name, placement):
    lock = folder / f"{name}.csv"
    lock.write_text(shell_lock.write_lock(placement, "a test netlist"))
    fragment = folder / f"{name}.py"
    assert tool("shell_lock.py", "fragment", lock, "-o", fragment).returncode == 0
    return fragment


def test_lock_binds_the_free_half_of_a_pair(pairs):
    folder, netlists, placement = pairs
    assert not any(key.startswith("$PACKER") for key in placement)
    result = place_static(folder, netlists[0], "pairs_second", 2, locked(folder, "pairs_second", placement))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    summary = next(line for line in result.stdout.splitlines() if line.startswith("shell lock: "))
    assert int(summary.split(" pair partners")[0].rsplit(" ", 1)[1]) > 0 and summary.endswith(" 0 errors"), summary
    result = tool("placement_compare.py", folder / "pairs_first.json", folder / "pairs_second.json", "--placed")
    assert result.returncode == 0, result.stdout

    # a shell register of a pair moved next to a locked shell LUT leaves its variant LUT no site
    moved = dict(placement)
    taken = set(moved.values())
    site = next(bel.replace(".K", ".FF") for key, bel in sorted(moved.items())
                if key.startswith("led_LUT4_Z") and bel.replace(".K", ".FF") not in taken)
    moved["captured_TRELLIS_FF_Q"] = site
    result = place_static(folder, netlists[0], "pairs_taken", 2, locked(folder, "pairs_taken", moved))
    assert result.returncode != 0
    assert f"must join its locked pair at {site.replace('.FF', '.K')}, which is taken" in result.stdout


def test_lock_gives_the_data_of_a_register_apart_from_its_lut_to_m(pairs):
    folder, netlists, placement = pairs
    moved = dict(placement)
    tiles = {bel.rpartition("/")[0] for bel in moved.values()}
    x, y = (int(part[1:]) for part in moved["count_TRELLIS_FF_Q_3"].split("/")[:2])
    tile = next(f"X{x + dx}/Y{y}" for dx in range(3, 30) if f"X{x + dx}/Y{y}" not in tiles)
    moved["count_TRELLIS_FF_Q_3"] = f"{tile}/SLICEA.FF0"
    result = place_static(folder, netlists[0], "apart", 2, locked(folder, "apart", moved), route=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "shell lock: count_TRELLIS_FF_Q_3 takes " in result.stdout and " 1 registers on M, " in result.stdout
    assert "ERROR" not in (folder / "apart.log").read_text()
    assert shell_lock.shell_placement(shell_lock.load_cells(folder / "apart.json")) == moved


def test_lock_moves_a_global_buffer_to_its_locked_site(pairs):
    folder, netlists, placement = pairs
    moved = dict(placement)
    buffer = next(key for key in moved if key.startswith("$gbuf$"))
    site = moved[buffer]
    moved[buffer] = site[:-1] + ("1" if site.endswith("0") else "0")
    result = place_static(folder, netlists[0], "buffer", 2, locked(folder, "buffer", moved))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert " 1 global buffers moved, " in result.stdout
    assert shell_lock.shell_placement(shell_lock.load_cells(folder / "buffer.json"))[buffer] == moved[buffer]

    # a buffer locked onto a site of another kind is refused
    tile = moved["count_TRELLIS_FF_Q"].rpartition("/")[0]
    moved[buffer] = next(f"{tile}/SLICE{slice}.{bel}" for slice in "ABCD" for bel in ("FF0", "FF1")
                         if f"{tile}/SLICE{slice}.{bel}" not in set(moved.values()))
    result = place_static(folder, netlists[0], "buffer_kind", 2, locked(folder, "buffer_kind", moved))
    assert result.returncode != 0
    assert f"shell lock: ERROR cell {buffer} of type DCCA cannot take {moved[buffer]}" in result.stdout


def test_lock_refuses_a_carry_chain_locked_in_part(pairs):
    folder, netlists, placement = pairs
    result = place_static(folder, netlists[1], "chain", 2, locked(folder, "chain", placement))
    assert result.returncode != 0
    assert "shell lock: ERROR the CCU2 cluster of core." in result.stdout and "is locked in part" in result.stdout


def beside_a_locked_lut(placement, register):
    """The lock with the register on the flip-flop site of a locked output LUT, in a tile without the
    counter's registers, which have another reset. The constant that the packer gives the register then
    finds the register's LUT site taken. The lock of the seed 1 run has it there on one machine and not on
    another, so the test sets it."""
    site = placement[register]
    if site.replace(".FF", ".K") in placement.values():
        return placement
    taken = set(placement.values())
    reset_tiles = {bel.rpartition("/")[0] for key, bel in placement.items() if key.startswith("count_TRELLIS_FF_Q")}
    moved = dict(placement)
    moved[register] = next(bel.replace(".K", ".FF") for key, bel in sorted(placement.items())
                           if key.startswith("led_LUT4_Z") and bel.replace(".K", ".FF") not in taken
                           and bel.rpartition("/")[0] not in reset_tiles)
    return moved


def test_lock_gives_a_constant_input_of_a_locked_register_to_m(pairs):
    folder, netlists, placement = pairs
    placement = beside_a_locked_lut(placement, "relay_TRELLIS_FF_Q")
    result = place_static(folder, netlists[2], "constant", 2, locked(folder, "constant", placement), route=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "shell lock: relay_TRELLIS_FF_Q takes $PACKER_VCC_NET on M" in result.stdout
    assert "ERROR" not in (folder / "constant.log").read_text()
    cells = shell_lock.load_cells(folder / "constant.json")
    assert shell_lock.shell_placement(cells) == placement
    assert cells["relay_TRELLIS_FF_Q"]["connections"]["DI"] == [] and cells["relay_TRELLIS_FF_Q"]["connections"]["M"]

    # a locked register moved into a tile of registers with another reset is refused before placement
    moved = dict(placement)
    taken = set(moved.values())
    tile = moved["count_TRELLIS_FF_Q_2"].rpartition("/")[0]
    moved["relay_TRELLIS_FF_Q"] = next(f"{tile}/SLICE{slice}.{bel}" for slice in "ABCD" for bel in ("FF0", "FF1")
                                       if f"{tile}/SLICE{slice}.{bel}" not in taken)
    result = place_static(folder, netlists[2], "constant_invalid", 2, locked(folder, "constant_invalid", moved))
    assert result.returncode != 0
    assert f"the locked site {moved['relay_TRELLIS_FF_Q']} of relay_TRELLIS_FF_Q is not valid" in result.stdout


def test_check_mode_fails_on_a_pattern_without_cells(small, tmp_path):
    _, netlist = small
    regions = table(tmp_path, "left_unit,shell,4,20,12,30,left\\. nothing\\.\n")
    script = tmp_path / "check.py"
    assert tool("floorplan.py", "script", regions, "--variant", "waveform", "--mode", "check", "-o", script).returncode == 0
    result = nextpnr("--json", netlist, "--lpf", CASES / "blink.lpf", "--run", script)
    assert result.returncode != 0
    assert "floorplan: ERROR region left_unit: pattern nothing\\. matches no cell" in result.stdout
    assert "floorplan: cells in no region: 57 shell, 132 variant" in result.stdout
    assert "floorplan: shell cell in no region: clear_TRELLIS_FF_Q" in result.stdout


def test_check_mode_fails_on_an_overfull_region(small, tmp_path):
    _, netlist = small
    regions = table(tmp_path, "left_unit,shell,4,20,6,21,left\\.\n")
    script = tmp_path / "check.py"
    assert tool("floorplan.py", "script", regions, "--variant", "waveform", "--mode", "check", "-o", script).returncode == 0
    result = nextpnr("--json", netlist, "--lpf", CASES / "blink.lpf", "--run", script)
    assert result.returncode != 0
    assert "floorplan: ERROR region left_unit: TRELLIS_FF fill 167% above 70%" in result.stdout


@pytest.mark.xfail(strict=True, reason=GROUP_COUNT_MISS)
def test_document_table_is_current(small, tmp_path):
    _, netlist = small
    script = tmp_path / "sites.py"
    table_path = tmp_path / "floorplan.rst"
    result = tool("floorplan.py", "script", ROOT / "constraints" / "regions.csv", "--variant", "waveform", "--mode", "sites",
                  "--summary", tmp_path / "summary.json", "-o", script)
    assert result.returncode == 0
    result = nextpnr("--json", netlist, "--lpf", CASES / "blink.lpf", "--run", script)
    assert result.returncode == 0, result.stdout[-2000:]
    # the reserve as the make file passes it
    reserve = [line.split(":=", 1)[1].split() for line in (ROOT / "mk" / "floorplan.mk").read_text().splitlines()
               if line.startswith("PULSE_RESERVE :=")]
    assert len(reserve) == 1, "mk/floorplan.mk sets PULSE_RESERVE once"
    result = tool("floorplan.py", "budget", tmp_path / "summary.json", *reserve[0], "--rst", table_path)
    assert result.returncode == 0, result.stdout
    assert table_path.read_text() == (ROOT / "doc" / "gen" / "floorplan.rst").read_text()
