#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import io
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path
from xml.etree import ElementTree

import yaml

ROOT = Path(__file__).resolve().parent.parent
TABLE = Path("tests/mutants/faults.yaml")
WORK = Path("build/mutants")
COPIED = ["Makefile", "mk", "rtl", "sim", "tb", "tests", "model", "tools", "constraints", "regs", "doc", "runs"]
FIELDS = ["id", "file", "line", "before", "after", "operator", "site", "mutated", "check", "draw", "status", "reason"]
STATUSES = {"active", "equivalent", "removed"}
CONTEXT = 2

# expected check by file, first match wins
CHECKS = [
    ("rtl/chan/", "pytest tests/wave/test_discriminator.py"),
    ("rtl/waveform/", "pytest tests/wave/test_wave_core.py"),
    ("rtl/variant/", "pytest tests/wave/test_wave_core.py"),
    ("rtl/pulse/", "pytest tests/pulse"),
    ("rtl/sdram/", "pytest tests/sdram"),
    ("rtl/capture/", "pytest tests/capture"),
    ("rtl/common/", "pytest tests/common"),
    ("rtl/net/", "pytest tests/net"),
    ("rtl/", "pytest tests/top"),
    ("constraints/snowpack.lpf", "make pins-check"),
    ("constraints/pins.csv", "pytest tests/flow/test_pinplan.py"),
    ("constraints/banks.csv", "pytest tests/flow/test_pinplan.py"),
    ("constraints/", "pytest tests/flow/test_timing_tables.py"),
    ("mk/flow.mk", "pytest tests/flow/test_flow.py"),
]

SCOPES = {
    "rtl": lambda path: path.startswith("rtl/"),
    "settings": lambda path: not path.startswith("rtl/"),
    "design": lambda path: True,
}


class PlantError(Exception):
    pass


def design_files(root):
    files = [p for p in sorted((root / "rtl").rglob("*.sv")) if "gen" not in p.relative_to(root / "rtl").parts[:1]]
    files += sorted(p for p in (root / "constraints").iterdir() if p.is_file())
    files.append(root / "mk" / "flow.mk")
    return [p.relative_to(root).as_posix() for p in files if p.exists()]


def expected_check(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    raise PlantError(f"{path}: no check is known for this file")


# comments and strings are blanked, so operators only see code

def mask_verilog(lines):
    masked = []
    in_block = False
    for line in lines:
        out = []
        i = 0
        in_string = False
        while i < len(line):
            pair = line[i:i + 2]
            if in_block:
                if pair == "*/":
                    in_block = False
                    out.append("  ")
                    i += 2
                    continue
                out.append(" ")
            elif in_string:
                if line[i] == "\\":
                    out.append("  ")
                    i += 2
                    continue
                if line[i] == '"':
                    in_string = False
                out.append(" ")
            elif pair == "//":
                out.append(" " * (len(line) - i))
                break
            elif pair == "/*":
                in_block = True
                out.append("  ")
                i += 2
                continue
            elif line[i] == '"':
                in_string = True
                out.append(" ")
            else:
                out.append(line[i])
            i += 1
        masked.append("".join(out)[:len(line)])
    return masked


def mask_hash(lines):
    return [line.split("#", 1)[0] if not line.lstrip().startswith("#") else "" for line in lines]


# verilog helpers

DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|byte|int|integer|genvar|typedef|struct|enum|"
                         r"import|module|package|endmodule|endpackage|function|endfunction|task|endtask|"
                         r"localparam|parameter|for|assert|cover|assume|`)\b")
PARAMETER = re.compile(r"^\s*(localparam|parameter)\b")
SKIPPED = re.compile(r"\$\w+|^\s*`|\binitial\b|\bfinal\b")


def matching_paren(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    return None


def depths(text):
    result = []
    depth = 0
    for char in text:
        if char in "([{":
            depth += 1
            result.append(depth)
        elif char in ")]}":
            result.append(depth)
            depth -= 1
        else:
            result.append(depth)
    return result


def assignment(code):
    """position and length of the statement's assignment operator at depth 0, or None"""
    level = depths(code)
    i = 0
    while i < len(code):
        if level[i] == 0:
            if code.startswith("<=", i) and (i == 0 or code[i - 1] not in "<>=!"):
                return i, 2
            if code[i] == "=" and (i == 0 or code[i - 1] not in "<>=!+-*/&|^%") and not code.startswith("==", i):
                return i, 1
        i += 1
    return None


def statement_rhs(code):
    """span of the right-hand side of a one-line assignment, or None"""
    found = assignment(code)
    if found is None:
        return None
    position, length = found
    end = code.rfind(";")
    if end <= position:
        return None
    level = depths(code)
    if level[end] != 0:
        return None
    start = position + length
    while start < end and code[start] == " ":
        start += 1
    stop = end
    while stop > start and code[stop - 1] == " ":
        stop -= 1
    if stop <= start:
        return None
    return start, stop


LITERAL = re.compile(r"(?<![\w'$.])(\d+)?'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d[\d_]*)\b(?!\s*')(?!\.)")
FILL = re.compile(r"^'[01]$")


def literal_value(match):
    if match.group(3):
        base = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(3).lower()]
        return int(match.group(4).replace("_", ""), base)
    return int(match.group(5).replace("_", ""))


