#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter


def placed_cells(module):
    locations = {}
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            locations[name] = (int(match.group(1)), int(match.group(2)))
    return locations


def spans(module, locations):
    drivers = {}
    sinks = {}
    for name, cell in module["cells"].items():
        if name not in locations:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, cell["type"], port)
                else:
                    sinks.setdefault(bit, []).append((name, cell["type"], port))

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    rows = []
    for bit, (driver, driver_type, driver_port) in drivers.items():
        name = names.get(bit, str(bit))
        if bit not in sinks or name.startswith(("$glbnet$", "$PACKER_")):
            continue
        x, y = locations[driver]

        def distance(sink):
            sx, sy = locations[sink[0]]
            return abs(sx - x) + abs(sy - y)

        farthest = max(sinks[bit], key=distance)
        kinds = Counter(f"{kind.replace('TRELLIS_', '')}.{re.sub(r'[0-9]+$', '', port)}"
                        for _, kind, port in sinks[bit])
        rows.append({
            "span": distance(farthest), "net": name,
            "driver": f"{driver_type.replace('TRELLIS_', '')}.{driver_port}",
            "from": locations[driver], "to": locations[farthest[0]],
            "sinks": len(sinks[bit]), "kinds": dict(kinds),
        })
    rows.sort(key=lambda row: (-row["span"], row["net"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="nets of a routed nextpnr netlist by the distance in tiles "
                                                 "from the driver to the farthest sink")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--count", type=int, default=50, help="rows to print")
    parser.add_argument("--driver", default="", help="only drivers whose cell type and port start so, e.g. COMB")
    parser.add_argument("--match", default="", help="only nets whose name contains this")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            netlist = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"route_spans: {args.routed}: {error}")
    modules = [module for module in netlist.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        sys.exit(f"route_spans: {args.routed}: expected one placed module, found {len(modules)}")
    locations = placed_cells(modules[0])
    if not locations:
        sys.exit(f"route_spans: {args.routed}: no cell carries a NEXTPNR_BEL, the netlist is not placed")

    shown = 0
    for row in spans(modules[0], locations):
        if not row["driver"].startswith(args.driver) or args.match not in row["net"]:
            continue
        print(f"{row['span']:4d}  {row['net']}  {row['driver']}  {row['from']} -> {row['to']}  "
              f"{row['sinks']} sinks {row['kinds']}")
        shown += 1
        if shown == args.count:
            break


if __name__ == "__main__":
    main()
