import copy
import importlib.util
import json
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("netlist_hash", ROOT / "tools" / "netlist_hash.py")
netlist_hash = importlib.util.module_from_spec(spec)
spec.loader.exec_module(netlist_hash)

TOP = "00000000000000000000000000000001"

# a register, a LUT behind it and a black box, in the form that write_json gives
NETLIST = {
    "creator": "Yosys",
    "modules": {
        "shell": {
            "attributes": {"top": TOP, "src": "shell.sv:1.1-20.10"},
            "ports": {
                "clk": {"direction": "input", "bits": [2]},
                "d": {"direction": "input", "bits": [3]},
                "q": {"direction": "output", "bits": [4]},
            },
            "cells": {
                "held_TRELLIS_FF_Q": {
                    "hide_name": 0, "type": "TRELLIS_FF",
                    "parameters": {"REGSET": "RESET", "GSR": "DISABLED"},
                    "attributes": {"src": "shell.sv:8.3-9.20"},
                    "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                    "connections": {"CLK": [2], "DI": [3], "Q": [5]},
                },
                "q_LUT4_Z": {
                    "hide_name": 0, "type": "LUT4",
                    "parameters": {"INIT": "0101010101010101"},
                    "attributes": {"src": "shell.sv:12.3-12.20"},
                    "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                    "connections": {"A": [5], "B": "0", "C": "0", "D": "0", "Z": [6]},
                },
                "core": {
                    "hide_name": 0, "type": "variant_core", "parameters": {}, "attributes": {},
                    "port_directions": {},
                    "connections": {"clk": [2], "shown": [6], "pattern": [4]},
                },
            },
            "netnames": {
                "clk": {"hide_name": 0, "bits": [2], "attributes": {}},
                "d": {"hide_name": 0, "bits": [3], "attributes": {}},
                "q": {"hide_name": 0, "bits": [4], "attributes": {}},
                "held": {"hide_name": 0, "bits": [5], "attributes": {"src": "shell.sv:5.15-5.19"}},
            },
        },
    },
}


def write(path, netlist):
    path.write_text(json.dumps(netlist))
    return str(path)


def run(capsys, *paths):
    code = netlist_hash.main(list(paths))
    return code, capsys.readouterr().out


def renumbered(netlist, offset=40):
    """the same netlist with other bit numbers and other source locations"""
    other = copy.deepcopy(netlist)
    module = other["modules"]["shell"]

    def shift(bits):
        return [bit + offset if isinstance(bit, int) else bit for bit in bits]

    for entry in list(module["ports"].values()) + list(module["netnames"].values()):
        entry["bits"] = shift(entry["bits"])
    for cell in module["cells"].values():
        cell["connections"] = {pin: shift(bits) for pin, bits in cell["connections"].items()}
        if "src" in cell["attributes"]:
            cell["attributes"]["src"] = "/elsewhere/" + cell["attributes"]["src"]
    return other


def test_same_netlist_with_other_numbering_and_sources_passes(tmp_path, capsys):
    first = write(tmp_path / "a.json", NETLIST)
    second = write(tmp_path / "b.json", renumbered(NETLIST))
    code, out = run(capsys, first, second)
    assert code == 0, out
    assert "pass: 2 netlists are the same" in out
    assert len({line.split()[0] for line in out.splitlines()[:2]}) == 1


@pytest.mark.parametrize("change", ["parameter", "connection", "type", "attribute", "cell", "port"])
def test_changed_netlist_fails(tmp_path, capsys, change):
    other = renumbered(NETLIST)
    module = other["modules"]["shell"]
    if change == "parameter":
        module["cells"]["q_LUT4_Z"]["parameters"]["INIT"] = "1010101010101010"
    elif change == "connection":
        module["cells"]["q_LUT4_Z"]["connections"]["B"] = "1"
    elif change == "type":
        module["cells"]["core"]["type"] = "other_core"
    elif change == "attribute":
        module["cells"]["held_TRELLIS_FF_Q"]["attributes"]["keep"] = "00000000000000000000000000000001"
    elif change == "cell":
        module["cells"]["spare"] = copy.deepcopy(module["cells"]["held_TRELLIS_FF_Q"])
    else:
        module["ports"]["q"]["direction"] = "inout"
    code, out = run(capsys, write(tmp_path / "a.json", NETLIST), write(tmp_path / "b.json", other))
    assert code == 1
    assert "FAIL: " in out


def test_bad_input_is_an_error(tmp_path, capsys):
    good = write(tmp_path / "a.json", NETLIST)
    broken = tmp_path / "broken.json"
    broken.write_text("{\"modules\": ")
    assert netlist_hash.main([good, str(broken)]) == 2
    assert netlist_hash.main([good, str(tmp_path / "missing.json")]) == 2
    assert netlist_hash.main(["--top", "other", good]) == 2
    untopped = copy.deepcopy(NETLIST)
    untopped["modules"]["shell"]["attributes"].pop("top")
    assert netlist_hash.main([write(tmp_path / "c.json", untopped)]) == 2
    assert "0 top modules" in capsys.readouterr().err
