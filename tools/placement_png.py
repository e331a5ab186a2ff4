#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 design as a small PNG, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import FloorplanError, read_regions, select  # noqa: E402
from site_plan import PlanError, read_plan  # noqa: E402

GROUPS = [
    ("capture_left", (40, 90, 220)),
    ("capture_right", (40, 170, 240)),
    ("network", (40, 170, 60)),
    ("event_buffer", (240, 140, 20)),
    ("sdram", (200, 100, 0)),
    ("core.waveform.core.channel[0-7]]", (220, 40, 40)),
    ("core.waveform.core.channel", (220, 60, 200)),
    ("core.pulse.core.channel[0-7]]", (220, 40, 40)),
    ("core.pulse.core.channel", (220, 60, 200)),
    ("core", (130, 60, 200)),
    ("", (120, 120, 120)),
]
LEGEND = ["left capture", "right capture", "network", "event DMA", "SDRAM controller",
          "channels 0 to 7", "channels 8 to 15", "pulse channels 0 to 7", "pulse channels 8 to 15",
          "coincidence, builder, merge, registers", "shell centre"]
SCALE = 5
OUTLINE = (0, 0, 0)
GROUP_OUTLINE = (0, 0, 170)
FONT = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011", "d": "110101101101110",
    "e": "111100110100111", "f": "111100110100100", "g": "011100101101011", "h": "101101111101101",
    "i": "111010010010111", "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010", "p": "110101110100100",
    "q": "010101101110011", "r": "110101110101101", "s": "011100010001110", "t": "111010010010010",
    "u": "101101101101111", "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100110101010", "7": "111001010010010", "8": "010101010101010", "9": "010101011001110",
    "_": "000000000000111", " ": "000000000000000",
}


def group_of(name):
    for index, (prefix, _) in enumerate(GROUPS):
        if prefix.endswith("]]"):
            if re.match(re.escape(prefix[:-6]) + r"\[[0-7]\]", name):
                return index
        elif name.startswith(prefix):
            return index
    return len(GROUPS) - 1


def put(image, x, y, colour):
    if 0 <= y < len(image) and 0 <= 3 * x < len(image[0]):
        image[y][3 * x:3 * x + 3] = colour


def outline(image, x0, y0, x1, y1, colour=OUTLINE):
    left, top, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
    for x in range(left, right + 1):
        put(image, x, top, colour)
        put(image, x, bottom, colour)
    for y in range(top, bottom + 1):
        put(image, left, y, colour)
        put(image, right, y, colour)


def block_groups(path):
    """Outline of every group of a site plan in each block row: a channel's number, or a unit's name."""
    rows = {}
    for _, cell, bel in read_plan(path):
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        channel = re.search(r"\.channel\[(\d+)\]\.", cell)
        unit = re.match(r"core\.(?:(?:waveform|pulse)\.core\.)?([^.]+)", cell)
        label = channel.group(1) if channel else (unit.group(1) if unit else cell)
        x, y = int(match.group(1)), int(match.group(2))
        x0, x1 = rows.get((label, y), (x, x))
        rows[(label, y)] = (min(x0, x), max(x1, x))
    return [(label, x0, y, x1) for (label, y), (x0, x1) in sorted(rows.items(), key=lambda item: (item[0][1], item[1][0]))]


def draw_text(image, x, y, text, size=2):
    width = len(text) * 4 * size + size
    x = max(0, min(x, len(image[0]) // 3 - width))
    for dy in range(7 * size):
        for dx in range(width):
            put(image, x + dx, y + dy, (255, 255, 255))
    for index, char in enumerate(text.lower()):
        glyph = FONT.get(char, FONT[" "])
        for row in range(5):
            for column in range(3):
                if glyph[3 * row + column] == "1":
                    for dy in range(size):
                        for dx in range(size):
                            put(image, x + size + (4 * index + column) * size + dx, y + size + row * size + dy, OUTLINE)


def png(width, height, rows, comment):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--columns", type=int, default=127)
    parser.add_argument("--rows", type=int, default=96)
    parser.add_argument("--source", default="", help="run named in the picture's comment")
    parser.add_argument("--regions", help="region table (CSV) whose outlines are drawn")
    parser.add_argument("--variant", default="waveform", help="image whose regions are drawn with the shell's")
    parser.add_argument("--site-plan", help="site plan (CSV) whose block groups are outlined")
    args = parser.parse_args()
    regions, groups = [], []
    try:
        if args.regions:
            regions, _ = select(read_regions(args.regions), args.variant)
        if args.site_plan:
            groups = block_groups(args.site_plan)
    except (FloorplanError, PlanError, OSError) as error:
        print(f"placement_png: {error}", file=sys.stderr)
        return 1
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print("placement_png: expected one top module", file=sys.stderr)
        return 1
    cells = next(iter(modules.values())).get("cells", {})
    counts = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        x, y = int(match.group(1)), int(match.group(2))
        tile = counts.setdefault((x, y), [0] * len(GROUPS))
        tile[group_of(name)] += 1
    if placed == 0:
        print("placement_png: no placed cell in the design", file=sys.stderr)
        return 1
    width, height = args.columns * SCALE, args.rows * SCALE
    image = [[255] * (3 * width) for _ in range(height)]
    for (x, y), tile in counts.items():
        if x >= args.columns or y >= args.rows:
            continue
        colour = GROUPS[max(range(len(tile)), key=tile.__getitem__)][1]
        for dy in range(SCALE - 1):
            row = image[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = colour
    for region in regions:
        for rect in region["rects"]:
            outline(image, *rect)
    for region in regions:
        x0, y0, _, _ = region["rects"][0]
        draw_text(image, x0 * SCALE + 2, y0 * SCALE + 2, region["name"])
    labelled = set()
    for label, x0, y, x1 in groups:
        outline(image, x0, y - 1, x1, y + 1, GROUP_OUTLINE)
        if label not in labelled:
            labelled.add(label)
            draw_text(image, x0 * SCALE, (y + 2) * SCALE, label)
    with open(args.output, "wb") as handle:
        comment = "generated by tools/placement_png.py"
        if args.source:
            comment += f" from {args.source}"
        handle.write(png(width, height, image, comment))
    for (_, colour), label in zip(GROUPS, LEGEND):
        print(f"rgb{colour}: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