def format_literal(match, value):
    if not match.group(3):
        return str(value)
    base = match.group(3)
    digits = match.group(4).replace("_", "")
    text = format(value, {"d": "d", "h": "x", "b": "b", "o": "o"}[base.lower()])
    if any(c in "ABCDEF" for c in digits):
        text = text.upper()
    if base.lower() != "d":
        text = text.rjust(len(digits), "0")
    return f"{match.group(1) or ''}'{match.group(2)}{base}{text}"


def off_by_one(match):
    value = literal_value(match)
    if match.group(1):
        if value + 1 >= 1 << int(match.group(1)):
            return format_literal(match, value - 1)
    return format_literal(match, value + 1)


def is_constant(text):
    text = text.strip()
    if FILL.match(text):
        return True
    found = LITERAL.fullmatch(text)
    return found is not None


def enclosing_block(masked, index):
    for i in range(index, -1, -1):
        found = re.search(r"\b(always_ff|always_comb|always_latch|always|assign|initial|function|task|module)\b",
                          masked[i])
        if found:
            return found.group(1)
    return None


def indent(text):
    return len(text) - len(text.lstrip())


def in_reset_branch(masked, index):
    code = masked[index]
    inline = re.match(r"^\s*if\s*\(", code)
    if inline:
        close = matching_paren(code, code.index("("))
        if close is not None and re.search(r"rst|reset", code[:close], re.I) and assignment(code[close + 1:]):
            return True
    own = indent(code)
    for i in range(index - 1, -1, -1):
        line = masked[i]
        if not line.strip():
            continue
        if indent(line) < own:
            if re.match(r"^\s*(end\s+)?else\b", line):
                return False
            found = re.match(r"^\s*if\s*\((.*)\)\s*begin\s*$", line)
            return bool(found and re.search(r"rst|reset", found.group(1), re.I))
    return False


# Each operator gives every mutated form of one line in a fixed order,
# and a row keeps the index of its form as its site.

@dataclass
class Operator:
    name: str
    files: str
    text: str
    regenerate: list = field(default_factory=list)
    deletes: bool = False


def replace_span(line, start, stop, text):
    return line[:start] + text + line[stop:]


def rtl_relational_equality(line, code, masked, index):
    if DECLARATION.match(code) or SKIPPED.search(code):
        return []
    return [replace_span(line, m.start(), m.end(), "!=" if m.group() == "==" else "==")
            for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]


def rtl_relational_order(line, code, masked, index):
    if DECLARATION.match(code) or SKIPPED.search(code):
        return []
    found = assignment(code)
    level = depths(code)
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    result = []
    for m in re.finditer(r"(?<![<>=!\-])(<=|>=|<|>)(?![<>=])", code):
        if found and m.start() == found[0] and m.group() == "<=":
            continue
        if level[m.start()] == 0 and (found is None or m.start() < found[0]):
            continue
        result.append(replace_span(line, m.start(), m.end(), swap[m.group()]))
    return result


def rtl_arithmetic(line, code, masked, index):
    if (DECLARATION.match(code) and not PARAMETER.match(code)) or SKIPPED.search(code):
        return []
    brackets = bracket_spans(code)
    result = []
    for m in re.finditer(r"(?<![+\-])([+\-])(?![+\-:=])", code):
        before = code[:m.start()].rstrip()
        if not before or not re.search(r"[\w)\]']$", before):
            continue
        if any(a < m.start() < b for a, b in brackets) and not PARAMETER.match(code):
            continue
        result.append(replace_span(line, m.start(), m.end(), "-" if m.group() == "+" else "+"))
    return result


def bracket_spans(code):
    spans = []
    stack = []
    for i, char in enumerate(code):
        if char == "[":
            stack.append(i)
        elif char == "]" and stack:
            spans.append((stack.pop(), i))
    return spans


def rtl_constant(line, code, masked, index):
    if (DECLARATION.match(code) and not PARAMETER.match(code)) or SKIPPED.search(code):
        return []
    if re.search(r"#\s*\d", code):
        return []
    brackets = bracket_spans(code)
    result = []
    for m in LITERAL.finditer(code):
        if any(a < m.start() < b for a, b in brackets):
            continue
        result.append(replace_span(line, m.start(), m.end(), off_by_one(m)))
    return result


def rtl_bit_select(line, code, masked, index):
    if DECLARATION.match(code) or SKIPPED.search(code):
        return []
    result = []
    for m in re.finditer(r"(?<=[\w\]])\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", code):
        high = int(m.group(1))
        if m.group(2) is None:
            text = f"[{high - 1 if high > 0 else high + 1}]"
        else:
            low = int(m.group(2))
            step = -1 if low > 0 and high > 0 else 1
            text = f"[{high + step}:{low + step}]"
        result.append(replace_span(line, m.start(), m.end(), text))
    return result


def if_conditions(code):
    for m in re.finditer(r"\bif\s*\(", code):
        start = m.end() - 1
        stop = matching_paren(code, start)
        if stop is not None:
            yield start, stop


def rtl_condition_inverted(line, code, masked, index):
    if SKIPPED.search(code):
        return []
    return [line[:start + 1] + "!(" + line[start + 1:stop] + ")" + line[stop:] for start, stop in if_conditions(code)]


