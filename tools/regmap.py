#!/usr/bin/env python3
"""Register map generator.

Reads the page descriptions in regs/*.yaml, checks them and writes the
SystemVerilog package, the register tables of the interface document and a
JSON description of the map of one variant.
"""
import argparse
import json
import pathlib
import re
import sys

import yaml

PAGE_BYTES = 0x800
PAGES = 32
ACCESS = {"rw", "ro", "w1p", "w1c"}
REGIONS = {"shell": range(0, 8), "variant": range(8, 16), "channel": range(16, 32)}
VARIANTS = ("waveform", "pulse")
NAME = re.compile(r"^[a-z][a-z0-9_]*$")


class MapError(Exception):
    pass


def parse_bits(text):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", str(text))
    if not match:
        raise MapError(f"bad bit range {text!r}")
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    if lsb > msb or msb > 31:
        raise MapError(f"bad bit range {text!r}")
    return msb, lsb


def load(path):
    data = yaml.safe_load(path.read_text())
    where = path.name
    if not isinstance(data, dict):
        raise MapError(f"{where}: not a mapping")
    for key in ("name", "region", "variant", "registers"):
        if key not in data:
            raise MapError(f"{where}: missing {key}")
    if not NAME.match(data["name"]):
        raise MapError(f"{where}: bad page name {data['name']!r}")
    if "page" in data:
        pages = [int(data["page"])]
    elif "pages" in data:
        first, last = (int(p) for p in data["pages"])
        pages = list(range(first, last + 1))
    else:
        raise MapError(f"{where}: missing page or pages")
    region = data["region"]
    if region not in REGIONS:
        raise MapError(f"{where}: bad region {region!r}")
    for page in pages:
        if page not in REGIONS[region]:
            raise MapError(f"{where}: page {page} outside the {region} region")
    variant = data["variant"]
    if variant not in ("both",) + VARIANTS:
        raise MapError(f"{where}: bad variant {variant!r}")
    if region == "shell" and variant != "both":
        raise MapError(f"{where}: shell pages belong to both variants")
    span = int(data.get("span_pages", 1))
    registers = []
    names = set()
    used = {}
    for reg in data["registers"]:
        for key in ("name", "offset", "access", "desc"):
            if key not in reg:
                raise MapError(f"{where}: register without {key}: {reg}")
        name = reg["name"]
        if not NAME.match(name) or name in names:
            raise MapError(f"{where}: bad or repeated register name {name!r}")
        names.add(name)
        offset = int(reg["offset"])
        count = int(reg.get("count", 1))
        if offset % 4 or offset < 0 or offset + 4 * count > PAGE_BYTES * span:
            raise MapError(f"{where}: {name} offset 0x{offset:x} misaligned or outside the page")
        for word in range(offset // 4, offset // 4 + count):
            if word in used:
                raise MapError(f"{where}: {name} overlaps {used[word]}")
            used[word] = name
        access = reg["access"]
        if access not in ACCESS:
            raise MapError(f"{where}: {name} has bad access {access!r}")
        reset = int(reg.get("reset", 0))
        if not 0 <= reset < 2**32:
            raise MapError(f"{where}: {name} reset out of range")
        fields = []
        mask = 0
        for field in reg.get("fields", []):
            if not NAME.match(field["name"]):
                raise MapError(f"{where}: {name} has bad field name {field['name']!r}")
            msb, lsb = parse_bits(field["bits"])
            bits = ((1 << (msb - lsb + 1)) - 1) << lsb
            if mask & bits:
                raise MapError(f"{where}: {name}.{field['name']} overlaps another field")
            mask |= bits
            fields.append({"name": field["name"], "msb": msb, "lsb": lsb,
                           "desc": field.get("desc", "")})
        if fields and reset & ~mask:
            raise MapError(f"{where}: {name} reset sets bits outside its fields")
        registers.append({"name": name, "offset": offset, "count": count, "access": access,
                          "reset": reset, "desc": reg["desc"], "fields": fields})
    same = data.get("same_as")
    if same is not None and (not isinstance(same, dict) or "page" not in same or "registers" not in same):
        raise MapError(f"{where}: same_as needs page and registers")
    return {"file": where, "name": data["name"], "pages": pages, "region": region,
            "variant": variant, "span": span, "desc": data.get("desc", ""), "same_as": same,
            "registers": sorted(registers, key=lambda r: r["offset"])}


def load_all(folder):
    descriptions = [load(p) for p in sorted(pathlib.Path(folder).glob("*.yaml"))]
    for variant in VARIANTS:
        owner = {}
        for desc in descriptions:
            if desc["variant"] not in ("both", variant):
                continue
            for page in desc["pages"]:
                for spanned in range(page, page + desc["span"]):
                    if spanned in owner:
                        raise MapError(f"page {spanned} in both {owner[spanned]} and {desc['file']}")
                    owner[spanned] = desc["file"]
    names = [d["name"] for d in descriptions]
    for name in set(names):
        variants = [d["variant"] for d in descriptions if d["name"] == name]
        if len(variants) > 1 and ("both" in variants or len(set(variants)) != len(variants)):
            raise MapError(f"page name {name} used twice")
    # registers that a page of one variant shares with a page of the other
    for desc in descriptions:
        if desc["same_as"] is None:
            continue
        others = [d for d in descriptions if d["name"] == desc["same_as"]["page"]]
        if len(others) != 1:
            raise MapError(f"{desc['file']}: same_as names no single page {desc['same_as']['page']!r}")
        mine = {r["name"]: r for r in desc["registers"]}
        theirs = {r["name"]: r for r in others[0]["registers"]}
        for name in desc["same_as"]["registers"]:
            if name not in mine or name not in theirs:
                raise MapError(f"{desc['file']}: shared register {name} missing")
            if mine[name] != theirs[name]:
                raise MapError(f"{desc['file']}: {name} differs from {others[0]['file']}")
    return descriptions


def sv_package(descriptions):
    out = ["// generated by tools/regmap.py from regs/*.yaml, do not edit", "",
           "package regmap_pkg;", ""]
    for desc in descriptions:
        prefix = desc["name"].upper()
        out.append(f"  // {desc['name']}")
        out.append(f"  localparam int {prefix}_PAGE = {desc['pages'][0]};")
        if len(desc["pages"]) > 1:
            out.append(f"  localparam int {prefix}_PAGE_LAST = {desc['pages'][-1]};")
        width = 9 + (desc["span"] - 1).bit_length()
        for reg in desc["registers"]:
            name = f"{prefix}_{reg['name'].upper()}"
            out.append(f"  localparam logic [{width - 1}:0] {name} = {width}'h{reg['offset'] // 4:03x};")
            if reg["count"] > 1:
                out.append(f"  localparam int {name}_COUNT = {reg['count']};")
            out.append(f"  localparam logic [31:0] {name}_RESET = 32'h{reg['reset']:08x};")
            for field in reg["fields"]:
                fname = f"{name}_{field['name'].upper()}"
                out.append(f"  localparam int {fname}_LSB = {field['lsb']};")
                out.append(f"  localparam int {fname}_WIDTH = {field['msb'] - field['lsb'] + 1};")
        out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def rst_table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def rst_tables(descriptions):
    out = [".. generated by tools/regmap.py from regs/*.yaml, do not edit", ""]
    for desc in sorted(descriptions, key=lambda d: (d["pages"][0], d["variant"])):
        pages = desc["pages"]
        base = pages[0] * PAGE_BYTES
        last = pages[-1] + desc["span"] - 1
        where = f"page {pages[0]}" if last == pages[0] else f"pages {pages[0]} to {last}"
        title = f"{desc['name']} ({where}, base 0x{base:04X}"
        title += ")" if desc["variant"] == "both" else f", {desc['variant']} image)"
        out += [title, "~" * len(title), ""]
        if desc["desc"]:
            out += [desc["desc"], ""]
        rows = []
        for reg in desc["registers"]:
            offset = f"0x{reg['offset']:03X}"
            if reg["count"] > 1:
                offset += f" (x{reg['count']})"
            text = reg["desc"]
            for field in reg["fields"]:
                bits = f"{field['msb']}" if field["msb"] == field["lsb"] else f"{field['msb']}:{field['lsb']}"
                text += f" [{bits}] {field['name']}: {field['desc']}"
            rows.append([offset, reg["name"], reg["access"], f"0x{reg['reset']:08X}", text])
        out += [".. table::", ""]
        out += ["   " + line for line in rst_table(rows, ["Offset", "Register", "Access", "Reset", "Description"])]
        out.append("")
    return "\n".join(out)


def map_json(descriptions, variant):
    pages = {}
    for desc in descriptions:
        if desc["variant"] not in ("both", variant):
            continue
        for page in desc["pages"]:
            pages[page] = {"name": desc["name"], "registers": desc["registers"]}
    return json.dumps({"variant": variant, "pages": {str(k): pages[k] for k in sorted(pages)}},
                      indent=1, sort_keys=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--regs", default="regs")
    parser.add_argument("--sv", help="SystemVerilog package to write")
    parser.add_argument("--rst", help="register tables to write")
    parser.add_argument("--json", nargs=2, metavar=("VARIANT", "FILE"), action="append", default=[])
    parser.add_argument("--check", action="store_true", help="fail if a written file would change")
    args = parser.parse_args()
    try:
        descriptions = load_all(args.regs)
    except (MapError, KeyError, ValueError, yaml.YAMLError) as error:
        print(f"regmap: {error}", file=sys.stderr)
        return 1
    outputs = []
    if args.sv:
        outputs.append((args.sv, sv_package(descriptions)))
    if args.rst:
        outputs.append((args.rst, rst_tables(descriptions)))
    for variant, path in args.json:
        if variant not in VARIANTS:
            print(f"regmap: unknown variant {variant}", file=sys.stderr)
            return 1
        outputs.append((path, map_json(descriptions, variant)))
    stale = []
    for path, text in outputs:
        path = pathlib.Path(path)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    if stale:
        print("regmap: out of date: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
