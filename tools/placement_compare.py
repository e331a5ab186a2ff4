#!/usr/bin/env python3
"""Compares the placement of the shell cells in two routed netlists and fails on any difference."""
import argparse
import json
import sys

from shell_lock import VARIANT_PREFIX, LockError, is_routed, load_module, shell_placement


def compare(first, second):
    moved = sorted((key, first[key], second[key]) for key in first.keys() & second.keys() if first[key] != second[key])
    return moved, sorted(first.keys() - second.keys()), sorted(second.keys() - first.keys())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="routed JSON written by nextpnr-ecp5")
    parser.add_argument("second", help="routed JSON written by nextpnr-ecp5")
    parser.add_argument("--prefix", default="", help="prefix of every cell name in a linked netlist")
    parser.add_argument("--second-prefix", help="prefix in the second netlist, if it differs")
    parser.add_argument("--variant-prefix", default=VARIANT_PREFIX)
    parser.add_argument("--limit", type=int, default=200, help="differences listed of each kind")
    parser.add_argument("--placed", action="store_true", help="accept netlists that are placed but not routed")
    args = parser.parse_args()
    try:
        modules = [load_module(path) for path in (args.first, args.second)]
        for path, module in zip((args.first, args.second), modules):
            if not args.placed and not is_routed(module):
                raise LockError(f"{path} is not routed")
        first = shell_placement(modules[0].get("cells", {}), args.prefix, args.variant_prefix)
        second_prefix = args.prefix if args.second_prefix is None else args.second_prefix
        second = shell_placement(modules[1].get("cells", {}), second_prefix, args.variant_prefix)
    except (LockError, OSError, json.JSONDecodeError) as error:
        print(f"placement_compare: {error}", file=sys.stderr)
        return 1
    if args.prefix != second_prefix:
        strip = lambda placement, prefix: {key.replace(prefix, "", 1) if prefix else key: bel for key, bel in placement.items()}
        first, second = strip(first, args.prefix), strip(second, second_prefix)
    moved, missing, added = compare(first, second)
    for key, old, new in moved[:args.limit]:
        print(f"moved {key}: {old} -> {new}")
    for key in missing[:args.limit]:
        print(f"only in {args.first}: {key}")
    for key in added[:args.limit]:
        print(f"only in {args.second}: {key}")
    same = len(first) - len(moved) - len(missing)
    print(f"placement_compare: {len(first)} and {len(second)} shell cells, {same} on the same BEL, "
          f"{len(moved)} moved, {len(missing)} only in the first, {len(added)} only in the second")
    return 1 if moved or missing or added else 0


if __name__ == "__main__":
    sys.exit(main())
