import importlib.util
import json
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("flow_report", ROOT / "tools" / "flow_report.py")
flow_report = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flow_report)

CLOCKS = "clock,target,net\nsys_clk,100,(^|\\.)sys_clk$\nproc_clk,80,(^|\\.)proc_clk$\n"
ESTIMATES = "variant,resource,estimate\nwaveform,LUT4,44500\nwaveform,EBR,154\n"


def write_run(folder, fmax, hold=0, error=None, crossings=()):
    folder.mkdir(parents=True, exist_ok=True)
    log = "Info: Program finished normally.\n"
    if hold:
        log = f"Warning: {hold} Hold/min time violations (showing 10 worst paths):\n" + log
    if error:
        log += f"ERROR: {error}\n"
    (folder / "pnr.log").write_text(log)
    report = {
        "fmax": {f"$glbnet${name}": {"constraint": target, "achieved": achieved} for name, (target, achieved) in fmax.items()},
        "utilization": {"TRELLIS_COMB": {"used": 40000, "available": 83640}, "DP16KD": {"used": 150, "available": 208}},
        "critical_paths": [
            {"from": f"posedge $glbnet${source}", "to": f"posedge $glbnet${destination}",
             "path": [{"delay": 0.4, "from": {"cell": "launch"}, "to": {"cell": "launch"}, "type": "clk-to-q"},
                      {"delay": delay - 0.4, "from": {"cell": "launch"}, "to": {"cell": "capture"}, "type": "routing"}]}
            for source, destination, delay in crossings],
    }
    (folder / "report.json").write_text(json.dumps(report))
    return f"{folder / 'pnr.log'}:{folder / 'report.json'}"


def full(tmp_path, capsys, runs, crossings=None):
    (tmp_path / "clocks.csv").write_text(CLOCKS)
    (tmp_path / "estimates.csv").write_text(ESTIMATES)
    arguments = ["full", "--clocks", str(tmp_path / "clocks.csv"), "--estimates", str(tmp_path / "estimates.csv"),
                 "--variant", "waveform", *runs]
    if crossings is not None:
        (tmp_path / "crossings.csv").write_text("From,To,Signals,Synchronizer,Bound\n" + crossings)
        arguments[1:1] = ["--crossings", str(tmp_path / "crossings.csv")]
    code = flow_report.main(arguments)
    return code, capsys.readouterr().out


GOOD = {"sys_clk": (100, 120.0), "proc_clk": (80, 95.0)}


def test_full_passes(tmp_path, capsys):
    runs = [f"{seed}:" + write_run(tmp_path / str(seed), GOOD) for seed in (1, 2)]
    code, out = full(tmp_path, capsys, runs)
    assert code == 0, out
    assert "committed seed 1: pass, other seeds passing: 1 of 1" in out
    assert "90%" in out


@pytest.mark.parametrize("name,fmax,hold,error,message", [
    ("slow clock", {"sys_clk": (100, 95.0), "proc_clk": (80, 95.0)}, 0, None, "95.0 FAIL"),
    ("hold", GOOD, 3, None, "committed seed 1: FAIL"),
    ("tool error", GOOD, 0, "Max frequency for clock", "committed seed 1: FAIL"),
    ("unknown clock", dict(GOOD, eth_rx_clk=(12, 400.0)), 0, None, "eth_rx_clk is not in the clock table"),
    ("missing clock", {"sys_clk": (100, 120.0)}, 0, None, "clock proc_clk matches 0 nets"),
    ("wrong constraint", {"sys_clk": (50, 120.0), "proc_clk": (80, 95.0)}, 0, None, "constrained at 50.0 MHz, target 100"),
])
def test_full_fails(tmp_path, capsys, name, fmax, hold, error, message):
    runs = ["1:" + write_run(tmp_path / "1", fmax, hold, error)]
    code, out = full(tmp_path, capsys, runs)
    assert code == 1
    assert message in out


def test_other_seeds_all_failing(tmp_path, capsys):
    slow = {"sys_clk": (100, 90.0), "proc_clk": (80, 95.0)}
    runs = ["1:" + write_run(tmp_path / "1", GOOD)]
    runs += [f"{seed}:" + write_run(tmp_path / str(seed), slow) for seed in (2, 3, 4)]
    code, out = full(tmp_path, capsys, runs)
    assert code == 1
    assert "other seeds passing: 0 of 3" in out


def test_missing_report(tmp_path, capsys):
    (tmp_path / "1").mkdir()
    (tmp_path / "1" / "pnr.log").write_text("ERROR: Failed to route\n")
    code = flow_report.main(["ooc", "--log", str(tmp_path / "1" / "pnr.log"), "--report", str(tmp_path / "1" / "report.json")])
    assert code == 2
    assert "no report (ERROR: Failed to route)" in capsys.readouterr().err


def test_ooc_summary(tmp_path, capsys):
    write_run(tmp_path, {"clk": (187, 200.0)})
    code = flow_report.main(["ooc", "--log", str(tmp_path / "pnr.log"), "--report", str(tmp_path / "report.json")])
    out = capsys.readouterr().out
    assert code == 0
    assert "+7%" in out and "pass" in out


