import json
import re
import subprocess
import sys
from pathlib import Path

import pytest
from docutils import nodes
from docutils.core import publish_doctree

ROOT = Path(__file__).resolve().parents[2]
GUIDE = ROOT / "doc" / "user_guide.rst"
REQUEST_MAGIC = 0x5352
RESULT_WORDS = 364


def register_map(variant, folder):
    path = folder / f"{variant}.json"
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "regmap.py"), "--regs", str(ROOT / "regs"),
                             "--json", variant, str(path)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    registers = {}
    for number, page in json.loads(path.read_text())["pages"].items():
        for register in page["registers"]:
            for index in range(register["count"]):
                address = int(number) * 0x800 + register["offset"] + 4 * index
                registers[address] = dict(register, page=int(number), index=index)
    return registers


@pytest.fixture(scope="module")
def maps(tmp_path_factory):
    folder = tmp_path_factory.mktemp("maps")
    return {variant: register_map(variant, folder) for variant in ("waveform", "pulse")}


def cell(entry):
    """text of a table entry with its literals marked as in the source"""
    parts = []
    for node in entry.findall(lambda node: isinstance(node, (nodes.literal, nodes.Text))):
        if isinstance(node, nodes.literal):
            parts.append(f"``{node.astext()}``")
        elif not isinstance(node.parent, nodes.literal):
            parts.append(node.astext())
    return " ".join("".join(parts).split())


def tables(text):
    """title and rows of every table, each row a list of cell texts"""
    document = publish_doctree(text, settings_overrides={"report_level": 5, "halt_level": 5})
    found = []
    for table in document.findall(nodes.table):
        title = next((node.astext() for node in table.children if isinstance(node, nodes.title)), "")
        rows = [[cell(entry) for entry in row.findall(nodes.entry)] for row in table.findall(nodes.row)]
        found.append((title, rows[0], rows[1:]))
    return found


def session_tables(text):
    return [(title, header, rows) for title, header, rows in tables(text)
            if title.startswith(("Request", "Response"))]


def image(title):
    return "pulse" if "pulse image" in title else "waveform"


def named(cell):
    """register name and channel of a Register or Content cell"""
    match = re.search(r"``(\w+)``(?:, channel (\d+))?", cell)
    assert match, f"no register named in {cell!r}"
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def check_register(registers, address, cell):
    name, channel = named(cell)
    register = registers.get(address)
    assert register is not None, f"0x{address:04X} holds no register"
    assert register["name"] == name, f"0x{address:04X} is {register['name']}, not {name}"
    if register["page"] >= 16:
        assert channel == register["page"] - 16, f"0x{address:04X} is {name} of channel {register['page'] - 16}"
    else:
        assert channel is None, f"0x{address:04X} is not a channel register"
    return register


def check_value(register, value):
    if register["fields"]:
        used = sum(((1 << field["msb"] + 1) - (1 << field["lsb"]) for field in register["fields"]))
        assert value & ~used == 0, f"0x{value:08X} sets bits outside the fields of {register['name']}"


def check_variant(register, result):
    if register["name"] == "variant" and register["page"] == 0:
        data = int(result.split(",")[-1], 16)
        assert data >> 16 == register["reset"] >> 16, f"variant 0x{data:08X} is not the version of the map"


def check_operations(title, header, rows, registers):
    assert header == ["Operation", "Address", "Register", "Value", "Result"], f"{title}: columns {header}"
    results = 0
    for operation, where, cell, value, result in rows:
        address = int(where, 16)
        assert address % 4 == 0, f"{title}: 0x{address:04X} is not a word address"
        register = check_register(registers, address, cell)
        if operation == "write":
            check_value(register, int(value, 16))
            assert result == "0", f"{title}: a write returns its status alone"
            results += 1
        elif operation == "read":
            assert value == "" and result.startswith("0, "), f"{title}: a read returns a status and a datum"
            check_variant(register, result)
            results += 2
        else:
            count = int(re.fullmatch(r"burst (\d+)", operation).group(1))
            assert 1 <= count and address + 4 * (count - 1) in registers, f"{title}: burst past its register"
            results += count + 1
    assert results <= RESULT_WORDS, f"{title}: {results} result words"


def check_words(title, header, rows, registers):
    assert header == ["Word", "Value", "Content"], f"{title}: columns {header}"
    values = [row[1] for row in rows]
    assert [row[0] for row in rows] == [str(i) for i in range(len(rows))], f"{title}: word numbers"
    first = int(values[0], 16)
    assert first >> 16 == REQUEST_MAGIC and first >> 8 & 0xFF == 1, f"{title}: header word 0x{first:08X}"
    response = title.startswith("Response")
    assert bool(first & 0x80) == response, f"{title}: bit 7 of the flags"
    if response:
        return
    for _, value, content in rows[3:]:
        word = int(value, 16)
        operation = content.split()[0]
        code = {"read": 0, "write": 1}[operation]
        assert word >> 30 == code and word >> 16 & 0x3FFF == 0, f"{title}: 0x{word:08X} is not a {operation}"
        check_register(registers, word & 0xFFFF, content)


def check_guide(text, maps):
    checked = 0
    for title, header, rows in session_tables(text):
        registers = maps[image(title)]
        if header[0] == "Word":
            check_words(title, header, rows, registers)
        else:
            check_operations(title, header, rows, registers)
        checked += 1
    return checked


def test_worked_session_matches_the_register_map(maps):
    assert check_guide(GUIDE.read_text(), maps) >= 10


def test_identification_table_gives_the_version_of_the_map(maps):
    version = maps["waveform"][0x0004]["reset"] >> 16
    table = next(rows for title, _, rows in tables(GUIDE.read_text()) if title.startswith("Identification"))
    codes = {row[0]: int(row[1], 16) for row in table}
    assert codes == {"waveform": version << 16, "pulse": version << 16 | 1, "golden waveform": version << 16 | 0x100}


# each bad copy changes one cell of the guide, and the check must refuse it
BAD = {
    "address": ("write     0x8814     ``record_length``, channel 1", "write     0x8818     ``record_length``, channel 1"),
    "channel": ("read      0xA810     ``threshold``, channel 5 ", "read      0xA810     ``threshold``, channel 4 "),
    "page": ("write     0x4008     ``window``    ", "write     0x4008     ``readout``   "),
    "read_word": ("5    0x00000008   read ``build``", "5    0x00000004   read ``build``"),
    "field": ("``shaping``, channel 5          0x002800C8", "``shaping``, channel 5          0x082800C8"),
    "too_long": ("burst 361 0x4800", "burst 362 0x4800"),
    "version": ("0, 0x01000001", "0, 0x00010001"),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_guide_is_refused(maps, case):
    old, new = BAD[case]
    text = GUIDE.read_text()
    assert text.count(old) == 1, f"{case}: the cell to change is not in the guide once"
    with pytest.raises(AssertionError):
        check_guide(text.replace(old, new), maps)
