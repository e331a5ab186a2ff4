#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "CABGA381"
DEVICE = "LFE5U-85F"
DEFAULT_DATABASE = "/usr/local/share/trellis/database"

SIDES = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
DIFFERENTIAL_BANKS = {2, 3, 6, 7}
STANDARD_VOLTAGE = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}
OPTION_KEYS = {"SLEWRATE", "PULLMODE", "OPENDRAIN", "DRIVE"}
COLUMNS = ["port", "ball", "bank", "standard", "interface", "frequency", "options"]

INTERFACES = {
    "clocks": {0, 1},
    "adc_a": {6, 7},
    "adc_b": {2, 3},
    "sdram": {3, 6},
    "rgmii": {0, 1},
    "control": {0, 1},
    "flash": {8},
}
INTERFACE_TITLES = {
    "clocks": "board clocks",
    "adc_a": "adc a",
    "adc_b": "adc b",
    "sdram": "sdram",
    "rgmii": "rgmii",
    "control": "adc setup, trigger, reboot, leds",
    "flash": "configuration flash",
}
BIT_CLOCK_BANK = {"adc_a": 7, "adc_b": 2}
FLASH_FUNCTION = {"flash_cs_n": "CSSPIN", "flash_mosi": "MOSI", "flash_miso": "MISO", "flash_wp_n": "IO2"}
CLOCK_FUNCTION = re.compile(r"^(PCLKT\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\dT_IN)$")
COMPLEMENT = {"A": "B", "C": "D"}
FAST_OUTPUTS = re.compile(r"^(sdram_\w+|eth_tx\w*|trig_out)(\[\d+\])?$")


class PlanError(Exception):
    pass


def database_path(argument):
    if argument:
        return Path(argument)
    base = os.environ.get("TRELLIS_DB", DEFAULT_DATABASE)
    return Path(base) / "ECP5" / DEVICE / "iodb.json"


