# nextpnr-ecp5 --run script: the routed arcs of every net that touches an I/O cell
# run on a routed netlist with IO_PATHS_OUT naming the JSON to write
import json
import os

IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "USRMCLK", "DCCA", "EHXPLLL", "TRELLIS_ECLKBUF", "ECLKSYNCB",
            "ECLKBRIDGECS", "CLKDIVF"}

# pips that the speed grade gives no timing class get this default in nextpnr-ecp5
DEFAULT_PIP = (50, 50)


def picoseconds(delay):
    return int(round(ctx.getDelayNS(delay) * 1000))


# the maps of the Python API iterate only in a plain for loop
def pairs(mapping):
    result = {}
    for key, value in mapping:
        result[key] = str(value)
    return result


def cell_record(cell):
    return {
        "type": cell.type,
        "bel": str(cell.bel) if cell.bel is not None else "",
        "params": pairs(cell.params),
        "attrs": pairs(cell.attrs),
    }


# The global router binds the primary tree as segments that meet on aliases of one wire
# (a branch and its tap, a tap column and the spine, the spine and the quadrant clock)
# without a pip between them, so a trace that stops on a tree wire goes on from the
# nearest bound segment of the same wire.
def location(name):
    column, row = name.split("/")[:2]
    return int(column[1:]), int(row[1:])


def aliases(base):
    if base.startswith("G_HPBX"):
        return ["L_" + base[2:], "R_" + base[2:]]
    if base.startswith("G_HPRX"):
        return ["G_" + quadrant + "PCLK" + str(int(base[6:8])) for quadrant in ("UL", "UR", "LL", "LR")]
    if base.startswith("G_"):
        return [base]
    return []


def tree_alias(segments, wire):
    base = wire.rpartition("/")[2]
    names = aliases(base)
    if not names:
        return None
    column, row = location(wire)
    best = None
    for name in names:
        for candidate, pip in segments.get(name, ()):
            if candidate == wire:
                continue
            pip_column, pip_row = location(pip)
            if base.startswith("G_HPBX"):
                left = name.startswith("L_")
                if pip_row != row or (left != (column < pip_column) and column != pip_column):
                    continue
            distance = abs(pip_column - column) + abs(pip_row - row)
            if best is None or distance < best[0]:
                best = (distance, candidate)
    return best[1] if best else None


def sink_route(wires, segments, sink_wire, source_wire):
    total_min = total_max = 0
    pips = default = 0
    wire = sink_wire
    seen = set()
    joins = 0
    while wire not in seen:
        seen.add(wire)
        pip = wires.get(wire)
        if wire == source_wire:
            return {"min": total_min, "max": total_max, "pips": pips, "default_pips": default, "joins": joins}
        # the bank edge clock of a tile is the buffer's output itself
        if wire.rpartition("/")[2].startswith("BNK_ECLK") and source_wire is not None and \
                source_wire.endswith("ECLK" + wire.rpartition("/")[2][8:]):
            return {"min": total_min, "max": total_max, "pips": pips, "default_pips": default, "joins": joins + 1}
        if pip is None:
            wire = tree_alias(segments, wire)
            joins += 1
            if wire is None:
                return None
            continue
        quad = ctx.getPipDelay(pip)
        low, high = picoseconds(quad.minDelay()), picoseconds(quad.maxDelay())
        total_min += low
        total_max += high
        pips += 1
        if (low, high) == DEFAULT_PIP:
            default += 1
        wire = ctx.getPipSrcWire(pip)
    return None


def net_record(net):
    wires = {}
    for wire, pip_map in net.wires:
        pip = pip_map.pip
        wires[str(wire)] = None if pip is None or str(pip) in ("", "None") else str(pip)
    # bound tree segments by wire name, for the joins
    segments = {}
    for wire, pip in wires.items():
        base = wire.rpartition("/")[2]
        if pip is not None and (base.startswith(("G_", "L_HPBX", "R_HPBX"))):
            segments.setdefault(base, []).append((wire, pip))
    driver = net.driver
    source = None
    if driver.cell is not None and driver.cell.bel is not None:
        source = str(ctx.getBelPinWire(driver.cell.bel, driver.port))
    users = []
    for user in net.users:
        if user.cell is None:
            continue
        record = {"cell": user.cell.name, "port": user.port, "route": None}
        if user.cell.bel is not None and wires:
            sink = ctx.getBelPinWire(user.cell.bel, user.port)
            record["route"] = sink_route(wires, segments, str(sink), source)
            record["nextpnr_max"] = picoseconds(ctx.getNetinfoRouteDelay(net, user))
        users.append(record)
    return {
        "driver": {"cell": driver.cell.name if driver.cell else None, "port": driver.port},
        "users": users,
        "routed": bool(wires),
    }


cells = {}
nets = {}
for name, cell in ctx.cells:
    if cell.type in IO_TYPES:
        cells[name] = cell_record(cell)

for name, net in ctx.nets:
    touched = net.driver.cell is not None and net.driver.cell.type in IO_TYPES
    for user in net.users:
        touched = touched or (user.cell is not None and user.cell.type in IO_TYPES)
    if not touched:
        continue
    nets[name] = net_record(net)
    ends = [net.driver]
    for user in net.users:
        ends.append(user)
    for end in ends:
        if end.cell is not None and end.cell.name not in cells:
            cells[end.cell.name] = cell_record(end.cell)

with open(os.environ["IO_PATHS_OUT"], "w") as handle:
    json.dump({"device": ctx.getChipName(), "cells": cells, "nets": nets}, handle, indent=1, sort_keys=True)