def rtl_enable_dropped(line, code, masked, index):
    if SKIPPED.search(code) or enclosing_block(masked, index) != "always_ff":
        return []
    return [line[:start + 1] + "1'b1" + line[stop:] for start, stop in if_conditions(code)
            if not re.search(r"rst|reset", code[start:stop], re.I)]


def rtl_stuck_at(line, code, masked, index):
    if DECLARATION.match(code) or SKIPPED.search(code):
        return []
    span = statement_rhs(code)
    if span is None or is_constant(code[span[0]:span[1]]):
        return []
    return [replace_span(line, span[0], span[1], value) for value in ("'0", "'1")]


def rtl_reset_value(line, code, masked, index):
    if DECLARATION.match(code) or SKIPPED.search(code) or "<=" not in code:
        return []
    span = statement_rhs(code)
    if span is None:
        return []
    value = code[span[0]:span[1]].strip()
    if not is_constant(value) or not in_reset_branch(masked, index):
        return []
    if FILL.match(value):
        changed = "'1" if value == "'0" else "'0"
    else:
        m = LITERAL.fullmatch(value)
        changed = format_literal(m, 0 if literal_value(m) else 1)
    return [replace_span(line, span[0], span[1], changed)]


def rtl_logical(line, code, masked, index):
    if DECLARATION.match(code) or SKIPPED.search(code):
        return []
    swap = {"&&": "||", "||": "&&"}
    return [replace_span(line, m.start(), m.end(), swap[m.group()]) for m in re.finditer(r"&&|\|\|", code)]


# constraints and flow settings

def lpf_io_type(line, code, masked, index):
    swap = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    return [replace_span(line, m.start(1), m.end(1), swap[m.group(1)])
            for m in re.finditer(r"IO_TYPE=(\w+)", code) if m.group(1) in swap]


def next_ball(ball):
    m = re.fullmatch(r"([A-Z]+)(\d+)", ball)
    return f"{m.group(1)}{int(m.group(2)) + 1}" if m else None


def lpf_locate(line, code, masked, index):
    m = re.search(r'LOCATE COMP "[^"]+" SITE "([A-Z]+\d+)"', code)
    return [replace_span(line, m.start(1), m.end(1), next_ball(m.group(1)))] if m else []


def eased(value):
    number = float(value)
    lowered = number - number / 4
    return str(int(lowered)) if number.is_integer() else f"{lowered:g}"


def lpf_frequency(line, code, masked, index):
    m = re.search(r'FREQUENCY (PORT|NET) "[^"]+" ([\d.]+) MHZ', code)
    return [replace_span(line, m.start(2), m.end(2), eased(m.group(2)))] if m else []


def lpf_diffresistor(line, code, masked, index):
    return [replace_span(line, m.start(), m.end(), "") for m in re.finditer(r" DIFFRESISTOR=\w+", code)]


def csv_row(line):
    return next(csv.reader([line]), [])


def csv_line(cells):
    out = io.StringIO()
    csv.writer(out, lineterminator="").writerow(cells)
    return out.getvalue()


def csv_header(masked, index):
    return index > 0 and any(masked[i].strip() for i in range(index))


def csv_column(line, code, masked, index, column, change):
    if not code.strip() or not csv_header(masked, index):
        return []
    header = csv_row(next(l for l in masked if l.strip()))
    if column not in header:
        return []
    cells = csv_row(line)
    position = header.index(column)
    if position >= len(cells) or not cells[position]:
        return []
    value = change(cells[position])
    if value is None or value == cells[position]:
        return []
    cells[position] = value
    return [csv_line(cells)]


def pin_standard(line, code, masked, index):
    swap = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    return csv_column(line, code, masked, index, "standard", swap.get)


def pin_ball(line, code, masked, index):
    return csv_column(line, code, masked, index, "ball", next_ball)


def pin_frequency(line, code, masked, index):
    return csv_column(line, code, masked, index, "frequency", eased)


def pin_options(line, code, masked, index):
    return csv_column(line, code, masked, index, "options", lambda value: "")


def bank_vccio(line, code, masked, index):
    return csv_column(line, code, masked, index, "vccio", {"2.5": "3.3", "3.3": "2.5"}.get)


def clock_target(line, code, masked, index):
    return csv_column(line, code, masked, index, "target", eased)


def row_dropped(line, code, masked, index):
    return [""] if code.strip() and csv_header(masked, index) else []


def yosys_option(line, code, masked, index):
    m = re.search(r"\bsynth_ecp5\b", code)
    if not m:
        return []
    command = re.split(r"[;\"]", code[m.end():])[0]
    result = []
    for option in re.finditer(r"\s-(\w+)\b", command):
        if option.group(1) in ("top", "json"):
            continue
        start, stop = m.end() + option.start(), m.end() + option.end()
        result.append(replace_span(line, start, stop, ""))
    return result


NEXTPNR_CHANGES = [(r"--85k\b", "--45k"), (r"--speed 8\b", "--speed 6"), (r"--package CABGA381\b", "--package CABGA256"),
                   (r"--placer static\b", "--placer heap")]


def nextpnr_option(line, code, masked, index):
    if not re.search(r"nextpnr-ecp5|^\s*(DEVICE|PNR)_OPTIONS\b", code):
        return []
    result = []
    for pattern, text in NEXTPNR_CHANGES:
        for m in re.finditer(pattern, code):
            result.append(replace_span(line, m.start(), m.end(), text))
    return result