def load_balls(path):
    if not path.is_file():
        raise PlanError(f"{path}: I/O database not found")
    data = json.loads(path.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PlanError(f"{path}: no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise PlanError(f"{path}: ball {ball} has no PIO metadata")
        meta = metadata[key]
        balls[ball] = {
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "dqs": meta.get("dqs", ""),
        }
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    for name, ball in balls.items():
        partner = COMPLEMENT.get(ball["pio"])
        ball["complement"] = by_site.get((ball["row"], ball["col"], partner)) if partner else None
    die_banks = Counter(m["bank"] for m in data["pio_metadata"])
    return balls, die_banks


def bel_name(ball):
    return f"X{ball['col']}/Y{ball['row']}/PIO{ball['pio']}"


def load_top_ports(path):
    if not path.is_file():
        raise PlanError(f"{path}: not found")
    lines = path.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == ".. table:: Top-level ports")
    except StopIteration:
        raise PlanError(f"{path}: table 'Top-level ports' not found")
    borders = 0
    ports = {}
    for line in lines[start + 1:]:
        text = line.strip()
        if text.startswith("====="):
            borders += 1
            if borders == 3:
                break
            continue
        if borders != 2 or not text:
            continue
        match = re.match(r"``(\w+)``\s+(\d+)\s+(in|out|inout)\b", text)
        if not match:
            raise PlanError(f"{path}: cannot parse port row '{text}'")
        ports[match.group(1)] = (int(match.group(2)), match.group(3))
    if borders != 3 or not ports:
        raise PlanError(f"{path}: table 'Top-level ports' is incomplete")
    bits = {}
    for name, (width, direction) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = direction
    return bits


def load_plan(path):
    if not path.is_file():
        raise PlanError(f"{path}: not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise PlanError(f"{path}: columns must be {','.join(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                raise PlanError(f"{path}:{number}: wrong number of fields")
            try:
                bank = int(row["bank"])
                frequency = float(row["frequency"]) if row["frequency"] else None
            except ValueError:
                raise PlanError(f"{path}:{number}: bank or frequency is not a number")
            options = {}
            for item in row["options"].split():
                if "=" not in item:
                    raise PlanError(f"{path}:{number}: option '{item}' is not KEY=VALUE")
                key, value = item.split("=", 1)
                options[key] = value
            rows.append({
                "line": number,
                "port": row["port"].strip(),
                "ball": row["ball"].strip(),
                "bank": bank,
                "standard": row["standard"].strip(),
                "interface": row["interface"].strip(),
                "frequency": frequency,
                "options": options,
            })
    return rows


def load_banks(path):
    if not path.is_file():
        raise PlanError(f"{path}: not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["bank", "vccio"]:
            raise PlanError(f"{path}: columns must be bank,vccio")
        try:
            return {int(row["bank"]): float(row["vccio"]) for row in reader}
        except (TypeError, ValueError):
            raise PlanError(f"{path}: bank or vccio is not a number")


def channel_of(port):
    match = re.match(r"adc_[ab]_data\[(\d+)\]$", port)
    return int(match.group(1)) // 2 if match else None


def check(plan, banks, balls, top_ports):
    errors = []
    used = {}
    seen = set()

    def fail(row, message):
        errors.append(f"line {row['line']} {row['port']}: {message}")

    for row in plan:
        port, name = row["port"], row["ball"]
        if port in seen:
            fail(row, "port is listed twice")
        seen.add(port)
        if port not in top_ports:
            fail(row, "not a top-level port")
        if row["standard"] not in STANDARD_VOLTAGE:
            fail(row, f"unknown standard {row['standard']}")
        if row["interface"] not in INTERFACES:
            fail(row, f"unknown interface {row['interface']}")
        for key in row["options"]:
            if key not in OPTION_KEYS:
                fail(row, f"unknown option {key}")
        if name not in balls:
            fail(row, f"ball {name} is not bonded in {PACKAGE}")
            continue
        ball = balls[name]
        if name in used:
            fail(row, f"ball {name} already carries {used[name]}")
        used[name] = port
        if ball["bank"] != row["bank"]:
            fail(row, f"ball {name} is in bank {ball['bank']}, not {row['bank']}")
        if row["interface"] in INTERFACES and ball["bank"] not in INTERFACES[row["interface"]]:
            allowed = ", ".join(str(b) for b in sorted(INTERFACES[row["interface"]]))
            fail(row, f"{row['interface']} belongs in bank {allowed}, ball {name} is in bank {ball['bank']}")
        direction = top_ports.get(port)
        if "OPENDRAIN" in row["options"] and direction == "in":
            fail(row, "open drain on an input")
        if direction in ("out", "inout") and FAST_OUTPUTS.match(port) and row["options"].get("SLEWRATE") != "FAST":
            fail(row, "SDRAM, RGMII transmit and trigger outputs need SLEWRATE=FAST")

    for row in plan:
        name = row["ball"]
        if name not in balls:
            continue
        ball = balls[name]
        port = row["port"]
        if row["standard"] == "LVDS":
            if ball["bank"] not in DIFFERENTIAL_BANKS:
                fail(row, f"LVDS on ball {name} in bank {ball['bank']}, only banks 2, 3, 6 and 7 have differential inputs")
            elif ball["pio"] not in COMPLEMENT:
                fail(row, f"LVDS on ball {name} (PIO {ball['pio']}), which is the complement side of its pair")
            elif ball["complement"] is None:
                fail(row, f"LVDS on ball {name}, whose complement is not bonded")
            elif ball["complement"] in used:
                fail(row, f"complement {ball['complement']} of ball {name} carries {used[ball['complement']]}")
            if top_ports.get(port) != "in":
                fail(row, "LVDS is used for inputs only")
            if "DIFFRESISTOR" in row["options"]:
                fail(row, "DIFFRESISTOR is set by the generator")
        if row["frequency"] is not None:
            if not CLOCK_FUNCTION.match(ball["function"]):
                fail(row, f"clock on ball {name}, which is not a clock input ({ball['function'] or 'no function'})")
            if top_ports.get(port) != "in":
                fail(row, "frequency on a port that is not an input")
        if row["interface"] in BIT_CLOCK_BANK and port.endswith(("_dco", "_fco")):
            wanted = BIT_CLOCK_BANK[row["interface"]]
            if ball["bank"] != wanted:
                fail(row, f"bit and frame clock belong in bank {wanted}")
            if port.endswith("_dco") and not ball["function"].startswith(f"PCLKT{wanted}_"):
                fail(row, f"bit clock must be on a PCLK input of bank {wanted}, ball {name} is {ball['function'] or 'plain'}")
        if port in FLASH_FUNCTION and FLASH_FUNCTION[port] not in ball["function"].split("/"):
            fail(row, f"{port} belongs on the {FLASH_FUNCTION[port]} configuration pin, ball {name} is {ball['function'] or 'plain'}")

    lanes = defaultdict(set)
    for row in plan:
        channel = channel_of(row["port"])
        if channel is not None and row["ball"] in balls:
            lanes[(row["interface"], channel)].add(balls[row["ball"]]["bank"])
    for (interface, channel), lane_banks in sorted(lanes.items()):
        if len(lane_banks) > 1:
            errors.append(f"{interface} channel {channel}: lanes split across banks {sorted(lane_banks)}")

    for port in sorted(set(top_ports) - seen):
        errors.append(f"{port}: top-level port has no pin")

    used_banks = {balls[row["ball"]]["bank"] for row in plan if row["ball"] in balls}
    for bank in sorted(used_banks):
        if bank not in banks:
            errors.append(f"bank {bank}: no VCCIO in the bank table")
    for row in plan:
        if row["ball"] not in balls or row["standard"] not in STANDARD_VOLTAGE:
            continue
        bank = balls[row["ball"]]["bank"]
        if bank in banks and STANDARD_VOLTAGE[row["standard"]] != banks[bank]:
            fail(row, f"{row['standard']} needs {STANDARD_VOLTAGE[row['standard']]} V, bank {bank} is at {banks[bank]} V")
    for row in plan:
        if row["interface"] in ("adc_a", "adc_b", "sdram") and row["bank"] in banks and banks[row["bank"]] != 2.5:
            fail(row, f"bank {row['bank']} holds ADC or SDRAM pins and must be at 2.5 V")
    if banks.get(8) != 3.3:
        errors.append("bank 8: configuration bank must be at 3.3 V")
    return errors


def arithmetic(plan, balls, die_banks):
    bonded = Counter(b["bank"] for b in balls.values())
    pairs = Counter(b["bank"] for b in balls.values()
                    if b["bank"] in DIFFERENTIAL_BANKS and b["pio"] in COMPLEMENT and b["complement"])
    used = Counter()
    occupied = Counter()
    for row in plan:
        ball = balls[row["ball"]]
        used[(ball["bank"], row["interface"])] += 1
        occupied[ball["bank"]] += 1
        if row["standard"] == "LVDS":
            used[(ball["bank"], row["interface"])] += 1
            occupied[ball["bank"]] += 1
    return bonded, pairs, used, occupied, die_banks


def write_lpf(plan, balls, path):
    lines = [f"# generated by tools/pinplan.py from constraints/pins.csv and constraints/banks.csv, do not edit", ""]
    for interface in INTERFACES:
        rows = [row for row in plan if row["interface"] == interface]
        if not rows:
            continue
        lines.append(f"# {INTERFACE_TITLES[interface]}")
        for row in rows:
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["ball"]}";')
            attributes = [f"IO_TYPE={row['standard']}"]
            if row["standard"] == "LVDS":
                attributes.append("DIFFRESISTOR=100")
            attributes += [f"{key}={value}" for key, value in row["options"].items()]
            lines.append(f'IOBUF PORT "{row["port"]}" {" ".join(attributes)};')
        for row in rows:
            if row["frequency"] is not None:
                lines.append(f'FREQUENCY PORT "{row["port"]}" {row["frequency"]:g} MHZ;')
        lines.append("")
    path.write_text("\n".join(lines))


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "   " + " ".join("=" * width for width in widths)
    out = [f".. table:: {title}", "", border]
    out.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(border)
    for row in rows:
        out.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(border)
    out.append("")
    return out


def write_rst(plan, banks, balls, die_banks, path):
    bonded, pairs, used, occupied, _ = arithmetic(plan, balls, die_banks)
    out = [".. generated by tools/pinplan.py from constraints/pins.csv and constraints/banks.csv, do not edit", ""]

    bank_rows = []
    for bank in sorted(set(die_banks) | set(bonded)):
        bank_rows.append((
            bank, SIDES.get(bank, "bottom"), die_banks.get(bank, 0), bonded.get(bank, 0),
            pairs.get(bank, 0) if bank in DIFFERENTIAL_BANKS else "",
            f"{banks[bank]:g} V" if bank in banks else "", occupied.get(bank, 0),
            bonded.get(bank, 0) - occupied.get(bank, 0)))
    bank_rows.append(("total", "", sum(die_banks.values()), sum(bonded.values()), sum(pairs.values()), "",
                      sum(occupied.values()), sum(bonded.values()) - sum(occupied.values())))
    out += table("Banks", ["Bank", "Side", "Die PIOs", "Bonded", "LVDS pairs", "VCCIO", "Used", "Free"], bank_rows)

    side_rows = []
    for side in ("left", "right", "top", "bottom"):
        side_banks = sorted(b for b, s in SIDES.items() if s == side)
        total = sum(bonded.get(b, 0) for b in side_banks)
        adc = sum(used.get((b, i), 0) for b in side_banks for i in ("adc_a", "adc_b"))
        sdram = sum(used.get((b, "sdram"), 0) for b in side_banks)
        other = sum(occupied.get(b, 0) for b in side_banks) - adc - sdram
        side_rows.append((side, ", ".join(str(b) for b in side_banks), total, adc, sdram, other,
                          total - adc - sdram - other))
    out += table("Balls per side", ["Side", "Banks", "Balls", "ADC", "SDRAM", "Other", "Free"], side_rows)
    out += [".. pin tables", ""]

    for interface in INTERFACES:
        rows = []
        for row in plan:
            if row["interface"] != interface:
                continue
            ball = balls[row["ball"]]
            pad = row["ball"] + (f" / {ball['complement']}" if row["standard"] == "LVDS" else "")
            notes = [ball["function"]] if ball["function"] else []
            if row["frequency"] is not None:
                notes.append(f"{row['frequency']:g} MHz")
            notes += [f"{k}={v}" for k, v in row["options"].items()]
            rows.append((f"``{row['port']}``", pad, ball["bank"], bel_name(ball), row["standard"], ", ".join(notes)))
        out += table(f"Pins, {INTERFACE_TITLES[interface]}", ["Port", "Ball", "Bank", "PIO", "Standard", "Notes"], rows)
    path.write_text("\n".join(out))


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the pin plan against the Trellis I/O database and write the LPF")
    parser.add_argument("--iodb", help=f"iodb.json of the {DEVICE} (default $TRELLIS_DB/ECP5/{DEVICE}/iodb.json)")
    parser.add_argument("--pins", default=str(ROOT / "constraints" / "pins.csv"))
    parser.add_argument("--banks", default=str(ROOT / "constraints" / "banks.csv"))
    parser.add_argument("--units", default=str(ROOT / "doc" / "units.rst"))
    parser.add_argument("--lpf", help="write the LPF here")
    parser.add_argument("--rst", help="write the pin tables here")
    args = parser.parse_args(argv)

    try:
        balls, die_banks = load_balls(database_path(args.iodb))
        top_ports = load_top_ports(Path(args.units))
        plan = load_plan(Path(args.pins))
        banks = load_banks(Path(args.banks))
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 2

    errors = check(plan, banks, balls, top_ports)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        print(f"pinplan: {len(errors)} errors in {args.pins}", file=sys.stderr)
        return 1

    bonded, pairs, _, occupied, _ = arithmetic(plan, balls, die_banks)
    left = bonded[6] + bonded[7]
    right = bonded[2] + bonded[3]
    print(f"pinplan: {len(plan)} ports on {len(plan) + sum(1 for r in plan if r['standard'] == 'LVDS')} balls, "
          f"left {left} balls, right {right}, top {bonded[0] + bonded[1]}, bank 8 {bonded[8]}, plan ok")
    if args.lpf:
        write_lpf(plan, balls, Path(args.lpf))
    if args.rst:
        write_rst(plan, banks, balls, die_banks, Path(args.rst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
