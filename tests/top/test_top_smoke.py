import os
import pathlib
import re

import pytest

from simlib import ecp5_models, icarus_build, run
from toplib import (BREAK, Script, TB, address, build, build_lock, quiet_stimulus, read_op, reset_value, rtl_sources,
                    simulate, write_op)

SDRAM_ADDRESS = {f"sdram_a[{i}]" for i in range(13)} | {"sdram_ba[0]", "sdram_ba[1]"}


def smoke_script():
    s = Script()
    s.wait_us(15)
    s.open()
    tags = {
        "ident": s.request(read_op(address("ident", "magic")) + read_op(address("ident", "variant"))
                           + read_op(address("ident", "scratch")) + read_op(address("ident", "bus_errors"))),
        "scratch": s.request(write_op(address("ident", "scratch"), 0xA5C3_0F96) + read_op(address("ident", "scratch"))
                             + read_op(0x3800) + read_op(address("clocks", "status"))),
    }
    return s, tags


def check_smoke(log, tags):
    ident = log.response(tags["ident"])
    assert ident.status == 0 and ident.results == [0, reset_value("ident", "magic"), 0, ident.results[3], 0,
                                                   0x12345678, 0, 0]
    assert ident.results[3] & 0xFF == 0
    scratch = log.response(tags["scratch"])
    assert scratch.status == 0 and scratch.results[:5] == [0, 0, 0xA5C30F96, 0, 0]
    status = scratch.results[6]
    assert scratch.results[5] == 0 and status & 0x1 == 0x1, f"clocks status {status:08x}"


def test_smoke():
    """short enough for the synthesized netlist: identifier, scratch, an empty page, the system PLL lock"""
    netlist = os.environ.get("TOP_NETLIST")
    binary = None
    if netlist:
        binary = build_netlist(pathlib.Path(netlist))
    script, tags = smoke_script()
    log = simulate("smoke", script, quiet_stimulus(), binary=binary)
    check_smoke(log, tags)


def build_netlist(netlist):
    """the testbench around a netlist written by yosys write_verilog, with the cell models that the flow gives"""
    from simlib import verilator_build
    from toplib import model_sources, testbench_sources
    cells = [pathlib.Path(p) for p in os.environ.get("TOP_NETLIST_CELLS", "").split(":") if p]
    if not netlist.exists() or not cells:
        raise AssertionError("TOP_NETLIST needs the netlist file and TOP_NETLIST_CELLS its cell models")
    sources = cells + [netlist] + ecp5_models() + model_sources() + testbench_sources()
    with build_lock("tb_top_netlist"):
        return verilator_build("test_top/tb_top_netlist", "tb_top", sources, defines=["NETLIST"],
                               flags=["--timescale", "1ns/1ps", "-CFLAGS", "-O2"], timeout=3600)


@pytest.fixture(scope="module")
def four_state_run():
    sources = rtl_sources() + ecp5_models() + [TB / "tb_top_xcheck.sv"]
    with build_lock("tb_top_xcheck"):
        image = icarus_build("test_top/tb_top_xcheck", "tb_top_xcheck", sources, params={"RUN_NS": 60000})
    text = run(image, icarus=True, timeout=900)
    unknown = {}
    for name, value, time in re.findall(r"^unknown (\S+) (\S+) (\S+)$", text, re.MULTILINE):
        unknown.setdefault(name, []).append((value, time))
    return text, unknown


def test_four_state_controls(four_state_run):
    """Icarus: every control output but the SDRAM address is known from 1 us after the system PLL locks"""
    text, unknown = four_state_run
    assert "TEST PASSED" in text
    excluded = set() if BREAK == "unknown" else SDRAM_ADDRESS
    others = {name: values[:3] for name, values in unknown.items() if name not in excluded}
    assert not others, others


def test_four_state_sdram_address(four_state_run):
    text, unknown = four_state_run
    assert "TEST PASSED" in text
    address_unknown = {name: values[:2] for name, values in unknown.items() if name in SDRAM_ADDRESS}
    assert not address_unknown, address_unknown
