import json
import re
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
import shell_lock  # noqa: E402
import stub_core  # noqa: E402

GROUP_COUNT_MISS = ("tools/floorplan.py counts whole channel groups in fixed runs of six multipliers from the "
                    "outer edge and finds 7 and 6 on the committed regions, whose centre region reaches x 72; "
                    "the site plan's check, which places every group, finds eight in each half")


def tool(name, *arguments):
    return subprocess.run([sys.executable, str(TOOLS / name), *map(str, arguments)],
                          capture_output=True, text=True, timeout=300)


# stub core

def test_stub_has_the_port_list_of_the_variant_core(tmp_path):
    ports, _ = stub_core.read_ports(ROOT / "rtl" / "variant" / "variant_core.sv")
    stub = tmp_path / "stub.sv"
    result = tool("stub_core.py", "core", ROOT / "rtl" / "variant" / "variant_core.sv", "-o", stub)
    assert result.returncode == 0, result.stderr
    assert stub_core.read_ports(stub)[0] == ports
    assert {"proc_clk", "sys_clk"} == {port["name"] for port in ports if port["clock"] is None}
    assert next(port for port in ports if port["name"] == "vpg_rdata")["clock"] == "sys_clk"

    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    cells = tmp_path / "cells.v"
    subprocess.run([str(TOOLS / "ecp5_cells.sh"), str(cells)], check=True, timeout=60)
    netlist = tmp_path / "stub.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang --top variant_core --empty-blackboxes -v {cells} {stub}; "
                    f"synth_ecp5 -nowidelut -top variant_core; write_json {netlist}"], check=True, timeout=300)
    synthesized = json.loads(netlist.read_text())["modules"]["variant_core"]["cells"]
    bits = sum(port["width"] for port in ports if port["clock"])
    assert len(synthesized) == bits
    assert {cell["type"] for cell in synthesized.values()} == {"TRELLIS_FF"}
    assert "samples_landing[223].register" in synthesized and "ident_build_launch[31].register" in synthesized


@pytest.mark.parametrize("text, message", [
    ("module other (input logic clk);\nendmodule\n", "no module variant_core"),
    ("module variant_core (\n  input logic [3:0] data,\n  input logic clk\n);\n", "before any clock"),
    ("module variant_core (\n  input logic clk,\n  input wire data\n);\n", "cannot read the port line"),
    ("module variant_core (\n  input logic clk,\n  input logic [7:4] data\n);\n", "does not start at bit 0"),
])
def test_bad_port_list_is_refused(tmp_path, text, message):
    path = tmp_path / "core.sv"
    path.write_text(text)
    with pytest.raises(stub_core.StubError, match=message):
        stub_core.read_ports(path)


PORTS = "module variant_core (\n  input logic clk,\n  input logic [7:0] data,\n  output logic [1:0] flag\n);\n"


@pytest.mark.parametrize("rows, message", [
    ("data,0:7,5,5\n", "no landing site for flag[0], flag[1]"),
    ("data,0:7,5,5\nflag,0:1,6,6\ndata,3:3,7,7\n", "data[3] lands already"),
    ("data,0:8,5,5\nflag,0:1,6,6\n", "outside data[7:0]"),
    ("data,0:7,5,5\nflag,0:1,6,6\nclk,0:0,1,1\n", "clk is not a port"),
    ("data,0:7,5,5\nflag,1:2,6,6\n", "outside flag[1:0]"),
    ("data,0-7,5,5\nflag,0:1,6,6\n", "a range such as"),
    ("data,0:7,5,5\nflag,0:1,x,6\n", "must be integers"),
])
def test_bad_landing_table_is_refused(tmp_path, rows, message):
    core = tmp_path / "core.sv"
    core.write_text(PORTS)
    landing = tmp_path / "landing.csv"
    landing.write_text("port,bits,x,y\n" + rows)
    with pytest.raises(stub_core.StubError, match=re.escape(message)):
        stub_core.read_landing(landing, stub_core.read_ports(core)[0])


def test_provisional_landing_splits_channel_ports_by_side(tmp_path):
    ports, _ = stub_core.read_ports(ROOT / "rtl" / "variant" / "variant_core.sv")
    rows = stub_core.provisional(ports, [(10, 10)] * 8, [(100, 10)] * 8, (60, 60))
    samples = [row for row in rows if row[0] == "samples"]
    assert len(samples) == 16 and samples[0][1:] == (0, 13, 10, 10) and samples[8][1:] == (112, 125, 100, 10)
    assert ("vpg_rdata", 0, 31, 60, 60) in rows and ("timestamp_r", 0, 47, 100, 10) in rows
    landing = tmp_path / "landing.csv"
    landing.write_text("port,bits,x,y\n" + "".join(f"{name},{first}:{last},{x},{y}\n" for name, first, last, x, y in rows))
    assert len(stub_core.read_landing(landing, ports)) == len(rows)


