import os
import pathlib

from simlib import ecp5_models
from toplib import (BREAK, RELEASE_VERSION, Script, Session, Setup, address, build_lock, compare_epoch,
                    decode_stream, epochs, make_stimulus, quiet_stimulus, read_op, reset_value, simulate, write_op)

# TOP_NETLIST runs the tests on a synthesized netlist of the image TOP_NETLIST_VARIANT, whose build
# identifier is TOP_NETLIST_BUILD (8 hex digits)
NETLIST = os.environ.get("TOP_NETLIST")
VARIANT = int(os.environ.get("TOP_NETLIST_VARIANT", "0"))


def expected_build():
    if not NETLIST:
        return 0x600DB11D
    if not os.environ.get("TOP_NETLIST_BUILD"):
        raise AssertionError("TOP_NETLIST needs TOP_NETLIST_BUILD, the build identifier of the netlist")
    return int(os.environ["TOP_NETLIST_BUILD"], 16)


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
    assert ident.results[3] & 0xFF == VARIANT and ident.results[3] >> 16 == RELEASE_VERSION
    scratch = log.response(tags["scratch"])
    assert scratch.status == 0 and scratch.results[:5] == [0, 0, 0xA5C30F96, 0, 0]
    status = scratch.results[6]
    assert scratch.results[5] == 0 and status & 0x1 == 0x1, f"clocks status {status:08x}"


def binary():
    if not NETLIST:
        return None
    netlist = pathlib.Path(NETLIST)
    return build_netlist(planted_netlist(netlist) if BREAK == "netlist" else netlist)


def test_smoke():
    """identifier, scratch, an empty page, the system PLL lock"""
    script, tags = smoke_script()
    log = simulate("smoke", script, quiet_stimulus(), binary=binary())
    check_smoke(log, tags)


# one pulse on each side, early in a short stimulus
SMOKE_PULSES = {2: [300], 12: [420]}


def test_smoke_event():
    """waveform image: a session with settings read back, the arm and the events of one pulse on each side,
    checked against the model as in test_basic_acquisition"""
    setup = Setup()
    build = expected_build()
    stimulus = make_stimulus(SMOKE_PULSES, count=700)
    script = Script()
    session = Session(script, setup)
    session.start()
    session.arm()
    script.inject(margin=256)
    script.wait_us(100)
    counts = script.request(read_op(address("wave", "admitted")) + read_op(address("dma", "records")),
                            prefix="counts")
    log = simulate("smoke_event", script, stimulus, binary=binary(), timeout=3600)
    session.check_start(log, build=build)
    stream, rest = decode_stream(log.packets)
    assert rest == [], "the stream ends inside a record"
    groups = epochs(stream.records)
    assert len(groups) == 1
    compare_epoch(groups[0], stimulus, log.injects[0], setup)
    events = len(groups[0]["events"])
    assert events >= 1
    assert (log.value(counts, 0), log.value(counts, 1)) == (events, events + 1)


def planted_netlist(netlist):
    """TOP_BREAK=netlist: a copy of the netlist with the truth table of the first LUT in front of the
    identification page's read data inverted"""
    lines = netlist.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.lstrip().startswith(") \\identity.pg_rdata") and lines[index - 1].lstrip().startswith(".INIT(16'h"):
            table = int(lines[index - 1].split("'h")[1][:4], 16)
            lines[index - 1] = lines[index - 1].replace(f"{table:04x}", f"{table ^ 0xFFFF:04x}")
            break
    else:
        raise AssertionError("no LUT in front of the identification page's read data")
    copy = netlist.parent / "netlist_planted.v"
    copy.write_text("".join(lines))
    return copy


def build_netlist(netlist):
    """the testbench around a netlist written by yosys write_verilog. The cell models that yosys installs are read
    as libraries, so a model of sim/ecp5 stands in for a cell that they declare without behaviour (DP16KD)."""
    from simlib import verilator_build
    from toplib import model_sources, testbench_sources
    cells = [pathlib.Path(p) for p in os.environ.get("TOP_NETLIST_CELLS", "").split(":") if p]
    if not netlist.exists() or not cells or not all(c.exists() for c in cells):
        raise AssertionError("TOP_NETLIST needs the netlist file and TOP_NETLIST_CELLS its cell models")
    sources = [netlist] + ecp5_models() + model_sources() + testbench_sources()
    libraries = [flag for cell in cells for flag in ("-v", str(cell))]
    # one folder per image, so that both netlists can be built at once
    name = f"tb_top_netlist_{os.environ.get('TOP_NETLIST_VARIANT', '0')}"
    with build_lock(name):
        return verilator_build(f"test_top/{name}", "tb_top", sources, defines=["NETLIST"],
                               includes=[cells[0].parent], timeout=3600,
                               flags=["--timescale", "1ns/1ps", "-CFLAGS", "-O1", "-Wno-MODDUP"] + libraries)