PINPLAN = ["tools/pinplan.py", "--lpf", "constraints/snowpack.lpf", "--rst", "doc/gen/pins.rst"]

OPERATORS = {op.name: op for op in [
    Operator("relational_equality", "rtl", "== and != swapped"),
    Operator("relational_order", "rtl", "< and <=, > and >= swapped"),
    Operator("arithmetic", "rtl", "+ and - swapped"),
    Operator("logical", "rtl", "&& and || swapped"),
    Operator("constant", "rtl", "a literal one higher, or one lower at the top of its width"),
    Operator("bit_select", "rtl", "a constant index or part select moved by one bit"),
    Operator("condition_inverted", "rtl", "an if condition negated"),
    Operator("stuck_at", "rtl", "a right-hand side replaced by '0 or '1"),
    Operator("reset_value", "rtl", "a constant assigned under reset changed between zero and non-zero"),
    Operator("enable_dropped", "rtl", "an if condition in always_ff other than a reset made true"),
    Operator("lpf_io_type", "lpf", "IO_TYPE changed (LVDS to LVCMOS25, LVCMOS25 to LVCMOS33)"),
    Operator("lpf_locate", "lpf", "LOCATE moved to the next ball of the row"),
    Operator("lpf_frequency", "lpf", "FREQUENCY lowered by a quarter"),
    Operator("lpf_diffresistor", "lpf", "DIFFRESISTOR removed"),
    Operator("pin_standard", "pins", "standard changed in the pin plan", PINPLAN),
    Operator("pin_ball", "pins", "ball moved to the next of its row in the pin plan", PINPLAN),
    Operator("pin_frequency", "pins", "frequency lowered by a quarter in the pin plan", PINPLAN),
    Operator("pin_options", "pins", "I/O options removed in the pin plan", PINPLAN),
    Operator("bank_vccio", "banks", "bank voltage swapped between 2.5 and 3.3 V", PINPLAN),
    Operator("clock_dropped", "clocks", "clock constraint removed", deletes=True),
    Operator("clock_target", "clocks", "clock target lowered by a quarter"),
    Operator("crossing_dropped", "crossings", "clock crossing removed from the list", deletes=True),
    Operator("yosys_option", "flow", "a synth_ecp5 option removed"),
    Operator("nextpnr_option", "flow", "a nextpnr device or placer option changed"),
]}

FUNCTIONS = {
    "relational_equality": rtl_relational_equality, "relational_order": rtl_relational_order,
    "arithmetic": rtl_arithmetic, "logical": rtl_logical, "constant": rtl_constant, "bit_select": rtl_bit_select,
    "condition_inverted": rtl_condition_inverted, "stuck_at": rtl_stuck_at, "reset_value": rtl_reset_value,
    "enable_dropped": rtl_enable_dropped, "lpf_io_type": lpf_io_type, "lpf_locate": lpf_locate,
    "lpf_frequency": lpf_frequency, "lpf_diffresistor": lpf_diffresistor, "pin_standard": pin_standard,
    "pin_ball": pin_ball, "pin_frequency": pin_frequency, "pin_options": pin_options, "bank_vccio": bank_vccio,
    "clock_dropped": row_dropped, "clock_target": clock_target, "crossing_dropped": row_dropped,
    "yosys_option": yosys_option, "nextpnr_option": nextpnr_option,
}


def file_kind(path):
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "rtl"
    return {"constraints/snowpack.lpf": "lpf", "constraints/pins.csv": "pins", "constraints/banks.csv": "banks",
            "constraints/clocks.csv": "clocks", "constraints/crossings.csv": "crossings",
            "mk/flow.mk": "flow"}.get(path)


def masked_lines(path, lines):
    kind = file_kind(path)
    if kind == "rtl":
        return mask_verilog(lines)
    if kind in ("flow", "pins", "banks", "clocks", "crossings"):
        return mask_hash(lines)
    return lines


def mutations(path, lines, masked, index, operator):
    op = OPERATORS[operator]
    if op.files != file_kind(path):
        return []
    line = lines[index]
    forms = FUNCTIONS[operator](line, masked[index], masked, index)
    return [form for form in forms if form != line]


# row location by text and context

def context(lines, index):
    before = [l.strip() for l in lines[:index] if l.strip()][-CONTEXT:]
    after = [l.strip() for l in lines[index + 1:] if l.strip()][:CONTEXT]
    return before, after


def locate(lines, row):
    anchor = row["line"].strip()
    found = [i for i, l in enumerate(lines) if l.strip() == anchor]
    if len(found) == 1:
        return found[0]
    if not found:
        raise PlantError(f"{row['id']}: the line is not found in {row['file']}: {anchor!r}; the row must be "
                         f"followed by hand to the rewritten line (plant.py follow), never dropped")
    scores = []
    for i in found:
        before, after = context(lines, i)
        score = sum(a == b for a, b in zip(reversed(before), reversed(row["before"])))
        score += sum(a == b for a, b in zip(after, row["after"]))
        scores.append(score)
    best = max(scores)
    if scores.count(best) != 1:
        raise PlantError(f"{row['id']}: the line occurs {len(found)} times in {row['file']} and its context does "
                         f"not tell them apart; the row must be followed by hand (plant.py follow)")
    return found[scores.index(best)]