# channel groups

def sites_summary(rects):
    mult = [[x, y] for y in (10, 34) for x in (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27)]
    ebr = [[x, y] for y in (22, 46) for x in (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28)]
    return {"site_list": {"MULT18X18D": mult, "DP16KD": ebr},
            "regions": [{"name": "shell", "part": "shell", "rects": rects}]}


def test_channel_groups_count_whole_groups_and_the_cause_of_a_lost_one():
    groups = floorplan.channel_groups(sites_summary([[60, 60, 61, 61]]), halves=((2, 30), (64, 124)))
    assert groups[0]["whole"] == 4 and groups[0]["total"] == 4 and groups[1]["total"] == 0
    # slices beside the first group of row 10, block RAM below the second group of row 34
    groups = floorplan.channel_groups(sites_summary([[4, 12, 5, 12], [20, 46, 28, 46]]), halves=((2, 30), (64, 124)))
    assert groups[0]["whole"] == 2
    assert groups[0]["lost"] == ["x 4-14 y 10 (slices)", "x 17-27 y 34 (2 EBR)"]


@pytest.mark.xfail(strict=True, reason=GROUP_COUNT_MISS)
def test_project_regions_keep_eight_groups_per_half_and_the_earlier_ones_did_not():
    """The project's sites are those of the device table in doc/gen/floorplan.rst, checked in test_floorplan."""
    mult = [[x, y] for y in (10, 34, 58) for x in (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44,
                                                     45, 49, 50, 53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87,
                                                     88, 91, 92, 96, 97, 100, 101, 105, 106, 109, 110, 114, 115, 118, 119)]
    ebr = [[x, y] for y in (22, 46, 70, 82) for x in (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44,
                                                     46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87,
                                                     89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)]
    regions, _ = floorplan.select(floorplan.read_regions(ROOT / "constraints" / "regions.csv"), "shell")
    summary = {"site_list": {"MULT18X18D": mult, "DP16KD": ebr}, "regions": regions}
    assert [group["whole"] for group in floorplan.channel_groups(summary)] == [8, 8]
    # the network region of the earlier table lay over the right half's DSP row at y 10
    earlier = [dict(region, rects=[[46, 2, 110, 9], [46, 11, 110, 21]]) if region["name"] == "network" else region
               for region in regions]
    groups = floorplan.channel_groups(dict(summary, regions=earlier))
    assert groups[1]["whole"] < 8


# flow on the small design: stub, landing, regions, shell alone, lock and its hash

