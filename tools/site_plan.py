#!/usr/bin/env python3
"""Site plan of the variant core's block RAMs and multipliers, the landing tiles of its ports, and their checks."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import FloorplanError, read_regions  # noqa: E402
from shell_lock import LockError, read_lock  # noqa: E402

BLOCK_TYPES = ("MULT18X18D", "DP16KD")
IMAGES = ("waveform", "pulse")
SIDES = ("left", "right")
VARIANT_PREFIX = "core."
CHANNELS = 16
GROUPS_PER_HALF = 8
GROUPS_HEADER = ["unit", "image", "type", "count", "place", "pattern"]
PLAN_HEADER = "cell,bel"
LANDING_HEADER = "port,bits,x,y"

# channels of a side from the top of the die down, in the order their lanes enter it
LANE_ORDER = {"left": (6, 5, 4, 3, 2, 1, 0, 7), "right": (14, 13, 12, 11, 10, 9, 8, 15)}

# port groups of variant_core and the unit beside which their registers land
LANDING = (
    ("channel", ("samples", "crossing", "above")),
    ("page", ("sys_rst", "vpg_valid", "vpg_write", "vpg_addr", "vpg_wdata", "vpg_tag", "vpg_ready", "vpg_error",
              "vpg_rdata", "vpg_answer_tag", "armed_sys", "abort", "drained")),
    ("stream", ("proc_rst", "run", "armed_proc", "timestamp_l", "timestamp_r", "prod_req", "prod_req_words",
                "prod_grant", "prod_refuse", "prod_valid", "prod_data", "prod_ready", "prod_abort")),
)
LANDING_UNITS = {"page": ("page",), "stream": ("builder", "merge")}
NOT_LANDED = ("proc_clk", "sys_clk", "ident_variant", "ident_golden", "ident_build")


class PlanError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table_lines(path):
    with open(path, newline="") as handle:
        return [(number, line) for number, line in enumerate(handle, 1) if line.strip() and not line.startswith("#")]


# device grid

GRID_CODE = r'''
import json

sites, logic = [], set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        sites.append([str(bel), kind, location.x, location.y])
    elif kind == "TRELLIS_COMB":
        logic.add((location.x, location.y))
with open(GRID, "w") as handle:
    json.dump({"sites": sorted(sites), "logic": sorted(logic)}, handle)
print("site plan: {} block sites, {} logic tiles written to {}".format(len(sites), len(logic), GRID))
'''


class Grid:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            self.sites = {bel: (kind, x, y) for bel, kind, x, y in data["sites"]}
            self.logic = {(x, y) for x, y in data["logic"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise PlanError(f"{path}: not a site grid ({error})") from None
        kinds = {kind for kind, _, _ in self.sites.values()}
        if kinds != set(BLOCK_TYPES) or not self.logic:
            raise PlanError(f"{path}: the grid lacks block or logic sites")
        columns = [x for x, _ in self.logic]
        self.centre = (min(columns) + max(columns)) / 2
        self.rows = {kind: sorted({y for other, _, y in self.sites.values() if other == kind}) for kind in BLOCK_TYPES}

    def half(self, x):
        if x < self.centre:
            return "left"
        if x > self.centre:
            return "right"
        return None

    def of_kind(self, kind):
        return sorted(((bel, x, y) for bel, (other, x, y) in self.sites.items() if other == kind),
                      key=lambda site: (site[2], site[1]))


class Shell:
    def __init__(self, path):
        try:
            regions, _ = read_regions(path)
        except (FloorplanError, OSError) as error:
            raise PlanError(str(error)) from None
        self.regions = [(region["name"], region["rects"]) for region in regions if region["part"] == "shell"]
        if not self.regions:
            raise PlanError(f"{path}: no shell region")

    def at(self, x, y):
        for name, rects in self.regions:
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects):
                return name
        return None

    def holds(self, x, y):
        """The shell region that holds a block site, or whose rows lie above and below it."""
        inside = self.at(x, y)
        if inside:
            return inside
        above, below = self.at(x, y - 1), self.at(x, y + 1)
        if above and below:
            return above if above == below else f"{above} and {below}"
        return None


def locked_sites(path, grid):
    if not path:
        return {}
    try:
        lock = read_lock(path)
    except (LockError, OSError) as error:
        raise PlanError(str(error)) from None
    return {bel: key for key, bel in lock.items() if bel in grid.sites}


# site groups

def read_groups(path):
    lines = table_lines(path)
    reader = csv.DictReader([line for _, line in lines])
    if reader.fieldnames != GROUPS_HEADER:
        raise PlanError(f"{path}: header must be {','.join(GROUPS_HEADER)}")
    rows = []
    for (number, _), row in zip(lines[1:], reader):
        where = f"{path}:{number}"
        if None in row or any(row[key] is None for key in GROUPS_HEADER):
            raise PlanError(f"{where}: expected {len(GROUPS_HEADER)} fields")
        unit, image, kind, place, pattern = (row[key].strip() for key in ("unit", "image", "type", "place", "pattern"))
        if not re.fullmatch(r"[a-z][a-z0-9_]*", unit):
            raise PlanError(f"{where}: bad unit name {unit!r}")
        if image not in IMAGES:
            raise PlanError(f"{where}: image must be waveform or pulse")
        if not row["count"].strip().isdigit():
            raise PlanError(f"{where}: count must be a whole number")
        count = int(row["count"])
        if kind not in BLOCK_TYPES + ("",) or (kind == "") != (count == 0):
            raise PlanError(f"{where}: a unit with blocks names DP16KD or MULT18X18D, one without names no type")
        if place == "side":
            tile = None
        else:
            try:
                tile = tuple(int(value) for value in place.split())
            except ValueError:
                tile = ()
            if len(tile) != 2:
                raise PlanError(f"{where}: place must be side or a tile x y")
        if (tile is None) != ("{channel}" in pattern):
            raise PlanError(f"{where}: the pattern of a side group names {{channel}}, no other does")
        try:
            re.compile(pattern.replace("{channel}", "0"))
        except re.error as error:
            raise PlanError(f"{where}: pattern {pattern!r}: {error}") from None
        rows.append({"unit": unit, "image": image, "type": kind, "count": count, "tile": tile,
                     "pattern": pattern, "where": where})
    for image in IMAGES:
        if not any(row["image"] == image for row in rows):
            raise PlanError(f"{path}: no row for the {image} image")
    return rows


def matchers(groups, image):
    found = []
    for row in groups:
        if row["image"] != image:
            continue
        if row["tile"] is None:
            found += [(row, channel, re.compile(row["pattern"].replace("{channel}", str(channel))))
                      for channel in range(CHANNELS)]
        else:
            found.append((row, None, re.compile(row["pattern"])))
    return found


def classify(name, rules):
    for row, channel, expression in rules:
        if expression.match(name):
            return row, channel
    return None, None


def side_of(channel):
    return SIDES[channel // (CHANNELS // 2)]


def channel_needs(groups, image):
    need = dict.fromkeys(BLOCK_TYPES, 0)
    for row in groups:
        if row["image"] == image and row["tile"] is None and row["count"]:
            need[row["type"]] += row["count"]
    return need


# anchors and capacity

def central_sites(grid, shell, groups):
    """Sites nearest to the tile of every unit placed beside its logic, in either image."""
    reserved = {}
    for image in IMAGES:
        used = set()
        for row in groups:
            if row["image"] != image or row["tile"] is None or not row["count"]:
                continue
            pool = sorted((site for site in grid.of_kind(row["type"])
                           if site[0] not in used and not shell.holds(site[1], site[2])),
                          key=lambda site: (distance(site[1], site[2], row["tile"]), site[1], site[2]))
            if len(pool) < row["count"]:
                raise PlanError(f"{row['unit']}: {row['count']} {row['type']} cells for {len(pool)} free sites")
            for site in pool[:row["count"]]:
                used.add(site[0])
                reserved[site[0]] = site
    return reserved


def channel_anchors(grid, shell, groups):
    """Tile of every channel group. The channels of a half share its block RAM rows outside the shell regions
    and the central units, each row taking whole groups while it can, and each channel takes the logic row
    beside the middle of its share."""
    anchors = {}
    reserved = central_sites(grid, shell, groups)
    need = max(channel_needs(groups, image)["DP16KD"] for image in IMAGES) or 1
    for side in SIDES:
        rows = {}
        for row in grid.rows["DP16KD"]:
            columns = sorted((x for bel, x, y in grid.of_kind("DP16KD") if y == row and grid.half(x) == side
                              and not shell.holds(x, y) and bel not in reserved), reverse=(side == "right"))
            if columns:
                rows[row] = columns
        if not rows:
            raise PlanError(f"the {side} half has no DP16KD site outside the shell regions")
        counts = dict.fromkeys(rows, 0)
        for _ in range(GROUPS_PER_HALF):
            whole = [row for row in rows if (counts[row] + 1) * need <= len(rows[row])] or list(rows)
            row = max(whole, key=lambda row: (len(rows[row]) / (counts[row] + 1), -row))
            counts[row] += 1
        places = []
        for row, columns in rows.items():
            share = len(columns) / counts[row] if counts[row] else 0
            for place in range(counts[row]):
                start = round(place * share)
                chunk = columns[start:max(round((place + 1) * share), start + 1)]
                places.append((round(sum(chunk) / len(chunk)), row - 1))
        for channel, (x, y) in zip(LANE_ORDER[side], places):
            if (x, y) not in grid.logic:
                x = min((other for other, line in grid.logic if line == y), key=lambda other: abs(other - x))
            anchors[channel] = (x, y)
    return anchors


def whole_groups(grid, shell, side, kind, per_group):
    """Channel groups that the free sites of a half hold. Multipliers count only in runs along one row,
    a run ending at a site held by a shell region, since a group of six spans 11 columns."""
    if per_group == 0:
        return None
    sites = [(x, y) for _, x, y in grid.of_kind(kind) if grid.half(x) == side]
    if kind == "DP16KD":
        return sum(1 for x, y in sites if not shell.holds(x, y)) // per_group
    total = 0
    for row in grid.rows[kind]:
        run = 0
        for x, _ in sorted(site for site in sites if site[1] == row):
            if shell.holds(x, row):
                total += run // per_group
                run = 0
            else:
                run += 1
        total += run // per_group
    return total


def capacity(grid, shell, groups, image):
    need = channel_needs(groups, image)
    result = {}
    for side in SIDES:
        counts = [whole_groups(grid, shell, side, kind, need[kind]) for kind in BLOCK_TYPES]
        counts = [count for count in counts if count is not None]
        result[side] = min(counts) if counts else None
    return need, result


def capacity_errors(grid, shell, groups):
    errors = []
    for image in IMAGES:
        need, halves = capacity(grid, shell, groups, image)
        for side, count in halves.items():
            if count is not None and count < GROUPS_PER_HALF:
                errors.append(f"the {side} half keeps {count} whole channel groups of the {image} image "
                              f"({need['MULT18X18D']} MULT18X18D and {need['DP16KD']} DP16KD each) outside the shell "
                              f"regions, {GROUPS_PER_HALF} are needed")
    return errors


# plan

def netlist_blocks(path, prefix=""):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"{path}: {error}") from None
    modules = [module for module in design.get("modules", {}).values() if module.get("cells")]
    tops = [module for module in modules if module.get("attributes", {}).get("top")] or modules
    if len(tops) != 1:
        raise PlanError(f"{path}: expected one top module")
    blocks = {}
    for name, cell in tops[0]["cells"].items():
        local = name[len(prefix):] if prefix and name.startswith(prefix) else name
        if cell["type"] in BLOCK_TYPES and local.startswith(VARIANT_PREFIX):
            blocks[name] = (local, cell["type"])
    return blocks


def members(groups, image, blocks):
    """Block cells of the image by group, against the counts of the table."""
    rules = matchers(groups, image)
    found, errors = {}, []
    hits = {id(row): 0 for row in groups}
    for name, (local, kind) in sorted(blocks.items()):
        row, channel = classify(local, rules)
        if row is None:
            errors.append(f"{kind} {name} matches no group and is left unplaced")
            continue
        hits[id(row)] += 1
        if row["count"] == 0:
            errors.append(f"{kind} {name} matches {row['unit']}, which has no block by {row['where']}")
        elif row["type"] != kind:
            errors.append(f"{kind} {name} matches the {row['type']} row of {row['unit']} at {row['where']}")
        else:
            found.setdefault((row["unit"], channel, row["type"]), []).append((row, name))
    for row in groups:
        if row["image"] != image or not row["count"]:
            continue
        if hits[id(row)] == 0:
            errors.append(f"{row['where']}: pattern {row['pattern']} matches no cell")
            continue
        for channel in (range(CHANNELS) if row["tile"] is None else (None,)):
            have = len([name for other, name in found.get((row["unit"], channel, row["type"]), []) if other is row])
            if have != row["count"]:
                label = row["unit"] + ("" if channel is None else f" of channel {channel}")
                errors.append(f"{row['where']}: {label} has {have} {row['type']} cells, the table gives {row['count']}")
    return found, errors


def distance(x, y, tile):
    return abs(x - tile[0]) + abs(y - tile[1])


def homes(rows, pool, anchors, need, whole):
    """Row of every channel: the nearest to its anchor, or with whole set the nearest that still holds
    all its sites. The anchors were spread over the block RAM rows already."""
    room = {row: sum(1 for site in pool if site[2] == row) for row in rows}
    home = {}
    for channel in sorted(anchors, key=lambda channel: (anchors[channel][1], anchors[channel][0])):
        order = sorted(rows, key=lambda row: (abs(row - anchors[channel][1]), row))
        home[channel] = next((row for row in order if room[row] >= need[channel] or not whole), order[0])
        room[home[channel]] -= need[channel]
    return home


def make_plan(grid, shell, taken, groups, image, blocks):
    found, errors = members(groups, image, blocks)
    if errors:
        raise PlanError("\n".join(errors))
    anchors = channel_anchors(grid, shell, groups)
    free = {kind: [(bel, x, y) for bel, x, y in grid.of_kind(kind) if bel not in taken and not shell.holds(x, y)]
            for kind in BLOCK_TYPES}
    plan = {}

    def settle(cells, sites):
        for (_, name), (bel, _, _) in zip(sorted(cells, key=lambda item: natural(item[1])),
                                          sorted(sites, key=lambda site: (site[2], site[1]))):
            plan[name] = bel

    # units beside their logic
    for row in groups:
        if row["image"] != image or row["tile"] is None or not row["count"]:
            continue
        cells = found[(row["unit"], None, row["type"])]
        pool = sorted(free[row["type"]], key=lambda site: (distance(site[1], site[2], row["tile"]), site[1], site[2]))
        if len(pool) < len(cells):
            raise PlanError(f"{row['unit']}: {len(cells)} {row['type']} cells for {len(pool)} free sites")
        settle(cells, pool[:len(cells)])
        for site in pool[:len(cells)]:
            free[row["type"]].remove(site)

    # Channel groups. The channels whose anchors are nearest to a row split its free sites into shares
    # in the order of their anchors, and each takes its nearest sites in its own share first, then one
    # site in turn from the rest of its half.
    for side in SIDES:
        channels = LANE_ORDER[side]
        for kind in BLOCK_TYPES:
            cells = {channel: [item for (_, other, other_kind), items in found.items()
                               if other == channel and other_kind == kind for item in items] for channel in channels}
            pool = [site for site in free[kind] if grid.half(site[1]) == side]
            need = {channel: len(cells[channel]) for channel in channels}
            home = homes(grid.rows[kind], pool, {channel: anchors[channel] for channel in channels}, need,
                         whole=(kind == "MULT18X18D"))
            chosen = {channel: [] for channel in channels}
            for row in grid.rows[kind]:
                sharing = sorted((channel for channel in channels if home[channel] == row and need[channel]),
                                 key=lambda channel: anchors[channel][0])
                sites = sorted((site for site in pool if site[2] == row), key=lambda site: site[1])
                for place, channel in enumerate(sharing):
                    share = sites[round(place * len(sites) / len(sharing)):round((place + 1) * len(sites) / len(sharing))]
                    share.sort(key=lambda site: (distance(site[1], site[2], anchors[channel]), site[1]))
                    chosen[channel] += share[:need[channel]]
            for channel in channels:
                for site in chosen[channel]:
                    pool.remove(site)
            turn = 0
            while any(len(chosen[channel]) < need[channel] for channel in channels):
                for channel in channels[turn:] + channels[:turn]:
                    if len(chosen[channel]) == need[channel]:
                        continue
                    if not pool:
                        raise PlanError(f"no free {kind} site is left in the {side} half for channel {channel}")
                    site = min(pool, key=lambda site: (distance(site[1], site[2], anchors[channel]), site[1], site[2]))
                    pool.remove(site)
                    chosen[channel].append(site)
                turn = (turn + 1) % len(channels)
            for channel in channels:
                for site in chosen[channel]:
                    free[kind].remove(site)
                settle(cells[channel], chosen[channel])
    return plan


def write_plan(plan, image, sources):
    lines = [f"# generated by tools/site_plan.py from {', '.join(sources)} for the {image} image; do not edit",
             PLAN_HEADER]
    lines += [f"{cell},{bel}" for cell, bel in sorted(plan.items(), key=lambda item: natural(item[0]))]
    return "\n".join(lines) + "\n"


def read_plan(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    body = [(number, line) for number, line in enumerate(lines, 1) if line and not line.startswith("#")]
    if not body or body[0][1] != PLAN_HEADER:
        raise PlanError(f"{path}: header must be {PLAN_HEADER}")
    plan = []
    cells = set()
    for number, line in body[1:]:
        cell, _, bel = line.rpartition(",")
        if not cell or not re.fullmatch(r"X\d+/Y\d+/\w+", bel):
            raise PlanError(f"{path}:{number}: expected cell,bel")
        if cell in cells:
            raise PlanError(f"{path}:{number}: {cell} is planned twice")
        cells.add(cell)
        plan.append((number, cell, bel))
    if not plan:
        raise PlanError(f"{path}: no cell")
    return plan


# landing tiles

def variant_ports(path):
    text = Path(path).read_text()
    match = re.search(r"^module variant_core\b.*?^\);", text, re.S | re.M)
    if not match:
        raise PlanError(f"{path}: no module variant_core")
    body = match.group(0)
    body = body[body.index(") (") + 3:] if ") (" in body else body
    ports = [(name, int(high) - int(low) + 1 if high else 1)
             for high, low, name in re.findall(r"(?:input|output)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body)]
    if not ports:
        raise PlanError(f"{path}: no port in variant_core")
    return ports


def unit_tiles(groups, units):
    tiles = {(row["tile"], row["unit"]) for row in groups if row["unit"] in units and row["tile"] is not None}
    if not tiles:
        raise PlanError(f"the site groups place none of {', '.join(units)}")
    if len({tile for tile, _ in tiles}) > 1:
        raise PlanError("the site groups place " + ", ".join(f"{unit} at {tile[0]} {tile[1]}" for tile, unit in sorted(tiles))
                        + ", which share their landing tile")
    return next(iter(tiles))[0]


def make_landing(grid, shell, groups, ports):
    anchors = channel_anchors(grid, shell, groups)
    widths = dict(ports)
    group_of = {port: group for group, names in LANDING for port in names}
    rows = []
    for name, width in ports:
        if name in NOT_LANDED:
            continue
        if name not in group_of:
            raise PlanError(f"port {name} of variant_core has no landing group")
    for group, names in LANDING:
        for name in names:
            if name not in widths:
                raise PlanError(f"landing group {group} names {name}, which variant_core does not have")
    for channel in range(CHANNELS):
        for name in LANDING[0][1]:
            width = widths[name] // CHANNELS
            if width * CHANNELS != widths[name]:
                raise PlanError(f"port {name} of {widths[name]} bits does not split into {CHANNELS} channels")
            low = channel * width
            bits = f"{low + width - 1}:{low}" if width > 1 else str(low)
            rows.append((name, bits) + anchors[channel])
    for group, names in LANDING[1:]:
        tile = unit_tiles(groups, LANDING_UNITS[group])
        if tile not in grid.logic:
            raise PlanError(f"the {group} tile {tile[0]} {tile[1]} is not a logic tile")
        for name in names:
            bits = f"{widths[name] - 1}:0" if widths[name] > 1 else "0"
            rows.append((name, bits) + tile)
    return rows


def write_landing(rows, sources):
    lines = [f"# generated by tools/site_plan.py from {', '.join(sources)}; do not edit", LANDING_HEADER]
    lines += [f"{port},{bits},{x},{y}" for port, bits, x, y in rows]
    return "\n".join(lines) + "\n"


def read_landing(path):
    body = table_lines(path)
    if not body or body[0][1].strip() != LANDING_HEADER:
        raise PlanError(f"{path}: header must be {LANDING_HEADER}")
    rows = []
    for number, line in body[1:]:
        fields = line.strip().split(",")
        if len(fields) != 4 or not re.fullmatch(r"\d+(:\d+)?", fields[1]) or not all(v.isdigit() for v in fields[2:]):
            raise PlanError(f"{path}:{number}: expected port,bits,x,y")
        rows.append((number, fields[0], fields[1], int(fields[2]), int(fields[3])))
    return rows


# check

def check(grid, shell, taken, groups, plans, landing=None, ports=None, expected_landing=None):
    errors = capacity_errors(grid, shell, groups)
    for image, path in plans:
        rules = matchers(groups, image)
        owners, counts = {}, {}
        try:
            planned = read_plan(path)
        except (PlanError, OSError) as error:
            errors.append(f"the {image} image has no plan: {error}")
            continue
        for number, cell, bel in planned:
            where = f"{path}:{number}"
            site = grid.sites.get(bel)
            if site is None:
                errors.append(f"{where}: {bel} is no DP16KD or MULT18X18D site of the device")
                continue
            kind, x, y = site
            row, channel = classify(cell, rules)
            if row is None or not row["count"]:
                errors.append(f"{where}: {cell} belongs to no group with blocks")
                continue
            if row["type"] != kind:
                errors.append(f"{where}: {cell} is {row['type']} by {row['where']}, {bel} is a {kind} site")
            if bel in owners:
                errors.append(f"{where}: {bel} is taken twice, by {owners[bel]} and {cell}")
            owners[bel] = cell
            if bel in taken:
                errors.append(f"{where}: {bel} is taken twice, by {cell} and the shell's {taken[bel]}")
            region = shell.holds(x, y)
            if region:
                errors.append(f"{where}: {bel} of {cell} lies in the shell region {region}")
            if channel is not None and grid.half(x) != side_of(channel):
                errors.append(f"{where}: {bel} of channel {channel} lies outside the {side_of(channel)} half")
            key = (id(row), channel)
            counts[key] = counts.get(key, 0) + 1
        for row in groups:
            if row["image"] != image or not row["count"]:
                continue
            for channel in (range(CHANNELS) if row["tile"] is None else (None,)):
                have = counts.get((id(row), channel), 0)
                if have != row["count"]:
                    label = row["unit"] + ("" if channel is None else f" of channel {channel}")
                    errors.append(f"{path}: {label} has {have} {row['type']} sites, {row['where']} gives {row['count']}")
    if landing:
        widths = dict(ports)
        seen = {}
        for number, port, bits, x, y in read_landing(landing):
            where = f"{landing}:{number}"
            if port not in widths or port in NOT_LANDED:
                errors.append(f"{where}: {port} is no landed port of variant_core")
                continue
            high, _, low = bits.partition(":")
            low = int(low or high)
            for bit in range(low, int(high) + 1):
                if bit >= widths[port] or (port, bit) in seen:
                    errors.append(f"{where}: {port}[{bit}] is out of range or landed twice")
                seen[(port, bit)] = (x, y)
            if (x, y) not in grid.logic:
                errors.append(f"{where}: {x} {y} is not a logic tile")
        for port, width in ports:
            if port not in NOT_LANDED:
                missing = [bit for bit in range(width) if (port, bit) not in seen]
                if missing:
                    errors.append(f"{landing}: {port}[{missing[0]}] and {len(missing) - 1} more bits have no landing tile")
        if expected_landing is not None:
            expected = {(port, bits): (x, y) for port, bits, x, y in expected_landing}
            current = {(port, bits): (x, y) for _, port, bits, x, y in read_landing(landing)}
            if expected != current:
                errors.append(f"{landing}: differs from the tiles of the present regions and groups; rewrite it")
    return errors


# placement

NEXTPNR_CODE = r'''
def site_plan():
    lines, errors = [], []

    def say(line):
        print(line)
        lines.append(line)

    def each(vector):
        iterator = iter(vector)
        while True:
            try:
                yield next(iterator)
            except StopIteration:
                return

    cells = {name: cell for name, cell in each(ctx.cells)}
    bound = 0
    for index, (name, bel) in enumerate(sorted(PLAN.items())):
        cell = cells.get(name)
        if cell is None:
            errors.append("planned cell " + name + " is not in the netlist")
            continue
        if not ctx.isValidBelForCellType(cell.type, bel):
            errors.append("cell " + name + " of type " + str(cell.type) + " cannot take " + bel)
            continue
        if cell.bel is not None:
            if str(cell.bel) != bel:
                errors.append("cell " + name + " is already at " + str(cell.bel) + ", planned at " + bel)
            continue
        if not ctx.checkBelAvail(bel):
            holder = ctx.getBoundBelCell(bel)
            errors.append("cell " + name + " cannot take " + bel + ", which holds " + (holder.name if holder else "a cell"))
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        # The static placer's legaliser rips up bound cells and binds them again weakly, so every
        # block is also confined to a region of its one site.
        region = "site_plan_" + str(index)
        ctx.createRectangularRegion(region, 0, 0, 0, 0)
        ctx.addBelToRegion(region, bel)
        ctx.constrainCellToRegion(name, region)
        bound += 1

    prefix = SETTINGS["prefix"] + SETTINGS["variant_prefix"]
    for name, cell in cells.items():
        if str(cell.type) in SETTINGS["types"] and name.startswith(prefix) and name not in PLAN:
            errors.append(str(cell.type) + " " + name + " has no planned site")

    say("site plan: {} cells bound of {} planned, {} errors".format(bound, len(PLAN), len(errors)))
    for error in errors[:50]:
        say("site plan: ERROR " + error)
    if SETTINGS["report"]:
        with open(SETTINGS["report"], "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if errors:
        raise RuntimeError("site plan: {} errors".format(len(errors)))


site_plan()
'''


def fragment(plan, source, prefix="", report=None):
    settings = {"prefix": prefix, "variant_prefix": VARIANT_PREFIX, "types": list(BLOCK_TYPES), "report": report}
    return (f"# generated by tools/site_plan.py from {source}; do not edit\n"
            f"PLAN = {plan!r}\nSETTINGS = {settings!r}\n" + NEXTPNR_CODE)


def placed_cells(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"{path}: {error}") from None
    modules = [module for module in design.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise PlanError(f"{path}: expected one placed module")
    cells = {}
    for name, cell in modules[0]["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            cells[name] = (cell["type"], cell["attributes"]["NEXTPNR_BEL"], int(match.group(1)), int(match.group(2)))
    if not cells:
        raise PlanError(f"{path}: no placed cell")
    return cells


def verify(placed, plan):
    moved = []
    for _, cell, bel in plan:
        where = placed.get(cell)
        if where is None:
            moved.append(f"{cell} is not placed")
        elif where[1] != bel:
            moved.append(f"{cell} at {where[1]}, planned at {bel}")
    return moved


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def spreads(placed, plan, groups, image):
    """Distance of every placed cell of a channel from the nearest block of its group."""
    rules = matchers(groups, image)
    blocks = {}
    for _, cell, bel in plan:
        row, channel = classify(cell, rules)
        if channel is not None:
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            blocks.setdefault(channel, []).append((int(match.group(1)), int(match.group(2))))
    rows = []
    for channel in range(CHANNELS):
        prefix = f"{VARIANT_PREFIX}{image}.core.channel[{channel}]."
        if not blocks.get(channel):
            raise PlanError(f"channel {channel} has no planned block")
        tiles = [(x, y) for name, (_, _, x, y) in placed.items() if name.startswith(prefix)]
        if not tiles:
            raise PlanError(f"channel {channel} has no placed cell")
        spans = [min(abs(x - bx) + abs(y - by) for bx, by in blocks[channel]) for x, y in tiles]
        middle = (percentile([x for x, _ in tiles], 0.5), percentile([y for _, y in tiles], 0.5))
        extent = percentile([distance(x, y, middle) for x, y in tiles], 0.9)
        rows.append((channel, len(spans), percentile(spans, 0.5), percentile(spans, 0.9), max(spans), extent))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def inputs(command):
        command.add_argument("--groups", default="constraints/site_groups.csv")
        command.add_argument("--regions", default="constraints/regions.csv")
        command.add_argument("--grid", required=True, help="site grid written by the grid script")
        command.add_argument("--lock", default="", help="shell lock whose block sites are taken")

    grid_script = commands.add_parser("grid-script", help="write the nextpnr --run script that writes the site grid")
    grid_script.add_argument("grid", help="grid (JSON) that the script writes")
    grid_script.add_argument("-o", "--output", required=True)

    plan = commands.add_parser("plan", help="write the site plan of one image from its synthesized netlist")
    inputs(plan)
    plan.add_argument("--variant", required=True, choices=IMAGES)
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--prefix", default="")
    plan.add_argument("--source", help="run that made the netlist, named in the plan's header")
    plan.add_argument("-o", "--output", required=True)

    landing = commands.add_parser("landing", help="write the landing tiles of the variant core's ports")
    inputs(landing)
    landing.add_argument("--ports", default="rtl/variant/variant_core.sv")
    landing.add_argument("-o", "--output", required=True)

    checker = commands.add_parser("check", help="refuse a plan or landing table that breaks a placement rule")
    inputs(checker)
    checker.add_argument("--plan", action="append", default=[], metavar="IMAGE=FILE")
    checker.add_argument("--landing")
    checker.add_argument("--ports", default="rtl/variant/variant_core.sv")

    apply = commands.add_parser("fragment", help="write the pre-place script that binds the planned sites; "
                                "it reports to the same name ending in .txt")
    apply.add_argument("plan")
    apply.add_argument("--prefix", default="")
    apply.add_argument("-o", "--output", required=True)

    placed = commands.add_parser("verify", help="fail when a planned cell of a placed netlist is off its site")
    placed.add_argument("placed")
    placed.add_argument("plan")

    spread = commands.add_parser("spread", help="distance in tiles of each channel's cells from its blocks")
    spread.add_argument("placed")
    spread.add_argument("plan", nargs="?", help="the blocks of the placed netlist if not given")
    spread.add_argument("--variant", required=True, choices=IMAGES)
    spread.add_argument("--groups", default="constraints/site_groups.csv")

    args = parser.parse_args()
    try:
        if args.command == "grid-script":
            Path(args.output).write_text(f"# generated by tools/site_plan.py; do not edit\nGRID = {args.grid!r}\n"
                                         + GRID_CODE)
            return 0
        if args.command == "fragment":
            planned = {cell: bel for _, cell, bel in read_plan(args.plan)}
            report = str(Path(args.output).resolve().with_suffix(".txt"))
            Path(args.output).write_text(fragment(planned, args.plan, args.prefix, report))
            return 0
        if args.command == "verify":
            planned = read_plan(args.plan)
            moved = verify(placed_cells(args.placed), planned)
            for line in moved[:50]:
                print(f"site plan: moved {line}")
            print(f"site plan: {len(planned)} planned cells, {len(planned) - len(moved)} on their site, {len(moved)} moved")
            return 1 if moved else 0
        if args.command == "spread":
            cells = placed_cells(args.placed)
            planned = read_plan(args.plan) if args.plan else [
                (0, name, bel) for name, (kind, bel, _, _) in cells.items()
                if kind in BLOCK_TYPES and name.startswith(VARIANT_PREFIX)]
            rows = spreads(cells, planned, read_groups(args.groups), args.variant)
            print("channel  cells  median  p90  max  spread")
            for channel, count, median, high, most, extent in rows:
                print(f"{channel:7d}  {count:5d}  {median:6d}  {high:3d}  {most:3d}  {extent:6d}")
            medians = sorted(row[2] for row in rows)
            extents = sorted(row[5] for row in rows)
            print(f"all      {sum(row[1] for row in rows):5d}  {medians[len(medians) // 2]:6d}  "
                  f"{max(row[3] for row in rows):3d}  {max(row[4] for row in rows):3d}  {extents[len(extents) // 2]:6d}")
            print("tiles from the nearest block of the channel's group (median, 90th percentile, largest), and the "
                  "90th percentile from the channel's median tile (spread); the last row gives the medians of the "
                  "medians and spreads and the largest of the others")
            return 0
        grid = Grid(args.grid)
        shell = Shell(args.regions)
        groups = read_groups(args.groups)
        taken = locked_sites(args.lock, grid)
        sources = [args.groups, args.regions] + ([args.lock] if args.lock else [])
        if args.command == "plan":
            blocks = netlist_blocks(args.netlist, args.prefix)
            planned = make_plan(grid, shell, taken, groups, args.variant, blocks)
            Path(args.output).write_text(write_plan(planned, args.variant, sources + [args.source or args.netlist]))
            print(f"site plan: {len(planned)} cells of the {args.variant} image written to {args.output}")
            return 0
        ports = variant_ports(args.ports)
        if args.command == "landing":
            rows = make_landing(grid, shell, groups, ports)
            Path(args.output).write_text(write_landing(rows, sources[:2] + [args.ports]))
            print(f"site plan: {len(rows)} port groups written to {args.output}")
            return 0
        plans = []
        for item in args.plan:
            image, _, path = item.partition("=")
            if image not in IMAGES or not path:
                raise PlanError(f"--plan takes IMAGE=FILE, not {item}")
            plans.append((image, path))
        expected = make_landing(grid, shell, groups, ports) if args.landing else None
        errors = check(grid, shell, taken, groups, plans, args.landing, ports, expected)
        for error in errors:
            print(f"site plan: ERROR {error}")
        checked = ", ".join(path for _, path in plans) + (f", {args.landing}" if args.landing else "")
        print(f"site plan: {len(errors)} errors in {checked or 'the regions'}")
        return 1 if errors else 0
    except (PlanError, OSError) as error:
        print(f"site plan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
