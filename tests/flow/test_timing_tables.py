import csv
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# six clocks of the specification, MHz
CLOCKS = {
    "cap_l_clk": 140,
    "cap_r_clk": 140,
    "proc_clk": 80,
    "eth_rx_clk": 125,
    "eth_tx_clk": 125,
    "sys_clk": 100,
}

# crossings of the clock and reset plan: from, to, signals, synchronizer
CROSSINGS = {
    ("cap_l_clk", "proc_clk", "left samples, 8 x 14 bits", "async_fifo (Gray pointers)"),
    ("cap_r_clk", "proc_clk", "right samples, 8 x 14 bits", "async_fifo (Gray pointers)"),
    ("cap_l_clk", "sys_clk", "lane status, frame and FIFO errors", "toggle_xfer and sync_bit"),
    ("cap_r_clk", "sys_clk", "lane status, frame and FIFO errors", "toggle_xfer and sync_bit"),
    ("sys_clk", "cap_l_clk", "delay taps, bitslip, training commands", "toggle_xfer"),
    ("sys_clk", "cap_r_clk", "delay taps, bitslip, training commands", "toggle_xfer"),
    ("sys_clk", "proc_clk", "channel and acquisition settings, arm", "settings_copy, and pulse_settings in the pulse image"),
    ("proc_clk", "sys_clk", "channel status and counters", "status_bridge"),
    ("proc_clk", "sys_clk", "record ready, timestamp, length", "toggle_xfer"),
    ("proc_clk", "sys_clk", "record samples", "EBR second port behind the record handshake"),
    ("proc_clk", "sys_clk", "list-mode events", "async_fifo_ebr (Gray pointers)"),
    ("proc_clk", "sys_clk", "clock monitor count", "Gray counter into sync stages"),
    ("cap_l_clk", "sys_clk", "clock monitor count", "Gray counter into sync stages"),
    ("cap_r_clk", "sys_clk", "clock monitor count", "Gray counter into sync stages"),
    ("eth_rx_clk", "sys_clk", "received frames", "frame FIFO (Gray pointers)"),
    ("sys_clk", "eth_tx_clk", "responses and stream packets", "frame FIFO (Gray pointers)"),
    ("sys_clk", "all domains", "resets (supervisor holds, soft resets)", "reset_sync (asynchronous assert)"),
    ("proc_clk", "cap_l_clk", "reset coupling of the sample FIFO and handshakes", "reset_sync of the far end"),
    ("proc_clk", "cap_r_clk", "reset coupling of the sample FIFO and handshakes", "reset_sync of the far end"),
    ("sys_clk", "eth_rx_clk", "reset coupling of the receive frame FIFO", "reset_sync of the far end"),
    ("sys_clk", "eth_rx_clk", "receive reset held off while a request is answered", "sync_bit"),
    ("eth_rx_clk", "sys_clk", "receive reset level for the protocol logic", "sync_bit"),
    ("eth_tx_clk", "sys_clk", "reset coupling of the transmit frame FIFO", "reset_sync of the far end"),
    ("pins", "sys_clk", "PLL lock", "sync_bit"),
}


def read_table(name):
    with (ROOT / "constraints" / name).open(newline="") as handle:
        return list(csv.DictReader(handle))


def plan_clocks():
    lines = (ROOT / "doc" / "clocks.rst").read_text().splitlines()
    start = lines.index(".. table:: Clocks")
    clocks = {}
    borders = 0
    for line in lines[start + 1:]:
        if line.strip().startswith("====="):
            borders += 1
            if borders == 3:
                break
            continue
        match = re.match(r"\s+``(\w+)``\s+(\d+) MHz", line)
        if borders == 2 and match:
            clocks[match.group(1)] = int(match.group(2))
    assert borders == 3, "clock table of the clock and reset plan not closed"
    return clocks


def test_clock_targets_match_specification():
    rows = read_table("clocks.csv")
    targets = {row["clock"]: float(row["target"]) for row in rows}
    assert len(rows) == len(targets), "a clock is listed twice"
    assert targets == {name: float(frequency) for name, frequency in CLOCKS.items()}


def test_clock_nets_name_their_clock():
    for row in read_table("clocks.csv"):
        assert re.search(row["net"], f"top.{row['clock']}"), row


def test_clock_plan_matches_specification():
    assert plan_clocks() == CLOCKS


def test_crossings_match_clock_plan():
    rows = read_table("crossings.csv")
    listed = [(row["From"], row["To"], row["Signals"], row["Synchronizer"]) for row in rows]
    assert len(listed) == len(set(listed)), "a crossing is listed twice"
    assert sorted(CROSSINGS - set(listed)) == [], "crossings of the plan missing from the constraint table"
    assert sorted(set(listed) - CROSSINGS) == [], "crossings in the constraint table that the plan does not list"
    for row in rows:
        assert row["Bound"].strip(), row


def test_crossings_join_known_domains():
    for row in read_table("crossings.csv"):
        assert row["From"] in set(CLOCKS) | {"pins"}, row
        assert row["To"] in set(CLOCKS) | {"all domains"}, row
        assert row["From"] != row["To"], row


def test_clock_plan_shows_the_crossing_table():
    text = (ROOT / "doc" / "clocks.rst").read_text()
    assert re.search(r"\.\. csv-table:: Clock crossings\n\s+:file: \.\./constraints/crossings\.csv\n", text)