# the table

def read_table(root):
    path = root / TABLE
    if not path.exists():
        return []
    rows = yaml.safe_load(path.read_text()) or []
    if not isinstance(rows, list):
        raise PlantError(f"{TABLE}: expected a list of rows")
    seen = set()
    for number, row in enumerate(rows, 1):
        if not isinstance(row, dict) or set(row) != set(FIELDS):
            raise PlantError(f"{TABLE}: row {number} must have exactly the fields {', '.join(FIELDS)}")
        if row["id"] in seen:
            raise PlantError(f"{TABLE}: id {row['id']} appears twice")
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            raise PlantError(f"{row['id']}: status must be one of {', '.join(sorted(STATUSES))}")
        if row["status"] != "active" and not str(row["reason"] or "").strip():
            raise PlantError(f"{row['id']}: a row marked {row['status']} needs a written reason")
        if row["operator"] not in OPERATORS:
            raise PlantError(f"{row['id']}: unknown operator {row['operator']}")
        if not isinstance(row["site"], int) or row["site"] < 0:
            raise PlantError(f"{row['id']}: the site must be a whole number")
        if not all(isinstance(row[key], list) and all(isinstance(item, str) for item in row[key])
                   for key in ("before", "after")):
            raise PlantError(f"{row['id']}: before and after must be lists of lines")
        if not all(isinstance(row[key], str) for key in ("id", "file", "line", "mutated", "check")):
            raise PlantError(f"{row['id']}: id, file, line, mutated and check must be text")
        if not re.fullmatch(r"(pytest|make) \S.*", str(row["check"])):
            raise PlantError(f"{row['id']}: the check must be 'pytest <paths>' or 'make <targets>'")
    return rows


def quote(value):
    return json.dumps(value)


def row_text(row):
    lines = [f"- id: {row['id']}"]
    for key in FIELDS[1:]:
        value = row[key]
        if isinstance(value, list):
            lines.append(f"  {key}:" + ("" if value else " []"))
            lines += [f"    - {quote(item)}" for item in value]
        elif isinstance(value, int):
            lines.append(f"  {key}: {value}")
        else:
            lines.append(f"  {key}: {quote(value)}")
    return "\n".join(lines) + "\n"


def append_rows(root, rows):
    path = root / TABLE
    path.parent.mkdir(parents=True, exist_ok=True)
    text = path.read_text() if path.exists() else ""
    if text and not text.endswith("\n"):
        text += "\n"
    path.write_text(text + "".join(("\n" if text or n else "") + row_text(row) for n, row in enumerate(rows)))


def rewrite_row(root, row):
    path = root / TABLE
    text = path.read_text()
    blocks = re.split(r"(?m)^(?=- id: )", text)
    for n, block in enumerate(blocks):
        if re.match(rf"- id: {re.escape(row['id'])}\n", block):
            tail = block[len(block.rstrip("\n")):]
            blocks[n] = row_text(row).rstrip("\n") + (tail if tail else "\n")
            path.write_text("".join(blocks))
            return
    raise PlantError(f"{row['id']}: not found in {TABLE}")


# build gate

def rtl_sources(root):
    sources = sorted(str(p.relative_to(root)) for p in (root / "rtl").rglob("*.sv"))
    sources += sorted(str(p.relative_to(root)) for p in (root / "sim" / "ecp5").glob("*.v"))
    return sources


def top_module(root, path):
    text = "\n".join(mask_verilog((root / path).read_text().splitlines()))
    found = re.search(r"^\s*module\s+(\w+)", text, re.M)
    return found.group(1) if found else "snowpack_top"


def build_gate(root, path, log=None):
    if shutil.which("verilator") is None:
        raise PlantError("verilator is not installed, so the build gate cannot run")
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
               "--timescale", "1ns/1ps", "--top-module", top_module(root, path)] + rtl_sources(root)
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=300)
    if log:
        Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode == 0, result.stderr


# tree copies

def tree_files(root):
    if (root / ".git").exists() and shutil.which("git"):
        listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=root,
                                capture_output=True, text=True, check=True).stdout.split("\0")
        return [name for name in listed if name and name.split("/")[0] in COPIED and (root / name).is_file()]
    names = []
    for top in COPIED:
        base = root / top
        if base.is_file():
            names.append(top)
        elif base.is_dir():
            names += [p.relative_to(root).as_posix() for p in base.rglob("*")
                      if p.is_file() and "__pycache__" not in p.parts]
    return names


def copy_tree(root, destination, files, missing_ok=False):
    if destination.exists():
        shutil.rmtree(destination)
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        try:
            shutil.copy2(root / name, target)
        except FileNotFoundError:
            if not missing_ok:
                raise
    (destination / "build").mkdir(parents=True, exist_ok=True)


