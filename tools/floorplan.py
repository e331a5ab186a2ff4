#!/usr/bin/env python3
"""Placement regions of the shell and the variant for nextpnr-ecp5, and their resource arithmetic."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

PARTS = ("shell", "waveform", "pulse")
VARIANT_PREFIX = "core."


class FloorplanError(Exception):
    pass


def read_regions(path):
    regions = {}
    rules = []
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith("#")]
    reader = csv.DictReader([line for _, line in lines])
    expected = ["region", "part", "x0", "y0", "x1", "y1", "patterns"]
    if reader.fieldnames != expected:
        raise FloorplanError(f"{path}: header must be {','.join(expected)}")
    for (number, _), row in zip(lines[1:], reader):
        where = f"{path}:{number}"
        if None in row or any(row[key] is None for key in expected):
            raise FloorplanError(f"{where}: expected {len(expected)} fields")
        name, part = row["region"].strip(), row["part"].strip()
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name):
            raise FloorplanError(f"{where}: bad region name {name!r}")
        if part not in PARTS:
            raise FloorplanError(f"{where}: part must be one of {', '.join(PARTS)}")
        patterns = row["patterns"].split()
        for pattern in patterns:
            try:
                re.compile(pattern)
            except re.error as error:
                raise FloorplanError(f"{where}: pattern {pattern!r}: {error}") from None
        corners = [row[key].strip() for key in ("x0", "y0", "x1", "y1")]
        rect = None
        if any(corners):
            try:
                x0, y0, x1, y1 = (int(corner) for corner in corners)
            except ValueError:
                raise FloorplanError(f"{where}: corners must be integers") from None
            if x0 > x1 or y0 > y1 or min(x0, y0) < 0:
                raise FloorplanError(f"{where}: empty or negative rectangle")
            rect = [x0, y0, x1, y1]
        elif not patterns:
            raise FloorplanError(f"{where}: a row needs a rectangle or a pattern")
        region = regions.get(name)
        if region is None:
            if not patterns:
                raise FloorplanError(f"{where}: the first row of region {name} needs a pattern")
            region = regions[name] = {"name": name, "part": part, "rects": [], "patterns": []}
        elif region["part"] != part:
            raise FloorplanError(f"{where}: region {name} is already {region['part']}")
        if rect:
            region["rects"].append(rect)
        region["patterns"] += patterns
        rules += [(name, pattern) for pattern in patterns]
    if not regions:
        raise FloorplanError(f"{path}: no region")
    for region in regions.values():
        if not region["rects"]:
            raise FloorplanError(f"{path}: region {region['name']} has no rectangle")
    return list(regions.values()), rules


def select(table, variant):
    """The shell regions with those of one image, or the shell regions alone for variant shell."""
    regions, rules = table
    if variant not in PARTS:
        raise FloorplanError("variant must be waveform, pulse or shell")
    chosen = [region for region in regions if region["part"] in ("shell", variant)]
    names = {region["name"] for region in chosen}
    return chosen, [rule for rule in rules if rule[0] in names]


# Runs inside nextpnr-ecp5 with ctx, REGIONS, RULES and SETTINGS defined. Packed cells keep
# their netlist names, except the carry feed cells that the packer adds to every chain
# ($nextpnr_CCU2C_*), which follow the region of the chain they feed.
NEXTPNR_CODE = r'''
import collections
import json
import os
import random
import re

SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
PLACED_TYPES = set(SITE_TYPES) | {"ALU54B"}


def floorplan():
    if SETTINGS["mode"] == "check":
        ctx.pack()

    def inside(rects, x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)

    # sites
    device = dict.fromkeys(SITE_TYPES, 0)
    sites = {region["name"]: dict.fromkeys(SITE_TYPES, 0) for region in REGIONS}
    extra = collections.defaultdict(list)
    region_bels = collections.defaultdict(list)
    site_list = {"DP16KD": [], "MULT18X18D": []}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in SITE_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        device[kind] += 1
        if kind in site_list:
            site_list[kind].append([location.x, location.y])
        for region in REGIONS:
            if inside(region["rects"], location.x, location.y):
                sites[region["name"]][kind] += 1
                region_bels[region["name"]].append(bel)
                if not inside(region["rects"][:1], location.x, location.y):
                    extra[region["name"]].append(bel)
    summary = {"device": device, "regions": [], "errors": [], "mode": SETTINGS["mode"], "site_list": site_list}
    if SETTINGS["mode"] == "sites":
        for region in REGIONS:
            summary["regions"].append(dict(region, sites=sites[region["name"]]))
        return summary

    # cells
    prefix = SETTINGS["prefix"]
    compiled = [(region, pattern, re.compile(pattern)) for region, pattern in RULES]
    hits = collections.Counter()
    home = {}
    unplaced = collections.Counter()
    feeds = []
    for name, cell in ctx.cells:
        if cell.type not in PLACED_TYPES:
            unplaced[cell.type] += 1
            continue
        if name.startswith("$nextpnr_CCU2C"):
            feeds.append((name, cell))
            continue
        local = name[len(prefix):] if prefix and name.startswith(prefix) else name
        for region, pattern, expression in compiled:
            if expression.match(local):
                home[name] = region
                hits[(region, pattern)] += 1
                break

    def value(mapping, wanted):
        for key, item in mapping:
            if key == wanted:
                return str(item)
        return None

    def ports(cell):
        iterator = iter(cell.ports)
        while True:
            try:
                yield next(iterator)
            except StopIteration:
                return

    def neighbours(cell):
        for port_name, port in ports(cell):
            if port_name not in ("FCI", "FCO") or port.net is None:
                continue
            net = port.net
            if net.driver.cell is not None:
                yield net.driver.cell.name
            users = iter(net.users)
            while True:
                try:
                    yield next(users).cell.name
                except StopIteration:
                    break

    for _ in range(3):
        for name, cell in feeds:
            if name not in home:
                for other in neighbours(cell):
                    if other in home:
                        home[name] = home[other]
                        break

    # a feed cell in no region belongs to the part of its chain
    chained = collections.defaultdict(list)
    for name, cell in feeds:
        base = name.rpartition("$CCU2_COMB")[0]
        chained[base] += [other for other in neighbours(cell) if not other.startswith("$nextpnr_CCU2C")]
    owner = {}
    for name, cell in feeds:
        if name not in home:
            home[name] = None
            owner[name] = (chained[name.rpartition("$CCU2_COMB")[0]] or [name])[0]

    # The packer joins a flip-flop to the LUT at its data input, and a pair must lie in one region.
    # A plain LUT whose data loads all lie in one other region takes that region.
    followed = 0
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB" or name.startswith("$nextpnr_CCU2C"):
            continue
        nets = {port_name: port.net for port_name, port in ports(cell)}
        if "FCI" in nets or "FCO" in nets or "WAD0" in nets:
            continue
        net = nets.get("F")
        if net is None:
            continue
        loads = set()
        users = iter(net.users)
        while True:
            try:
                user = next(users)
            except StopIteration:
                break
            if user.cell is not None and user.cell.type == "TRELLIS_FF" and str(user.port) == "DI":
                loads.add(home.get(user.cell.name))
        if len(loads) == 1 and None not in loads and loads != {home.get(name)}:
            home[name] = loads.pop()
            followed += 1

    # A flip-flop fed by a carry or RAM LUT joins the cluster of the chain or RAM, so it takes their region.
    # No placer legalises a cluster whose cells lie in two regions, and the heap placer retries it without end.
    joined = 0
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or name not in home:
            continue
        net = {port_name: port.net for port_name, port in ports(cell)}.get("DI")
        if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
            continue
        driver = net.driver.cell
        if value(driver.params, "MODE") in ("CCU2", "DPRAM") and home.get(driver.name) != home[name]:
            home[name] = home.get(driver.name)
            joined += 1
    summary["followed"] = followed
    summary["joined"] = joined
    summary["home"] = {name: region for name, region in home.items() if region is not None}
    print("floorplan: {} LUTs take the region of the flip-flops at their output".format(followed))
    print("floorplan: {} flip-flops take the region of the carry chain or RAM at their input".format(joined))

    # regions
    for region in REGIONS:
        x0, y0, x1, y1 = region["rects"][0]
        ctx.createRectangularRegion(region["name"], x0, y0, x1, y1)
        for bel in extra[region["name"]]:
            ctx.addBelToRegion(region["name"], bel)
    cells = {region["name"]: dict.fromkeys(SITE_TYPES, 0) for region in REGIONS}
    members = collections.defaultdict(list)
    for name, cell in ctx.cells:
        region = home.get(name)
        if region is None:
            continue
        ctx.constrainCellToRegion(name, region)
        members[region].append((name, cell))
        if cell.type in cells[region]:
            cells[region][cell.type] += 1

    # The static placer solves without the regions and only its legaliser tests them, so a
    # few logic cells of every region are bound weakly at random sites inside it, where they
    # hold the rest near the region until the refinement moves them.
    if SETTINGS["anchors"] and SETTINGS["mode"] == "place":
        generator = random.Random(1)
        anchored = 0
        for region in REGIONS:
            free = [bel for bel in region_bels[region["name"]] if ctx.getBelType(bel) == "TRELLIS_COMB" and ctx.checkBelAvail(bel)]
            generator.shuffle(free)
            loose = [(name, cell) for name, cell in members[region["name"]]
                     if cell.type == "TRELLIS_COMB" and cell.bel is None and "$" not in name]
            for name, cell in generator.sample(loose, int(len(loose) * SETTINGS["anchors"])):
                while free:
                    bel = free.pop()
                    ctx.bindBel(bel, cell, STRENGTH_WEAK)
                    if ctx.isBelLocationValid(bel, False):
                        anchored += 1
                        break
                    ctx.unbindBel(bel)
        summary["anchored"] = anchored
        print("floorplan: {} cells bound weakly inside their regions".format(anchored))

    # report
    loose = collections.Counter()
    samples = []
    for name, cell in ctx.cells:
        if cell.type in PLACED_TYPES and home.get(name) is None:
            named = owner.get(name, name)
            local = named[len(prefix):] if prefix and named.startswith(prefix) else named
            part = "variant" if local.startswith(SETTINGS["variant_prefix"]) else "shell"
            loose[part] += 1
            if part == "shell":
                samples.append(name)
    for region in REGIONS:
        for pattern in region["patterns"]:
            if hits[(region["name"], pattern)] == 0:
                summary["errors"].append(f"region {region['name']}: pattern {pattern} matches no cell")
        have, need = sites[region["name"]], cells[region["name"]]
        fill = {}
        for kind in SITE_TYPES:
            if need[kind] > have[kind]:
                summary["errors"].append(f"region {region['name']}: {need[kind]} {kind} cells for {have[kind]} sites")
            if have[kind]:
                fill[kind] = round(need[kind] / have[kind], 4)
        for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            if fill.get(kind, 0) > SETTINGS["max_fill"]:
                summary["errors"].append(f"region {region['name']}: {kind} fill {fill[kind]:.0%} above {SETTINGS['max_fill']:.0%}")
        summary["regions"].append(dict(region, sites=have, cells=need, fill=fill,
                                       hits={pattern: hits[(region["name"], pattern)] for pattern in region["patterns"]}))
    samples.sort()
    summary["unassigned"] = {"shell": loose["shell"], "variant": loose["variant"], "shell_samples": samples[:SETTINGS["samples"]]}
    summary["not_constrained_types"] = dict(unplaced)
    return summary


def floorplan_main():
    summary = floorplan()
    target = os.environ.get("FLOORPLAN_SUMMARY") or SETTINGS.get("summary")
    if target:
        with open(target, "w") as handle:
            json.dump(summary, handle, indent=1)
    for region in summary["regions"]:
        fill = region.get("fill", {})
        print("floorplan: {:16s} {:8s} comb {:6d} of {:6d} ({:4.0%})  ff {:6d} of {:6d}  ebr {:3d} of {:3d}  mult {:3d} of {:3d}".format(
            region["name"], region["part"], region.get("cells", {}).get("TRELLIS_COMB", 0), region["sites"]["TRELLIS_COMB"],
            fill.get("TRELLIS_COMB", 0), region.get("cells", {}).get("TRELLIS_FF", 0), region["sites"]["TRELLIS_FF"],
            region.get("cells", {}).get("DP16KD", 0), region["sites"]["DP16KD"],
            region.get("cells", {}).get("MULT18X18D", 0), region["sites"]["MULT18X18D"]))
    if "unassigned" in summary:
        print("floorplan: cells in no region: {} shell, {} variant".format(summary["unassigned"]["shell"], summary["unassigned"]["variant"]))
        for name in summary["unassigned"]["shell_samples"]:
            print("floorplan: shell cell in no region: " + name)
    for error in summary["errors"]:
        print("floorplan: ERROR " + error)
    if summary["errors"]:
        raise RuntimeError("floorplan: {} errors".format(len(summary["errors"])))


floorplan_main()
'''


def script(table, variant, mode="place", prefix="", max_fill=0.70, summary=None, source="", samples=40, anchors=0.0):
    settings = {"mode": mode, "prefix": prefix, "max_fill": max_fill, "variant": variant, "anchors": anchors,
                "variant_prefix": VARIANT_PREFIX, "summary": str(summary) if summary else None, "samples": samples}
    header = f"# generated by tools/floorplan.py from {source or 'a region table'} for the {variant} image; do not edit\n"
    regions, rules = table
    return header + f"REGIONS = {regions!r}\nRULES = {rules!r}\nSETTINGS = {settings!r}\n" + NEXTPNR_CODE


def budget(summary, reserve, overrun, max_fill):
    """Sites left outside the shell regions against the variant part that must fit there."""
    shell = [region for region in summary["regions"] if region["part"] == "shell"]
    outside = {kind: summary["device"][kind] - sum(region["sites"][kind] for region in shell)
               for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    need = {"TRELLIS_COMB": round(reserve["luts"] * overrun), "DP16KD": reserve["ebr"], "MULT18X18D": reserve["mult"]}
    rows, errors = [], []
    for kind, label in (("TRELLIS_COMB", "LUT4"), ("DP16KD", "EBR"), ("MULT18X18D", "MULT18X18D")):
        limit = outside[kind] * (max_fill if kind == "TRELLIS_COMB" else 1.0)
        rows.append((label, summary["device"][kind], summary["device"][kind] - outside[kind], outside[kind], need[kind],
                     need[kind] / outside[kind] if outside[kind] else float("inf")))
        if need[kind] > limit:
            errors.append(f"{label}: the variant needs {need[kind]}, the sites outside the shell regions hold "
                          f"{outside[kind]}" + (f" ({max_fill:.0%} fill: {int(limit)})" if kind == "TRELLIS_COMB" else ""))
    return rows, errors


def channel_groups(summary, mult=6, ebr=5, beside=3, halves=((2, 62), (64, 124))):
    """Whole channel groups of each half outside the shell regions.

    The multiplier sites of each DSP row and half are taken in runs of `mult` from the outer edge.
    A run is a whole group when none of its sites, none of the tiles within `beside` rows of its DSP
    row over its columns, and at least `ebr` block RAM sites of the next EBR row below over the same
    columns lie in a shell region. Each EBR row serves the DSP row above it, so no site is counted twice.
    """
    rects = [rect for region in summary["regions"] if region["part"] == "shell" for rect in region["rects"]]

    def taken(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)

    sites = summary.get("site_list")
    if not sites or not sites.get("MULT18X18D") or not sites.get("DP16KD"):
        raise FloorplanError("the summary has no list of multiplier and block RAM sites")
    dsp_rows = sorted({y for _, y in sites["MULT18X18D"]})
    ebr_rows = sorted({y for _, y in sites["DP16KD"]})
    result = []
    for number, (low, high) in enumerate(halves):
        whole, total, lost = 0, 0, []
        for row in dsp_rows:
            columns = sorted(x for x, y in sites["MULT18X18D"] if y == row and low <= x <= high)
            if number == 1:
                columns.reverse()
            below = [y for y in ebr_rows if y > row]
            for start in range(0, len(columns) - mult + 1, mult):
                run = sorted(columns[start:start + mult])
                first, last = run[0], run[-1]
                total += 1
                reasons = []
                if any(taken(x, row) for x in run):
                    reasons.append("multipliers")
                if any(taken(x, y) for x in range(first, last + 1) for y in range(row - beside, row + beside + 1)):
                    reasons.append("slices")
                free = [x for x, y in sites["DP16KD"] if below and y == below[0] and first <= x <= last and not taken(x, y)]
                if len(free) < ebr:
                    reasons.append(f"{len(free)} EBR")
                if reasons:
                    lost.append(f"x {first}-{last} y {row} ({', '.join(reasons)})")
                else:
                    whole += 1
        result.append({"half": ("left", "right")[number], "columns": [low, high], "whole": whole, "total": total,
                       "lost": lost})
    return result


def rst_table(summary, budget_rows, groups=None):
    def rects(region):
        return ", ".join(f"{x0}-{x1} x {y0}-{y1}" for x0, y0, x1, y1 in region["rects"])

    lines = [".. generated by tools/floorplan.py from constraints/regions.csv and the device; do not edit", "",
             ".. table:: Regions and their sites", ""]
    header = ("Region", "Part", "Tiles (x by y)", "LUT4", "FF", "EBR", "MULT18X18D")
    body = [(region["name"], region["part"], rects(region), f"{region['sites']['TRELLIS_COMB']:,}",
             f"{region['sites']['TRELLIS_FF']:,}", region["sites"]["DP16KD"], region["sites"]["MULT18X18D"])
            for region in summary["regions"]]
    lines += grid(header, body)
    lines += ["", ".. table:: Sites outside the shell regions against the pulse image's variant part", ""]
    header = ("Resource", "Device", "In shell regions", "Outside", "Variant part", "Fill outside")
    body = [(label, f"{device:,}", f"{taken:,}", f"{outside:,}", f"{need:,}", f"{fill:.0%}")
            for label, device, taken, outside, need, fill in budget_rows]
    lines += grid(header, body)
    if groups:
        lines += ["", ".. table:: Whole channel groups outside the shell regions", ""]
        header = ("Half", "Columns (x)", "Groups", "Whole", "Lost to the shell regions")
        body = [(group["half"], f"{group['columns'][0]}-{group['columns'][1]}", group["total"], group["whole"],
                 "; ".join(group["lost"]) or "none") for group in groups]
        lines += grid(header, body)
    return "\n".join(lines) + "\n"


def load_placed(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise FloorplanError(f"{path}: expected one top module")
    return next(iter(modules.values())).get("cells", {})


def verify(table, cells, prefix="", homes=None):
    """Cells of a placed netlist that lie outside the region their name gives them, or the region that
    the region script gave them (homes)."""
    regions, rules = table
    rects = {region["name"]: region["rects"] for region in regions}
    compiled = [(region, re.compile(pattern)) for region, pattern in rules]
    home = {}
    if homes is not None:
        unknown = sorted(set(homes.values()) - set(rects))
        if unknown:
            raise FloorplanError(f"the region script used regions that the table does not have: {', '.join(unknown)}")
        missing = sorted(set(homes) - set(cells))
        if missing:
            raise FloorplanError(f"{len(missing)} cells of the region script are not in the netlist, such as {missing[0]}")
        home = dict(homes)
    for name in cells if homes is None else ():
        local = name[len(prefix):] if prefix and name.startswith(prefix) else name
        for region, expression in compiled:
            if expression.match(local):
                home[name] = region
                break

    # carry feed cells take the region of the chain they feed
    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if port not in ("FCI", "FCO"):
                continue
            for bit in bits:
                (drivers if port == "FCO" else users).setdefault(bit, []).append(name)
    for _ in range(3 if homes is None else 0):
        for name, cell in cells.items():
            if name.startswith("$nextpnr_CCU2C") and name not in home:
                for bit in cell.get("connections", {}).get("FCO", []):
                    for other in users.get(bit, []):
                        if other in home:
                            home[name] = home[other]
    checked, outside = 0, []
    for name, region in home.items():
        if cells[name]["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
            continue
        bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise FloorplanError(f"cell {name} is not placed")
        x, y = int(match.group(1)), int(match.group(2))
        checked += 1
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects[region]):
            outside.append((name, region, bel))
    return checked, outside


def grid(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    out = [rule, "   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return out + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make_script = commands.add_parser("script", help="write the nextpnr script that applies the regions")
    make_script.add_argument("regions", help="region table (CSV)")
    make_script.add_argument("--variant", required=True)
    make_script.add_argument("--mode", choices=("place", "check", "sites"), default="place",
                             help="place: --pre-place script; check: --run script that packs first; sites: sites only")
    make_script.add_argument("--prefix", default="", help="prefix of every cell name in a linked netlist")
    make_script.add_argument("--max-fill", type=float, default=0.70)
    make_script.add_argument("--summary", help="JSON summary written by the script")
    make_script.add_argument("--anchors", type=float, default=0.0,
                             help="share of each region's logic cells bound weakly inside it before placement")
    make_script.add_argument("-o", "--output", required=True)

    check = commands.add_parser("budget", help="check the sites left outside the shell regions")
    check.add_argument("summary", help="summary written by the script")
    check.add_argument("--reserve-luts", type=int, required=True)
    check.add_argument("--reserve-ebr", type=int, required=True)
    check.add_argument("--reserve-mult", type=int, required=True)
    check.add_argument("--overrun", type=float, default=1.0, help="LUT4 synthesized over estimated")
    check.add_argument("--max-fill", type=float, default=0.70)
    check.add_argument("--groups", type=int, default=0, help="whole channel groups each half must keep")
    check.add_argument("--group-mult", type=int, default=6, help="multipliers of one channel group")
    check.add_argument("--group-ebr", type=int, default=5, help="block RAMs of one channel group")
    check.add_argument("--beside", type=int, default=3, help="rows of slices beside a group's multipliers")
    check.add_argument("--rst", help="write the document table here")

    placed = commands.add_parser("verify", help="check that every constrained cell of a placed netlist is in its region")
    placed.add_argument("regions", help="region table (CSV)")
    placed.add_argument("placed", help="placed or routed JSON written by nextpnr-ecp5")
    placed.add_argument("--variant", required=True)
    placed.add_argument("--prefix", default="")
    placed.add_argument("--homes", help="summary of the region script; its regions per cell are checked instead")
    args = parser.parse_args()

    try:
        if args.command == "script":
            table = select(read_regions(args.regions), args.variant)
            Path(args.output).write_text(script(table, args.variant, args.mode, args.prefix, args.max_fill,
                                                args.summary, source=args.regions, anchors=args.anchors))
            return 0
        if args.command == "verify":
            table = select(read_regions(args.regions), args.variant)
            homes = None
            if args.homes:
                with open(args.homes) as handle:
                    homes = json.load(handle)["home"]
            checked, outside = verify(table, load_placed(args.placed), args.prefix, homes)
            for name, region, bel in outside[:50]:
                print(f"floorplan: ERROR {name} at {bel} is outside region {region}")
            print(f"floorplan: {checked} constrained cells, {len(outside)} outside their region")
            return 1 if outside or not checked else 0
        with open(args.summary) as handle:
            summary = json.load(handle)
        if summary["errors"]:
            raise FloorplanError(f"{args.summary}: the region check failed: " + "; ".join(summary["errors"]))
        reserve = {"luts": args.reserve_luts, "ebr": args.reserve_ebr, "mult": args.reserve_mult}
        rows, errors = budget(summary, reserve, args.overrun, args.max_fill)
        for label, device, taken, outside, need, fill in rows:
            print(f"{label:10s} device {device:6,}  shell regions {taken:6,}  outside {outside:6,}  variant {need:6,}  ({fill:.0%})")
        groups = None
        if args.groups:
            groups = channel_groups(summary, args.group_mult, args.group_ebr, args.beside)
            for group in groups:
                print(f"channel groups, {group['half']} half: {group['whole']} of {group['total']} whole")
                for lost in group["lost"]:
                    print(f"  lost: {lost}")
                if group["whole"] < args.groups:
                    errors.append(f"the {group['half']} half keeps {group['whole']} whole channel groups outside the "
                                  f"shell regions, fewer than {args.groups}")
        if args.rst:
            Path(args.rst).write_text(rst_table(summary, rows, groups))
        for error in errors:
            print(f"floorplan: ERROR {error}")
        return 1 if errors else 0
    except (FloorplanError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
