#!/usr/bin/env python3
"""Stub variant core for the shell placed alone, and the binding of its port registers at their landing sites."""
import argparse
import csv
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*,?\s*(//.*)?$")
REGISTER = "FD1S3AX"


class StubError(Exception):
    pass


def read_ports(path):
    """Ports of the variant core in file order, each with the clock input listed last above it."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+variant_core\b.*?^\);", text, re.S | re.M)
    if not header:
        raise StubError(f"{path}: no module variant_core")
    body = header.group(0)
    parameters = re.search(r"#\((.*?)\)\s*\(", body, re.S)
    list_start = parameters.end() if parameters else body.index("(") + 1
    ports, clock = [], None
    for line in body[list_start:].splitlines():
        line = line.strip()
        if not line or line.startswith("//") or line == ");":
            continue
        match = PORT.match(line)
        if not match:
            raise StubError(f"{path}: cannot read the port line {line!r}")
        direction, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4)
        if high is not None and int(low) != 0:
            raise StubError(f"{path}: port {name} does not start at bit 0")
        width = int(high) + 1 if high is not None else 1
        if direction == "input" and (name == "clk" or name.endswith("_clk")):
            if width != 1:
                raise StubError(f"{path}: clock {name} is a vector")
            clock = name
            ports.append({"name": name, "direction": direction, "width": 1, "clock": None})
            continue
        if clock is None:
            raise StubError(f"{path}: port {name} comes before any clock input")
        ports.append({"name": name, "direction": direction, "width": width, "clock": clock})
    if not any(port["clock"] for port in ports):
        raise StubError(f"{path}: no port besides the clocks")
    return ports, (parameters.group(1) if parameters else "")


def stub(ports, parameters):
    """One register per port bit, named <port>_landing[i].register or <port>_launch[i].register.

    The registers are vendor primitives with keep, because yosys removes an inferred register
    whose output is unused or whose input is its own output.
    """
    lines = ["module variant_core #(" + parameters.rstrip() + "\n) ("] if parameters.strip() else ["module variant_core ("]
    declarations = []
    for port in ports:
        vector = f"[{port['width'] - 1}:0] " if port["width"] > 1 else ""
        declarations.append(f"  {port['direction']:6s} logic {vector}{port['name']}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port in ports:
        if port["clock"] is None:
            continue
        name, width, clock = port["name"], port["width"], port["clock"]
        bit = f"{name}[i]" if width > 1 else name
        lines.append("")
        if port["direction"] == "input":
            lines.append(f"  for (genvar i = 0; i < {width}; i++) begin : {name}_landing")
            lines.append(f"    (* keep *) {REGISTER} register (.CK({clock}), .D({bit}), .Q());")
        else:
            lines.append(f"  for (genvar i = 0; i < {width}; i++) begin : {name}_launch")
            lines.append(f"    (* keep *) {REGISTER} register (.CK({clock}), .D({bit}), .Q({bit}));")
        lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def register_name(port, bit):
    suffix = "landing" if port["direction"] == "input" else "launch"
    return f"{port['name']}_{suffix}[{bit}].register"


def read_landing(path, ports, unlisted=None):
    """Rows of port,bits,x,y, the bits a range in either order (0:13, 13:0) or one bit. Every bit of every
    port but the clocks must land exactly once; a port that the table leaves out entirely lands at the
    point unlisted, if one is given."""
    by_name = {port["name"]: port for port in ports if port["clock"]}
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if line.strip() and not line.startswith("#")]
    reader = csv.DictReader([line for _, line in lines])
    if reader.fieldnames != ["port", "bits", "x", "y"]:
        raise StubError(f"{path}: header must be port,bits,x,y")
    landed, rows = {}, []
    for (number, _), row in zip(lines[1:], reader):
        where = f"{path}:{number}"
        if None in row or any(value is None for value in row.values()):
            raise StubError(f"{where}: expected 4 fields")
        port = by_name.get(row["port"].strip())
        if port is None:
            raise StubError(f"{where}: {row['port']} is not a port of variant_core")
        match = re.fullmatch(r"(\d+)(?::(\d+))?", row["bits"].strip())
        if not match:
            raise StubError(f"{where}: bits must be a range such as 0:111 or one bit")
        ends = (int(match.group(1)), int(match.group(2) if match.group(2) is not None else match.group(1)))
        first, last = min(ends), max(ends)
        if last >= port["width"]:
            raise StubError(f"{where}: bits {first}:{last} outside {port['name']}[{port['width'] - 1}:0]")
        try:
            x, y = int(row["x"]), int(row["y"])
        except ValueError:
            raise StubError(f"{where}: x and y must be integers") from None
        cells = []
        for bit in range(first, last + 1):
            if (port["name"], bit) in landed:
                raise StubError(f"{where}: {port['name']}[{bit}] lands already at line {landed[(port['name'], bit)]}")
            landed[(port["name"], bit)] = number
            cells.append(register_name(port, bit))
        rows.append({"port": port["name"], "first": first, "last": last, "x": x, "y": y, "clock": port["clock"],
                     "cells": cells})
    listed = {name for name, _ in landed}
    if unlisted is not None:
        for port in by_name.values():
            if port["name"] not in listed:
                rows.append({"port": port["name"], "first": 0, "last": port["width"] - 1, "x": unlisted[0],
                             "y": unlisted[1], "clock": port["clock"],
                             "cells": [register_name(port, bit) for bit in range(port["width"])]})
                landed.update({(port["name"], bit): "unlisted" for bit in range(port["width"])})
    missing = [f"{port['name']}[{bit}]" for port in by_name.values() for bit in range(port["width"])
               if (port["name"], bit) not in landed]
    if missing:
        raise StubError(f"{path}: no landing site for {', '.join(missing[:8])}"
                        + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    return rows


def middle(points):
    return (round(sum(x for x, _ in points) / len(points)), round(sum(y for _, y in points) / len(points)))


def provisional(ports, left, right, centre, channels=16, channel_clock="proc_clk"):
    """Landing rows by the site plan's rule: a per-channel port splits by side, the rest lands near the centre.

    Channel ports are the ports of the processing clock whose width is a multiple of the channel
    count, and each side's channels land in order on the points of that side. A port named for
    one side (_l, _r) lands at the middle of that side's points.
    """
    rows = []
    for port in ports:
        if port["clock"] is None:
            continue
        name, width = port["name"], port["width"]
        if name.endswith("_l"):
            rows.append((name, 0, width - 1, *middle(left)))
        elif name.endswith("_r"):
            rows.append((name, 0, width - 1, *middle(right)))
        elif port["clock"] == channel_clock and width % channels == 0:
            per_channel = width // channels
            for channel in range(channels):
                side = left if channel < channels // 2 else right
                x, y = side[channel % (channels // 2) * len(side) // (channels // 2)]
                rows.append((name, channel * per_channel, (channel + 1) * per_channel - 1, x, y))
        else:
            rows.append((name, 0, width - 1, *centre))
    return rows


# Runs inside nextpnr-ecp5 before placement with ctx and LANDING defined. Each row's registers take the
# free flip-flop sites nearest its tile, in order of distance, and every stub cell must be bound.
NEXTPNR_CODE = r'''
def land():
    def each(vector):
        iterator = iter(vector)
        while True:
            try:
                yield next(iterator)
            except StopIteration:
                return

    cells = {name: cell for name, cell in each(ctx.cells)}
    sites = []
    for bel in each(ctx.getBels()):
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            sites.append((location.x, location.y, str(bel)))
    errors, bound, spread = [], 0, []
    for row in LANDING:
        order = sorted(sites, key=lambda site: (abs(site[0] - row["x"]) + abs(site[1] - row["y"]), site))
        position, farthest = 0, 0
        for name in row["cells"]:
            cell = cells.get(name)
            if cell is None:
                errors.append("stub register " + name + " is not in the netlist")
                continue
            while position < len(order):
                x, y, bel = order[position]
                position += 1
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.bindBel(bel, cell, STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False):
                    bound += 1
                    farthest = max(farthest, abs(x - row["x"]) + abs(y - row["y"]))
                    break
                ctx.unbindBel(bel)
            else:
                errors.append("no free site for " + name)
        spread.append(farthest)
    unbound = [name for name in cells if name.startswith(PREFIX) and cells[name].bel is None
               and str(cells[name].type) == "TRELLIS_FF"]
    errors += ["stub register " + name + " has no landing row" for name in sorted(unbound)[:20]]
    summary = "landing: {} stub registers bound in {} rows, at most {} tiles from their landing site, {} errors".format(
        bound, len(LANDING), max(spread) if spread else 0, len(errors))
    lines = [summary] + ["landing: ERROR " + error for error in errors[:50]]
    print("\n".join(lines))
    if REPORT:
        with open(REPORT, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if errors:
        raise RuntimeError("landing: {} errors".format(len(errors)))


land()
'''


def script(rows, source, prefix="core.", report=None):
    landing = [{"x": row["x"], "y": row["y"], "cells": [prefix + cell for cell in row["cells"]]} for row in rows]
    return (f"# generated by tools/stub_core.py from {source}; do not edit\n"
            f"LANDING = {landing!r}\nPREFIX = {prefix!r}\nREPORT = {report!r}\n" + NEXTPNR_CODE)


def points(text):
    result = []
    for item in text.split():
        x, _, y = item.partition(",")
        result.append((int(x), int(y)))
    if not result:
        raise StubError("a side needs at least one point x,y")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    core = commands.add_parser("core", help="write the stub core")
    core.add_argument("ports", help="file with the module header of variant_core")
    core.add_argument("-o", "--output", required=True)
    landing = commands.add_parser("landing", help="write the provisional landing table")
    landing.add_argument("ports", help="file with the module header of variant_core")
    landing.add_argument("--left", required=True, help="landing points of the left channels, 'x,y x,y ...'")
    landing.add_argument("--right", required=True, help="landing points of the right channels")
    landing.add_argument("--centre", required=True, help="landing point of the shared ports, x,y")
    landing.add_argument("-o", "--output", required=True)
    bind = commands.add_parser("script", help="write the pre-place script that binds the stub registers")
    bind.add_argument("ports", help="file with the module header of variant_core")
    bind.add_argument("landing", help="landing table, port,bits,x,y")
    bind.add_argument("--prefix", default="core.", help="instance path of the stub in the linked netlist")
    bind.add_argument("--unlisted", help="x,y where the ports that the table leaves out land")
    bind.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        ports, parameters = read_ports(args.ports)
        if args.command == "core":
            text = f"// generated by tools/stub_core.py from {args.ports}; do not edit\n" + stub(ports, parameters)
        elif args.command == "landing":
            rows = provisional(ports, points(args.left), points(args.right), points(args.centre)[0])
            text = ("# provisional landing sites written by tools/stub_core.py\nport,bits,x,y\n"
                    + "".join(f"{name},{first}:{last},{x},{y}\n" for name, first, last, x, y in rows))
        else:
            rows = read_landing(args.landing, ports, points(args.unlisted)[0] if args.unlisted else None)
            report = str(Path(args.output).resolve().with_suffix(".txt"))
            text = script(rows, args.landing, args.prefix, report)
        output = Path(args.output)
        if not output.exists() or output.read_text() != text:
            output.write_text(text)
        return 0
    except (StubError, OSError) as error:
        print(f"stub_core: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