def apply(copy, row):
    path = copy / row["file"]
    if not path.exists():
        raise PlantError(f"{row['id']}: {row['file']} does not exist; the row must be followed by hand "
                         f"(plant.py follow)")
    text = path.read_text()
    lines = text.splitlines()
    index = locate(lines, row)
    operator = OPERATORS[row["operator"]]
    original = lines[index]
    forms = mutations(row["file"], lines, masked_lines(row["file"], lines), index, row["operator"])
    if row["site"] >= len(forms):
        raise PlantError(f"{row['id']}: operator {row['operator']} no longer applies at site {row['site']}")
    mutated = forms[row["site"]]
    if mutated.strip() != row["mutated"].strip():
        raise PlantError(f"{row['id']}: operator {row['operator']} now gives {mutated.strip()!r}, "
                         f"the table says {row['mutated'].strip()!r}")
    if operator.deletes:
        del lines[index]
    else:
        lines[index] = mutated
    path.write_text("\n".join(lines) + ("\n" if text.endswith("\n") else ""))
    if operator.regenerate:
        subprocess.run([sys.executable] + operator.regenerate, cwd=copy, capture_output=True, text=True,
                       timeout=300)
    return index + 1, original


# draw

def sites(root, scope, files, taken):
    result = []
    for path in design_files(root):
        if not SCOPES[scope](path) or (files and not any(Path(path).match(p) or path.startswith(p) for p in files)):
            continue
        kind = file_kind(path)
        if kind is None:
            continue
        lines = (root / path).read_text().splitlines()
        masked = masked_lines(path, lines)
        for index in range(len(lines)):
            options = []
            for name, op in OPERATORS.items():
                if op.files != kind:
                    continue
                forms = mutations(path, lines, masked, index, name)
                options += [(name, site, form) for site, form in enumerate(forms)
                            if (path, lines[index].strip(), name, site) not in taken]
            if options:
                result.append((path, index, options))
    return result


def committed_lines(root, path):
    """the file as committed, or None outside a repository"""
    if not (root / ".git").exists() or shutil.which("git") is None:
        return None
    result = subprocess.run(["git", "show", f"HEAD:{path}"], cwd=root, capture_output=True, text=True)
    return result.stdout.splitlines() if result.returncode == 0 else []


def next_id(rows):
    numbers = [int(r["id"][1:]) for r in rows if re.fullmatch(r"f\d+", str(r["id"]))]
    return max(numbers, default=0) + 1


def draw(root, seed, count, scope, files=(), gate=True, out=None):
    out = out or sys.stdout
    rows = read_table(root)
    taken = {(r["file"], r["line"].strip(), r["operator"], r["site"]) for r in rows}
    lines_taken = {(r["file"], r["line"].strip()) for r in rows}
    candidates = sites(root, scope, files, taken)
    if not candidates:
        raise PlantError(f"no line in scope {scope} takes an operator")
    rng = random.Random(seed)
    order = list(range(len(candidates)))
    rng.shuffle(order)
    added = []
    gates = root / WORK / "gate"
    for position in order:
        if len(added) == count:
            break
        path, index, options = candidates[position]
        lines = (root / path).read_text().splitlines()
        if (path, lines[index].strip()) in lines_taken:
            continue
        operators = sorted({name for name, _, _ in options}, key=list(OPERATORS).index)
        operator = operators[rng.randrange(len(operators))]
        forms = [(site, mutated) for name, site, mutated in options if name == operator]
        site, mutated = forms[rng.randrange(len(forms))]
        before, after = context(lines, index)
        row = {"id": f"f{next_id(rows + added):03d}", "file": path, "line": lines[index].strip(),
               "before": before, "after": after, "operator": operator, "site": site,
               "mutated": mutated.strip(), "check": expected_check(path),
               "draw": f"seed {seed}, scope {scope}" + (f", files {' '.join(files)}" if files else ""),
               "status": "active", "reason": ""}
        try:
            locate(lines, row)
        except PlantError:
            print(f"skipped {path}:{index + 1}: its text and context occur more than once", file=out)
            continue
        committed = committed_lines(root, path)
        if committed is not None and row["line"] not in {line.strip() for line in committed}:
            print(f"skipped {path}:{index + 1}: the line is not committed", file=out)
            continue
        if gate and file_kind(path) == "rtl":
            copy = gates / row["id"]
            copy_tree(root, copy, [name for name in tree_files(root) if name.startswith(("rtl/", "sim/"))])
            apply(copy, row)
            built, _ = build_gate(copy, path, copy / "gate.log")
            shutil.rmtree(copy)
            if not built:
                print(f"skipped {path}:{index + 1} {operator}: the mutant does not build", file=out)
                continue
        added.append(row)
        lines_taken.add((path, row["line"]))
        print(f"{row['id']} {path}:{index + 1} {operator}: {row['line']!r} -> {row['mutated']!r}", file=out)
    if len(added) < count:
        raise PlantError(f"only {len(added)} of {count} rows could be drawn in scope {scope}")
    append_rows(root, added)
    return added


# following a rewritten line

def follow(root, identifier, path, number, out=None):
    out = out or sys.stdout
    rows = read_table(root)
    row = next((r for r in rows if r["id"] == identifier), None)
    if row is None:
        raise PlantError(f"{identifier}: not in the table")
    path = path or row["file"]
    lines = (root / path).read_text().splitlines()
    if not 1 <= number <= len(lines):
        raise PlantError(f"{path} has no line {number}")
    index = number - 1
    forms = mutations(path, lines, masked_lines(path, lines), index, row["operator"])
    if not forms:
        raise PlantError(f"{identifier}: operator {row['operator']} does not apply to {path}:{number}")
    site = row["site"] if row["site"] < len(forms) else 0
    before, after = context(lines, index)
    row.update(file=path, line=lines[index].strip(), before=before, after=after, site=site,
               mutated=forms[site].strip())
    rewrite_row(root, row)
    print(f"{identifier} follows {path}:{number}: {row['line']!r} -> {row['mutated']!r}", file=out)