def test_synth_summary(tmp_path, capsys):
    stat = {"design": {"num_cells_by_type": {"LUT4": 1000, "CCU2C": 100, "TRELLIS_FF": 900, "DP16KD": 7}}}
    (tmp_path / "stat.json").write_text(json.dumps(stat))
    (tmp_path / "estimates.csv").write_text(ESTIMATES)
    code = flow_report.main(["synth", "--stat", str(tmp_path / "stat.json"), "--estimates", str(tmp_path / "estimates.csv"),
                             "--variant", "waveform"])
    out = capsys.readouterr().out
    assert code == 0
    assert "LUT4      1200" in out


def test_synth_summary_rejects_bad_statistics(tmp_path, capsys):
    (tmp_path / "stat.json").write_text("{}")
    (tmp_path / "estimates.csv").write_text(ESTIMATES)
    code = flow_report.main(["synth", "--stat", str(tmp_path / "stat.json"), "--estimates", str(tmp_path / "estimates.csv"),
                             "--variant", "waveform"])
    assert code == 2


def test_crossing_within_bound(tmp_path, capsys):
    runs = ["1:" + write_run(tmp_path / "1", GOOD, crossings=[("proc_clk", "sys_clk", 8.0)])]
    code, out = full(tmp_path, capsys, runs, crossings="proc_clk,sys_clk,status,status_bridge,10 ns\n")
    assert code == 0, out
    assert "proc_clk -> sys_clk  10.00     8.00 pass" in out


@pytest.mark.parametrize("delay,listed,message", [
    (10.5, "proc_clk,sys_clk,status,status_bridge,10 ns\n", "takes 10.50 ns over 10.00 ns, launch to capture"),
    (8.0, "sys_clk,proc_clk,settings,settings_copy,12.5 ns\n", "proc_clk -> sys_clk is not in the crossing table"),
])
def test_crossing_fails(tmp_path, capsys, delay, listed, message):
    runs = ["1:" + write_run(tmp_path / "1", GOOD, crossings=[("proc_clk", "sys_clk", delay)])]
    code, out = full(tmp_path, capsys, runs, crossings=listed)
    assert code == 1
    assert message in out


def test_crossing_with_unknown_clock(tmp_path, capsys):
    runs = ["1:" + write_run(tmp_path / "1", GOOD, crossings=[("spare_clk", "sys_clk", 3.0)])]
    code, out = full(tmp_path, capsys, runs, crossings="")
    assert code == 1
    assert "has a clock outside the clock table" in out


def test_run_time_and_region_fill_are_listed_and_their_files_required(tmp_path, capsys):
    runs = ["1:" + write_run(tmp_path / "1", GOOD)]
    (tmp_path / "elapsed").write_text("754\n")
    summary = {"errors": [], "regions": [{"name": "network", "cells": {"TRELLIS_COMB": 620, "TRELLIS_FF": 350, "DP16KD": 8},
                                          "sites": {"TRELLIS_COMB": 1000, "TRELLIS_FF": 1000, "DP16KD": 10}}]}
    (tmp_path / "regions.json").write_text(json.dumps(summary))
    code, out = full(tmp_path, capsys, ["--elapsed", str(tmp_path / "elapsed"), "--regions", str(tmp_path / "regions.json"),
                                        *runs])
    assert code == 0, out
    assert "place and route: 754 s (12.6 min)" in out
    assert "network  620 of 1,000 (62%)" in out

    for option, name in (("--elapsed", "missing"), ("--regions", "missing.json")):
        code, out = full(tmp_path, capsys, [option, str(tmp_path / name), *runs])
        assert code == 2

    summary["errors"] = ["region network: 1200 TRELLIS_COMB cells for 1000 sites"]
    (tmp_path / "regions.json").write_text(json.dumps(summary))
    code, out = full(tmp_path, capsys, ["--regions", str(tmp_path / "regions.json"), *runs])
    assert code == 1 and "problem: region check: region network" in out


def test_variant_cells_inside_shell_regions_are_counted(tmp_path, capsys):
    runs = ["1:" + write_run(tmp_path / "1", GOOD)]
    cells = {"core.unit.a": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X5/Y5/SLICEA.FF0"}},
             "core.unit.b": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X50/Y50/SLICEA.K0"}},
             "shell.c": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X5/Y6/SLICEA.FF0"}}}
    (tmp_path / "1" / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    (tmp_path / "regions.csv").write_text("region,part,x0,y0,x1,y1,patterns\nleft,shell,2,2,10,10,shell\\.\n"
                                          "wave,waveform,2,2,60,60,core\\.\n")
    code, out = full(tmp_path, capsys, ["--shell-regions", str(tmp_path / "regions.csv"), *runs])
    assert code == 0, out
    assert "seed 1  1     1" in out
    cells["core.unit.b"]["attributes"] = {}
    (tmp_path / "1" / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    code, out = full(tmp_path, capsys, ["--shell-regions", str(tmp_path / "regions.csv"), *runs])
    assert code == 2