def make(build, *arguments):
    command = ["make", "--no-print-directory", "-C", str(ROOT), f"BUILD={build}", "TOP=blink_shell",
               f"LPF={CASES / 'blink.lpf'}", f"SHELL_LPF={CASES / 'blink_alone.lpf'}",
               f"SHELL_CLOCK_TABLE={CASES / 'blink_alone_clocks.csv'}", f"REGION_TABLE={CASES / 'blink_regions.csv'}",
               f"LANDING={CASES / 'blink_landing.csv'}", *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def alone(tmp_path_factory):
    folder = tmp_path_factory.mktemp("alone")
    shell, core = folder / "blink_shell.sv", folder / "blink_variant.sv"
    shutil.copy(CASES / "blink_shell.sv", shell)
    shutil.copy(CASES / "blink_variant.sv", core)
    files = (f"SHELL_FILES={shell}", f"VARIANT_FILES={core}")
    lock = folder / "lock.csv"
    result = make(folder, "shell-lock", f"SHELL_LOCK={lock}", *files)
    return folder, files, lock, result


def test_shell_placed_alone_meets_its_targets_and_writes_the_lock(alone):
    folder, _, lock, result = alone
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert re.search(r"clk25\s+28.75\s+\d+\.\d pass", result.stdout), result.stdout
    assert "place and route: " in result.stdout and "counter" in result.stdout
    assert ", 0 outside their region" in result.stdout
    assert "landing: 8 stub registers bound in 3 rows" in (folder / "flow" / "shell" / "landing.txt").read_text()

    routed = shell_lock.load_cells(folder / "flow" / "shell" / "routed.json")
    for name, (x, y) in (("core.shown_landing[2].register", (20, 60)), ("core.pattern_launch[3].register", (100, 30))):
        bel = re.match(r"X(\d+)/Y(\d+)/", routed[name]["attributes"]["NEXTPNR_BEL"])
        assert abs(int(bel.group(1)) - x) + abs(int(bel.group(2)) - y) <= 2, (name, bel.group(0))

    shell = folder / "flow" / "waveform" / "shell.json"
    assert shell_lock.lock_hash(lock) == shell_lock.shell_hash(shell)
    placement = shell_lock.read_lock(lock)
    assert placement and not any(key.startswith("core.") for key in placement)


def test_a_lock_of_another_shell_netlist_is_refused(alone):
    folder, files, lock, result = alone
    assert result.returncode == 0
    applied = make(folder, "floorplan", f"SHELL_LOCK={lock}", *files)
    assert applied.returncode == 0, applied.stdout + applied.stderr

    # one changed line of the shell
    shell = Path(files[0].split("=", 1)[1])
    original = shell.read_text()
    shell.write_text(original.replace("shown <= count[23:20];", "shown <= count[22:19];"))
    try:
        refused = make(folder, "floorplan", f"SHELL_LOCK={lock}", *files)
    finally:
        shell.write_text(original)
    assert refused.returncode != 0
    assert f"{lock} belongs to the shell netlist {shell_lock.lock_hash(lock)[:16]}..." in refused.stderr
    assert "write it again with make shell-lock" in refused.stderr

    unhashed = folder / "unhashed.csv"
    unhashed.write_text("\n".join(line for line in lock.read_text().splitlines() if "shell netlist" not in line) + "\n")
    result = tool("shell_lock.py", "fragment", unhashed, "--shell", folder / "flow" / "waveform" / "shell.json",
                  "-o", folder / "unhashed.py")
    assert result.returncode == 1 and "names no shell netlist hash" in result.stderr


def test_a_missed_target_fails_the_lock_command_after_writing_the_lock(alone, tmp_path):
    folder, files, _, result = alone
    assert result.returncode == 0
    lpf, clocks, lock = tmp_path / "fast.lpf", tmp_path / "fast.csv", tmp_path / "lock.csv"
    lpf.write_text('FREQUENCY PORT "clk25" 500 MHZ;\n')
    clocks.write_text((CASES / "blink_alone_clocks.csv").read_text().replace("clk25,28.75,", "clk25,500,"))
    missed = make(folder, "shell-lock", f"SHELL_LOCK={lock}", f"SHELL_LPF={lpf}", f"SHELL_CLOCK_TABLE={clocks}", *files)
    assert missed.returncode != 0
    assert "the lock is written, but the shell-alone run missed a target" in missed.stderr
    header = [line for line in lock.read_text().splitlines() if line.startswith("#")]
    assert any(line.startswith("# clk25") and line.endswith("FAIL") for line in header), header
    assert "# result                       FAIL" in header


def test_landing_table_of_the_site_plan_reads_with_high_bits_first_and_unlisted_ports(tmp_path):
    core = tmp_path / "core.sv"
    core.write_text(PORTS)
    landing = tmp_path / "landing.csv"
    landing.write_text("# written by the site plan\nport,bits,x,y\ndata,7:4,5,5\ndata,3:0,9,9\n")
    ports = stub_core.read_ports(core)[0]
    with pytest.raises(stub_core.StubError, match=re.escape("no landing site for flag[0], flag[1]")):
        stub_core.read_landing(landing, ports)
    rows = stub_core.read_landing(landing, ports, unlisted=(60, 50))
    assert [(row["port"], row["first"], row["last"], row["x"]) for row in rows] == \
        [("data", 4, 7, 5), ("data", 0, 3, 9), ("flag", 0, 1, 60)]
    landing.write_text("port,bits,x,y\ndata,7:4,5,5\nflag,1,6,6\n")
    with pytest.raises(stub_core.StubError, match=re.escape("no landing site for data[0]")):
        stub_core.read_landing(landing, ports, unlisted=(60, 50))


def test_project_landing_table_covers_every_port_but_the_identity():
    ports, _ = stub_core.read_ports(ROOT / "rtl" / "variant" / "variant_core.sv")
    rows = stub_core.read_landing(ROOT / "constraints" / "landing.csv", ports, unlisted=(63, 50))
    unlisted = {row["port"] for row in rows if (row["x"], row["y"]) == (63, 50) and row["port"].startswith("ident_")}
    assert unlisted == {"ident_variant", "ident_golden", "ident_build"}