# run

def run_command(check, jobs):
    words = check.split()
    if words[0] == "pytest":
        return [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-n", str(jobs)] + words[1:]
    return ["make", "--no-print-directory"] + words[1:]


@dataclass
class Outcome:
    row: dict
    result: str
    detail: str
    seconds: float = 0.0
    line: int = 0


@dataclass
class CheckResult:
    code: int = None
    summary: str = ""
    failing: set = field(default_factory=set)
    broken: set = field(default_factory=set)
    passed: int = 0
    seconds: float = 0.0


# A test that ends in one of these broke in its harness or environment. Planted
# logic cannot cause them, so they never count as a catch.
ENVIRONMENT = re.compile(r'^(failed on (setup|teardown) with ")?([\w.]*\.)?(OSError|FileNotFoundError|FileExistsError|'
                         r"PermissionError|IsADirectoryError|NotADirectoryError|BrokenPipeError|ConnectionError|"
                         r"ImportError|ModuleNotFoundError|SyntaxError|NameError|MemoryError|KeyboardInterrupt)\b")


def junit_failures(path):
    failing, broken = set(), set()
    for case in ElementTree.parse(path).iter("testcase"):
        for child in case:
            if child.tag in ("failure", "error"):
                name = f"{case.get('classname')}::{case.get('name')}"
                failing.add(name)
                if ENVIRONMENT.match(child.get("message") or ""):
                    broken.add(name)
    return failing, broken


def run_check(check, copy, jobs, timeout, log):
    command = run_command(check, jobs)
    if command[2] == "pytest":
        (log.parent / "report.xml").unlink(missing_ok=True)
        command.insert(3, f"--junitxml={log.parent / 'report.xml'}")
    env = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        log.write_text(f"{' '.join(command)}\ntimed out after {timeout} s\n")
        return CheckResult(None, f"timed out after {timeout} s", seconds=time.monotonic() - started)
    text = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + text)
    tail = [l for l in text.splitlines() if l.strip()]
    outcome = CheckResult(result.returncode, tail[-1] if tail else "no output", seconds=time.monotonic() - started)
    if command[2] == "pytest":
        report = log.parent / "report.xml"
        if report.exists():
            outcome.failing, outcome.broken = junit_failures(report)
        passed = re.search(r"(\d+) passed", outcome.summary)
        outcome.passed = int(passed.group(1)) if passed else 0
        if result.returncode not in (0, 1):
            outcome.code = None
            outcome.summary = f"pytest exit {result.returncode}: {outcome.summary}"
    return outcome


def baseline(root, source, check, files, jobs, timeout):
    copy = root / WORK / "baseline" / re.sub(r"[^\w]+", "_", check).strip("_")
    try:
        copy_tree(source, copy, files)
        return run_check(check, copy, jobs, timeout, copy / "check.log")
    except Exception as error:
        return CheckResult(None, f"{type(error).__name__}: {error}")


def usable(check, clean):
    """a baseline can judge a fault when it ran, and for pytest when some tests passed"""
    if clean.code is None:
        return False
    if check.startswith("pytest"):
        return clean.passed > 0
    return clean.code == 0


def judge(outcome, check, clean, result):
    if not usable(check, clean):
        outcome.result = "check cannot run"
        outcome.detail = f"without the fault: {clean.summary}"
    elif result.code is None:
        outcome.result = "check cannot run"
        outcome.detail = result.summary
    elif check.startswith("pytest"):
        new = sorted(result.failing - clean.failing - result.broken)
        broken = sorted(result.broken - clean.failing)
        known = f", {len(clean.failing)} failing without the fault too" if clean.failing else ""
        if new:
            outcome.result = "caught"
            outcome.detail = f"{result.summary}, new: {' '.join(n.split('::')[-1] for n in new)}{known}"
        elif broken:
            outcome.result = "check cannot run"
            outcome.detail = (f"{result.summary}, broken in the harness or environment: "
                              f"{' '.join(n.split('::')[-1] for n in broken)}")
        else:
            outcome.result = "survived"
            outcome.detail = result.summary + known
    else:
        outcome.result = "caught" if result.code else "survived"
        outcome.detail = result.summary
    return outcome


def plant(root, source, row, files, jobs, timeout):
    copy = root / WORK / row["id"]
    started = time.monotonic()
    try:
        copy_tree(source, copy, files)
        line, _ = apply(copy, row)
    except PlantError as error:
        return Outcome(row, "cannot apply", str(error)), None
    except Exception as error:
        return Outcome(row, "cannot apply", f"{type(error).__name__}: {error}"), None
    try:
        if file_kind(row["file"]) == "rtl":
            built, _ = build_gate(copy, row["file"], copy / "gate.log")
            if not built:
                return Outcome(row, "does not build", f"see {copy / 'gate.log'}; mark the row removed with the reason",
                               time.monotonic() - started, line), None
        result = run_check(row["check"], copy, jobs, timeout, copy / "check.log")
    except Exception as error:
        result = CheckResult(None, f"{type(error).__name__}: {error}")
    return Outcome(row, "", "", time.monotonic() - started, line), result


