#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path

# source locations change with the checkout and the line numbers, not with the netlist
IGNORED_ATTRIBUTES = {"src"}


class NetlistError(Exception):
    pass


def load_module(path, top):
    path = Path(path)
    try:
        modules = json.loads(path.read_text())["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise NetlistError(f"{path}: cannot read a yosys JSON netlist ({error})")
    if top is None:
        tops = [name for name, module in modules.items() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise NetlistError(f"{path}: {len(tops)} top modules, name one with --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    module = modules[top]
    for key in ("ports", "cells", "netnames"):
        if not isinstance(module.get(key), dict):
            raise NetlistError(f"{path}: module {top} has no {key}")
    return module


def attributes(entry):
    return sorted((name, value) for name, value in entry.get("attributes", {}).items()
                  if name not in IGNORED_ATTRIBUTES)


def canonical(module):
    """The module as a list of entries in which every bit is named by the smallest of its net names, so
    the numbering of bits in the file does not matter."""
    labels = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = f"{name}[{index}]"
                if bit not in labels or label < labels[bit]:
                    labels[bit] = label

    # bits without a net name take the first cell pin that reaches them
    for name in sorted(module["cells"]):
        for port in sorted(module["cells"][name]["connections"]):
            for index, bit in enumerate(module["cells"][name]["connections"][port]):
                if isinstance(bit, int) and bit not in labels:
                    labels[bit] = f"{name}.{port}[{index}]"

    def signal(bits):
        return [labels[bit] if isinstance(bit, int) else bit for bit in bits]

    entries = []
    for name, port in sorted(module["ports"].items()):
        entries.append(["port", name, port["direction"], signal(port["bits"])])
    for name, cell in sorted(module["cells"].items()):
        entries.append(["cell", name, cell["type"], sorted(cell.get("parameters", {}).items()), attributes(cell),
                        sorted((pin, signal(bits)) for pin, bits in cell["connections"].items())])
    return entries


def digest(entries):
    text = json.dumps(entries, separators=(",", ":"))
    return hashlib.sha256(text.encode()).hexdigest()


def differences(first, second, limit=10):
    keyed = [{(entry[0], entry[1]): entry for entry in entries} for entries in (first, second)]
    lines = []
    counts = [{} for _ in keyed]
    for count, entries in zip(counts, (first, second)):
        for entry in entries:
            if entry[0] == "cell":
                count[entry[2]] = count.get(entry[2], 0) + 1
    for kind in sorted(set(counts[0]) | set(counts[1])):
        if counts[0].get(kind, 0) != counts[1].get(kind, 0):
            lines.append(f"  {kind}: {counts[0].get(kind, 0)} cells, {counts[1].get(kind, 0)} in the second")
    for key in sorted(set(keyed[0]) | set(keyed[1])):
        if keyed[0].get(key) != keyed[1].get(key):
            where = "only in the first" if key not in keyed[1] else "only in the second" if key not in keyed[0] \
                else "differs"
            lines.append(f"  {key[0]} {key[1]}: {where}")
    shown = limit + sum(1 for line in lines if " cells, " in line)
    return lines[:shown] + ([f"  and {len(lines) - shown} more"] if len(lines) > shown else [])


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="hash the cells, parameters, attributes and connections of one module of yosys JSON netlists; "
                    "with more than one netlist, fail unless every hash equals the first")
    parser.add_argument("--top", help="module to hash, by default the one marked top")
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args(argv)
    try:
        entries = [canonical(load_module(path, args.top)) for path in args.netlist]
    except NetlistError as error:
        print(f"netlist_hash: {error}", file=sys.stderr)
        return 2
    hashes = [digest(item) for item in entries]
    for path, value, item in zip(args.netlist, hashes, entries):
        cells = sum(1 for entry in item if entry[0] == "cell")
        print(f"{value}  {cells} cells  {path}")
    failed = False
    for path, value, item in zip(args.netlist[1:], hashes[1:], entries[1:]):
        if value != hashes[0]:
            failed = True
            print(f"FAIL: {path} differs from {args.netlist[0]}")
            print("\n".join(differences(entries[0], item)))
    if len(hashes) > 1 and not failed:
        print(f"pass: {len(hashes)} netlists are the same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