def run(root, identifiers=(), parallel=3, jobs=2, timeout=900, check=None, out=None):
    out = out or sys.stdout
    rows = read_table(root)
    if check and not identifiers:
        raise PlantError("another check can only be tried on rows named by id")
    if not rows:
        raise PlantError(f"{TABLE} has no rows")
    if identifiers:
        unknown = set(identifiers) - {r["id"] for r in rows}
        if unknown:
            raise PlantError(f"not in the table: {', '.join(sorted(unknown))}")
        rows = [dict(r, check=check or r["check"]) for r in rows if r["id"] in identifiers]
    active = [r for r in rows if r["status"] == "active"]
    # every copy comes from one snapshot, so the tree cannot change between the runs without and with a fault
    source = root / WORK / "tree"
    copy_tree(root, source, tree_files(root), missing_ok=True)
    shutil.rmtree(source / "build")
    files = tree_files(source)
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        # longest first by the last run's times, so the slow checks do not start last
        timings = root / WORK / "seconds.json"
        previous = json.loads(timings.read_text()) if timings.exists() else {}
        tasks = [(previous.get(check, 0), "baseline", check) for check in sorted({r["check"] for r in active})]
        tasks += [(previous.get(row["check"], 0), "plant", row) for row in active]
        tasks.sort(key=lambda task: -task[0])
        baselines, planted = {}, {}
        started = time.monotonic()
        for _, kind, item in tasks:
            if kind == "baseline":
                future = baselines[item] = pool.submit(baseline, root, source, item, files, jobs, timeout)
            else:
                future = planted[item["id"]] = pool.submit(plant, root, source, item, files, jobs, timeout)
            name = f"{item} without a fault" if kind == "baseline" else item["id"]
            future.add_done_callback(lambda _, name=name: out.write(
                f"finished  {name} after {time.monotonic() - started:.0f} s\n") and out.flush())
        concurrent.futures.wait(list(baselines.values()) + list(planted.values()))
        clean = {}
        for check in sorted(baselines):
            clean[check] = baselines[check].result()
            result = clean[check]
            previous[check] = round(result.seconds)
            state = "cannot run" if not usable(check, result) else "passes" if result.code == 0 else \
                f"usable, {len(result.failing)} failing"
            print(f"baseline  {check}: {state} without a fault ({result.summary}, {result.seconds:.0f} s)",
                  file=out)
        for row in active:
            outcome, result = planted[row["id"]].result()
            if result is not None:
                judge(outcome, row["check"], clean[row["check"]], result)
            outcomes.append(outcome)
        timings.write_text(json.dumps(previous, indent=1, sort_keys=True) + "\n")
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']}  {row['status']:16} {row['file']} {row['operator']}: {row['reason']}", file=out)
    for outcome in outcomes:
        row = outcome.row
        where = f"{row['file']}:{outcome.line}" if outcome.line else row["file"]
        print(f"{row['id']}  {outcome.result:16} {where} {row['operator']} [{row['check']}] "
              f"{outcome.detail} ({outcome.seconds:.0f} s)", file=out)
    counts = {name: sum(o.result == name for o in outcomes)
              for name in ("caught", "survived", "cannot apply", "does not build", "check cannot run")}
    equivalent = sum(r["status"] == "equivalent" for r in rows)
    removed = sum(r["status"] == "removed" for r in rows)
    settings = sum(o.result == "caught" and file_kind(o.row["file"]) != "rtl" for o in outcomes)
    failed = len(outcomes) - counts["caught"]
    print(f"planted: {len(rows)} rows, {len(outcomes)} run, {counts['caught']} caught, {counts['survived']} survived, "
          f"{counts['cannot apply']} cannot apply, {counts['does not build']} do not build, "
          f"{counts['check cannot run']} check cannot run, {equivalent} equivalent, {removed} removed", file=out)
    if not identifiers and (counts["caught"] < 3 or settings < 1):
        print("planted: fewer than three faults caught, or none in the constraints or flow settings", file=out)
        return 1
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="plant.py")
    parser.add_argument("--root", type=Path, default=ROOT)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--scope", choices=sorted(SCOPES), default="design")
    drawing.add_argument("--files", nargs="*", default=[])
    drawing.add_argument("--no-gate", action="store_true")
    following = commands.add_parser("follow")
    following.add_argument("id")
    following.add_argument("line", type=int)
    following.add_argument("--file")
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--parallel", type=int, default=3)
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--check", help="try the named rows against another check, leaving the table as it is")
    commands.add_parser("operators")
    arguments = parser.parse_args(argv)
    root = arguments.root.resolve()
    try:
        if arguments.command == "draw":
            draw(root, arguments.seed, arguments.count, arguments.scope, arguments.files, not arguments.no_gate)
        elif arguments.command == "follow":
            follow(root, arguments.id, arguments.file, arguments.line)
        elif arguments.command == "run":
            return run(root, arguments.ids, arguments.parallel, arguments.jobs, arguments.timeout, arguments.check)
        else:
            for op in OPERATORS.values():
                print(f"{op.name:20} {op.files:10} {op.text}")
    except PlantError as error:
        print(f"plant: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
