#!/usr/bin/env python3
import argparse
import csv
import json
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
DEVICE_OPTIONS = ["--85k", "--package", "CABGA381", "--speed", "8"]
PASS_THROUGH = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0", "TRELLIS_ECLKBUF": "ECLKI"}
INTERFACES = ["adc", "rgmii_rx", "rgmii_tx", "sdram", "flash", "adc_spi", "trigger"]


class BudgetError(Exception):
    pass


class Span:
    """A delay range in ps, with the count of pips that carry nextpnr's default delay."""

    def __init__(self, low, high, pips=0, default=0, sources=()):
        self.low, self.high, self.pips, self.default = low, high, pips, default
        self.sources = set(sources)

    def __add__(self, other):
        return Span(self.low + other.low, self.high + other.high, self.pips + other.pips,
                    self.default + other.default, self.sources | other.sources)

    def neg(self):
        return Span(-self.high, -self.low, self.pips, self.default, self.sources)


def fixed(value_ps, source):
    return Span(value_ps, value_ps, sources=[source])


class Image:
    def __init__(self, name, paths):
        self.name = name
        try:
            with open(paths) as handle:
                data = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise BudgetError(f"{paths}: {error}")
        self.cells, self.nets = data.get("cells", {}), data.get("nets", {})
        if not self.cells or not self.nets:
            raise BudgetError(f"{paths}: no I/O cells or nets")
        self.balls = {cell["attrs"]["LOC"]: name for name, cell in self.cells.items()
                      if cell["type"] == "TRELLIS_IO" and "LOC" in cell["attrs"]}
        self.sinks = {}
        for net_name, net in self.nets.items():
            for user in net["users"]:
                self.sinks[(user["cell"], user["port"])] = (net_name, net, user)

    def cell(self, name):
        if name not in self.cells:
            raise BudgetError(f"{self.name}: cell {name} is not in the routed netlist")
        return self.cells[name]

    def route_into(self, cell, port):
        if (cell, port) not in self.sinks:
            raise BudgetError(f"{self.name}: no routed net reaches {cell}.{port}")
        net_name, net, user = self.sinks[(cell, port)]
        route = user.get("route")
        if not route:
            raise BudgetError(f"{self.name}: the route of {net_name} to {cell}.{port} could not be traced")
        return net_name, net, Span(route["min"], route["max"], route["pips"], route["default_pips"], ["routed"])

    def route_out(self, cell, port, kinds):
        for net in self.nets.values():
            if net["driver"]["cell"] == cell and net["driver"]["port"] == port:
                for user in net["users"]:
                    if self.cells.get(user["cell"], {}).get("type") in kinds:
                        return self.route_into(user["cell"], user["port"])[2], user
        raise BudgetError(f"{self.name}: no routed net from {cell}.{port} to a {' or '.join(sorted(kinds))} cell")


class Budget:
    def __init__(self, images, parts, timing, pins):
        self.images, self.parts, self.timing = images, parts, timing
        self.balls = {row["port"]: row["ball"] for row in pins if row["ball"]}

    def part(self, name):
        if name not in self.parts:
            raise BudgetError(f"part figure {name} is not in the parts table")
        return self.parts[name]

    def part_span(self, name, scale=1000):
        row = self.part(name)
        return Span(round(row["min"] * scale), round(row["max"] * scale), sources=[row["source"]])

    # cell figures of the speed grade in the Trellis database
    def cell_entries(self, key):
        if key not in self.timing:
            raise BudgetError(f"timing database has no cell {key}")
        return self.timing[key]

    def io_path(self, io_type, from_pin, to_pin):
        for entry in self.cell_entries(f"PIO:IOTYPE={io_type}"):
            if entry["type"] == "IOPath" and entry["from_pin"] == from_pin and entry["to_pin"] == to_pin:
                return Span(min(entry["rising"] + entry["falling"]), max(entry["rising"] + entry["falling"]),
                            sources=["database"])
        raise BudgetError(f"timing database has no {io_type} path {from_pin} to {to_pin}")

    def logic_path(self, key, from_pin, to_pin):
        for entry in self.cell_entries(key):
            if entry["type"] == "IOPath" and entry["from_pin"] == from_pin and entry["to_pin"] == to_pin:
                return Span(min(entry["rising"] + entry["falling"]), max(entry["rising"] + entry["falling"]),
                            sources=["database"])
        raise BudgetError(f"timing database has no {key} path {from_pin} to {to_pin}")

    def setup_hold(self, key, pin, clock="CLK"):
        for entry in self.cell_entries(key):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", clock]:
                return max(entry["setup"]), max(entry["hold"])
        raise BudgetError(f"timing database has no setup and hold of {key} {pin}")

    # clock from its root (a pin or a PLL output) to a clock pin, through global buffers and edge clocks
    def insertion(self, image, cell, port):
        total = Span(0, 0, sources=["routed"])
        for _ in range(8):
            _, net, span = image.route_into(cell, port)
            total = total + span
            driver = net["driver"]
            if driver["cell"] is None:
                raise BudgetError(f"{image.name}: the clock of {cell}.{port} has no driver")
            kind = image.cell(driver["cell"])["type"]
            if kind in PASS_THROUGH:
                cell, port = driver["cell"], PASS_THROUGH[kind]
                continue
            if kind == "TRELLIS_IO":
                io_type = image.cell(driver["cell"])["attrs"].get("IO_TYPE", "")
                return total + self.io_path(io_type, "PAD", "PADDI"), image.cell(driver["cell"])["attrs"].get("hdlname", driver["cell"])
            if kind == "EHXPLLL":
                return total, f"PLL {driver['port']}"
            raise BudgetError(f"{image.name}: the clock of {cell}.{port} comes from a {kind}, which has no path here")
        raise BudgetError(f"{image.name}: the clock of {cell}.{port} passes more than 8 buffers")

    def io_cell(self, image, port):
        if port not in self.balls:
            raise BudgetError(f"port {port} is not in the pin table")
        if self.balls[port] not in image.balls:
            raise BudgetError(f"{image.name}: no I/O cell of {port} on ball {self.balls[port]}")
        name = image.balls[self.balls[port]]
        cell = image.cell(name)
        return name, cell, cell["attrs"].get("IO_TYPE", "")

    # pin to the D input of its I/O logic, with the input delay of the I/O cell
    def input_to_iologic(self, image, port):
        name, _, io_type = self.io_cell(image, port)
        logic = image.cell(name + "$IOL")
        # with an input delay in the I/O logic the pin reaches it on DI, else on PADDI
        port_in = "DI" if (name + "$IOL", "DI") in image.sinks else "PADDI"
        route = image.route_into(name + "$IOL", port_in)[2]
        taps = int(logic["params"].get("DELAY.DEL_VALUE", "0") or "0", 2)
        step = self.part_span("tap_step")
        delay = Span(taps * step.low, taps * step.high, sources=step.sources)
        return self.io_path(io_type, "PAD", "PADDI") + route + delay, taps

    # I/O logic output to the pin
    def iologic_to_pin(self, image, port, mode):
        name, _, io_type = self.io_cell(image, port)
        logic = name + "$IOL"
        image.cell(logic)
        route = image.route_into(name, "IOLDO")[2]
        clock, root = self.insertion(image, logic, "CLK")
        launch = self.logic_path(f"IOLOGIC:MODE={mode}", "CLK", "IOLDO")
        return clock + launch + route + self.io_path(io_type, "PADDO", "PAD"), root

    # fabric register to a pin, or into a cell port such as USRMCLKI
    def fabric_to(self, image, cell, port):
        _, net, route = image.route_into(cell, port)
        driver = net["driver"]
        if driver["cell"] is None or image.cell(driver["cell"])["type"] != "TRELLIS_FF":
            raise BudgetError(f"{image.name}: {cell}.{port} is not driven by a register")
        clock, root = self.insertion(image, driver["cell"], "CLK")
        launch = self.logic_path("SLOGICB", "CLK", "Q0")
        return clock + launch + route, root

    def fabric_output(self, image, port):
        name, _, io_type = self.io_cell(image, port)
        path, root = self.fabric_to(image, name, "I")
        return path + self.io_path(io_type, "PADDO", "PAD"), root

    def fabric_input(self, image, port):
        name, _, io_type = self.io_cell(image, port)
        route, user = image.route_out(name, "O", {"TRELLIS_FF", "TRELLIS_COMB"})
        if image.cell(user["cell"])["type"] != "TRELLIS_FF":
            raise BudgetError(f"{image.name}: {port} reaches {user['cell']} before a register")
        clock, root = self.insertion(image, user["cell"], "CLK")
        setup, hold = self.setup_hold("SLOGICB", "DI0")
        return self.io_path(io_type, "PAD", "PADDI") + route, clock, setup, hold, root


def hull(spans):
    spans = list(spans)
    result = Span(min(span.low for span in spans), max(span.high for span in spans))
    for span in spans:
        result.pips = max(result.pips, span.pips)
        result.default = max(result.default, span.default)
        result.sources |= span.sources
    return result


def ns(value_ps):
    return f"{value_ps / 1000:.2f}"


def span_text(span):
    if span.low == span.high:
        return ns(span.low)
    return f"{ns(span.low)} to {ns(span.high)}"


def source_text(span):
    sources = sorted(span.sources)
    if "routed" in span.sources and span.default:
        sources.remove("routed")
        if span.default == span.pips:
            sources.append(f"routed, {span.default} pips at 50 ps")
        else:
            sources.append(f"routed, {span.default} of {span.pips} pips at 50 ps")
    return ", ".join(sources) if sources else ""


class Table:
    def __init__(self, title, images):
        self.title, self.images, self.rows, self.margins = title, images, [], []

    def figure(self, item, spans, source=None):
        self.rows.append((item, [span_text(span) for span in spans], source or source_text(hull(spans))))

    def value(self, item, values, source=""):
        self.rows.append((item, values, source))

    def margin(self, item, values_ps, derivation=""):
        self.rows.append((item, [ns(value) for value in values_ps], derivation))
        self.margins.append((item, min(values_ps)))

    def render(self):
        headers = ["Item"] + self.images + ["Source"]
        cells = [[row[0]] + row[1] + [row[2]] for row in self.rows]
        widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) for i in range(len(headers))]
        rule = " ".join("=" * width for width in widths)
        lines = [f".. table:: {self.title}", ""]
        lines.append("   " + rule)
        lines.append("   " + " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
        lines.append("   " + rule)
        for row in cells:
            lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append("   " + rule)
        return "\n".join(lines) + "\n"


def ports_of(pins, interface, prefix=""):
    return [row["port"] for row in pins if row["interface"] == interface and row["port"].startswith(prefix)]


def rgmii_rx(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("RGMII receive, routed", names)
    data_ports = ports_of(pins, "rgmii", "eth_rxd") + ports_of(pins, "rgmii", "eth_rx_ctl")
    if not data_ports:
        raise BudgetError("pin table has no RGMII receive data ports")
    data, clocks, taps = [], [], set()
    for image in budget.images:
        arrivals = []
        for port in data_ports:
            arrival, tap = budget.input_to_iologic(image, port)
            arrivals.append(arrival)
            taps.add(tap)
        data.append(hull(arrivals))
        clocks.append(hull(budget.insertion(image, budget.io_cell(image, port)[0] + "$IOL", "CLK")[0]
                           for port in data_ports))
    expected = int(budget.part("rgmii_rx_taps")["max"])
    if taps != {expected}:
        raise BudgetError(f"RGMII receive input delay is {sorted(taps)} taps in the routed images, "
                          f"the parts table gives {expected}")
    setup, hold = budget.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
    phy_setup, phy_hold = budget.part_span("rgmii_rx_setup"), budget.part_span("rgmii_rx_hold")
    board, duty = budget.part_span("rgmii_board"), budget.part_span("rgmii_duty")
    table.value("input delay of RXD and RX_CTL", [f"{tap} taps" for tap in [min(taps)]] * len(names)
                if len(taps) == 1 else [", ".join(str(tap) for tap in sorted(taps))] * len(names), "netlist")
    table.figure("RXD and RX_CTL, pin to IDDRX1F with the input delay", data)
    table.figure("RXC, pin to IDDRX1F clock", clocks)
    table.value("IDDRX1F setup, hold", [f"{ns(setup)}, {ns(hold)}"] * len(names), "database")
    table.value("PHY window before, after RXC (internal delay)", [f"{ns(phy_setup.low)}, {ns(phy_hold.low)}"] * len(names),
                "assumed")
    table.figure("board skew", [board] * len(names), "assumed")
    table.figure("falling edge of RXC, duty cycle distortion", [duty] * len(names), "assumed")
    rising_setup = [phy_setup.low - board.high + clock.low - arrival.high - setup for clock, arrival in zip(clocks, data)]
    rising_hold = [phy_hold.low - board.high + arrival.low - clock.high - hold for clock, arrival in zip(clocks, data)]
    table.margin("setup margin, rising edge", rising_setup, "window - board + clock - data - setup")
    table.margin("hold margin, rising edge", rising_hold, "window - board + data - clock - hold")
    table.margin("setup margin, falling edge", [value - duty.high for value in rising_setup], "rising less duty")
    table.margin("hold margin, falling edge", [value - duty.high for value in rising_hold], "rising less duty")
    return table


def rgmii_tx(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("RGMII transmit, routed", names)
    ports = ports_of(pins, "rgmii", "eth_txd") + ports_of(pins, "rgmii", "eth_tx_ctl")
    skews, clocks, data = [], [], []
    for image in budget.images:
        clock = budget.iologic_to_pin(image, "eth_txc", "ODDRX1F")[0]
        outputs = hull(budget.iologic_to_pin(image, port, "ODDRX1F")[0] for port in ports)
        clocks.append(clock)
        data.append(outputs)
        skews.append(max(outputs.high - clock.low, clock.high - outputs.low))
    tolerance, board = budget.part_span("rgmii_tx_tolerance"), budget.part_span("rgmii_board")
    table.figure("TXC, eth_tx_clk at the PLL to the pin", clocks)
    table.figure("TXD and TX_CTL, eth_tx_clk at the PLL to the pin", data)
    table.value("largest skew between TXC and data at the pins", [ns(skew) for skew in skews], "")
    table.value("PHY tolerance, board skew", [f"{ns(tolerance.low)}, {ns(board.low)}"] * len(names), "assumed")
    table.margin("skew margin", [tolerance.low - board.high - skew for skew in skews], "tolerance - board - skew")
    return table


def sdram(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("SDRAM, routed", names)
    out_ports = [port for port in ports_of(pins, "sdram") if port != "sdram_clk" and not port.startswith("sdram_dq[")]
    dq_ports = ports_of(pins, "sdram", "sdram_dq[")
    advance = budget.part_span("sdram_advance")
    board = budget.part_span("sdram_board")
    tac, toh = budget.part_span("sdram_tac"), budget.part_span("sdram_toh")
    tis, tih = budget.part_span("sdram_tis"), budget.part_span("sdram_tih")
    setup, hold = budget.setup_hold("IOLOGIC:MODE=IREG", "DI")
    period = 10000
    clock_pins, outputs, reads, captures = [], [], [], []
    margins = {key: [] for key in ("write setup", "write hold", "read setup", "read hold")}
    for image in budget.images:
        clock_path, clock_root = budget.iologic_to_pin(image, "sdram_clk", "ODDRX1F")
        clock_pin = clock_path + board + advance.neg()
        output = hull([budget.iologic_to_pin(image, port, "OREG")[0] for port in out_ports + dq_ports]) + board
        read = hull(budget.input_to_iologic(image, port)[0] for port in dq_ports) + board
        capture = hull(budget.insertion(image, budget.io_cell(image, port)[0] + "$IOL", "CLK")[0] for port in dq_ports)
        clock_pins.append(clock_pin)
        outputs.append(output)
        reads.append(read)
        captures.append(capture)
        margins["write setup"].append(clock_pin.low + period - tis.high - output.high)
        margins["write hold"].append(output.low - clock_pin.high - tih.high)
        margins["read setup"].append(period + capture.low - setup - (clock_pin.high + tac.high + read.high))
        margins["read hold"].append(clock_pin.low + period + toh.low + read.low - (period + capture.high + hold))
    table.figure("SDRAM clock edge at the SDRAM pins, from ``sys_clk`` at the PLL", clock_pins)
    table.figure("commands, address and DQ at the SDRAM pins (OFS1P3DX)", outputs)
    table.figure("SDRAM pins to the DQ input registers (IFS1P3DX), with the board", reads)
    table.figure("``sys_clk`` at the DQ input registers", captures)
    table.value("input register setup, hold", [f"{ns(setup)}, {ns(hold)}"] * len(names), "database")
    table.margin("write setup margin", margins["write setup"], "clock + 10 - tIS - output")
    table.margin("write hold margin", margins["write hold"], "output - clock - tIH")
    table.margin("read setup margin", margins["read setup"], "10 + capture - setup - clock - tAC - input")
    table.margin("read hold margin", margins["read hold"], "clock + 10 + tOH + input - 10 - capture - hold")
    return table


def adc(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("ADC lanes, routed", names)
    unit = budget.part_span("adc_unit_interval").low
    closure = budget.part_span("adc_closure").low
    step = budget.part_span("tap_step").high
    taps = int(budget.part("adc_taps")["max"])
    setup, hold = budget.setup_hold("IOLOGIC:MODE=IDDRX2F", "DI", "ECLK")
    eye = unit - closure - setup - hold
    spreads, clocks = [], []
    for image in budget.images:
        offsets = []
        for side in ("adc_a", "adc_b"):
            lanes = ports_of(pins, side, f"{side}_data") + ports_of(pins, side, f"{side}_fco")
            if not lanes:
                raise BudgetError(f"pin table has no lanes of {side}")
            arrivals = [budget.input_to_iologic(image, lane)[0] for lane in lanes]
            insertions = [budget.insertion(image, budget.io_cell(image, lane)[0] + "$IOL", "ECLK")[0] for lane in lanes]
            clocks.append(hull(insertions))
            relative = [Span(arrival.low - clock.high, arrival.high - clock.low, max(arrival.pips, clock.pips),
                             max(arrival.default, clock.default), arrival.sources | clock.sources)
                        for arrival, clock in zip(arrivals, insertions)]
            offsets.append(hull(relative))
        spreads.append(offsets)
    for index, side in enumerate(("A", "B")):
        table.figure(f"ADC {side} lanes at the IDDRX2F less the edge clock", [offsets[index] for offsets in spreads])
    table.value("IDDRX2F setup, hold at the edge clock", [f"{ns(setup)}, {ns(hold)}"] * len(names), "database")
    table.value("eye after closure, setup and hold", [ns(eye)] * len(names), "")
    table.margin("eye margin, +/- about the trained point", [eye / 2] * len(names), "eye / 2")
    needed = [max(offset.high - offset.low for offset in offsets) + unit + eye for offsets in spreads]
    table.value("delay range that finds a whole eye on every lane", [ns(value) for value in needed],
                "lane spread + UI + eye")
    table.margin("margin of the tap range", [taps * step - value for value in needed], f"{taps} taps - range")
    return table


def flash(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("Configuration flash, routed", names)
    half = budget.part_span("flash_half_period").low
    board = budget.part_span("flash_board")
    usrmclk = budget.part_span("usrmclk")
    setup_flash, hold_flash = budget.part_span("flash_setup").low, budget.part_span("flash_hold").low
    valid, output_hold = budget.part_span("flash_valid").high, budget.part_span("flash_output_hold").low
    clocks, mosis, misos = [], [], []
    margins = {key: [] for key in ("mosi setup", "mosi hold", "miso setup", "miso hold")}
    for image in budget.images:
        clock_cells = [name for name, cell in image.cells.items() if cell["type"] == "USRMCLK"]
        if len(clock_cells) != 1:
            raise BudgetError(f"{image.name}: expected one USRMCLK, found {len(clock_cells)}")
        clock = budget.fabric_to(image, clock_cells[0], "PADDO")[0] + usrmclk
        mosi = budget.fabric_output(image, "flash_mosi")[0]
        miso, register_clock, setup, hold, _ = budget.fabric_input(image, "flash_miso")
        clocks.append(clock)
        mosis.append(mosi)
        misos.append(miso)
        margins["mosi setup"].append(half + clock.low + board.low - mosi.high - board.high - setup_flash)
        margins["mosi hold"].append(2 * half + mosi.low + board.low - half - clock.high - board.high - hold_flash)
        sample = 3 * half // 2 + register_clock.low
        margins["miso setup"].append(sample - (clock.high + board.high + valid + board.high + miso.high) - setup)
        later = 2 * half + clock.low + board.low + output_hold + board.low + miso.low
        margins["miso hold"].append(later - (3 * half // 2 + register_clock.high) - hold)
    table.figure("register to MCLK pin through USRMCLK", clocks)
    table.figure("register to the MOSI pin", mosis)
    table.figure("MISO pin to its register", misos)
    table.margin("MOSI setup at the rising edge", margins["mosi setup"], "")
    table.margin("MOSI hold after the rising edge", margins["mosi hold"], "")
    table.margin("MISO setup at the sampling register", margins["miso setup"], "")
    table.margin("MISO hold", margins["miso hold"], "")
    return table


def adc_spi(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("ADC SPI, routed", names)
    half = 40000
    board = budget.part_span("flash_board")
    read = budget.part_span("spi_read_input")
    converter_setup, converter_hold = budget.part_span("spi_setup").low, budget.part_span("spi_hold").low
    valid = budget.part_span("spi_valid")
    outputs, skews = [], []
    margins = {key: [] for key in ("setup", "hold", "read setup", "read hold")}
    for image in budget.images:
        sclk = budget.fabric_output(image, "adc_sclk")[0]
        sdio = budget.fabric_output(image, "adc_sdio")[0]
        outputs.append(hull([sclk, sdio]))
        skew = max(sdio.high - sclk.low, sclk.high - sdio.low)
        skews.append(skew)
        margins["setup"].append(half - skew - converter_setup)
        margins["hold"].append(half - skew - converter_hold)
        margins["read setup"].append(2 * half - (sclk.high + board.high + valid.high + board.high + read.high))
        margins["read hold"].append(sclk.low + board.low + valid.low + board.low + read.low)
    table.figure("register to SCLK and SDIO pins", outputs)
    table.value("largest skew between SCLK and SDIO", [ns(skew) for skew in skews], "")
    table.figure("SDIO pin to its register, with setup or hold", [read] * len(names), "assumed")
    table.margin("SDIO setup at the converter", margins["setup"], "40 - skew - setup")
    table.margin("SDIO hold at the converter", margins["hold"], "40 - skew - hold")
    table.margin("read data setup at the unit", margins["read setup"], "80 - SCLK - board - valid - board - input")
    table.margin("read data hold at the unit", margins["read hold"], "SCLK + board + valid + board + input")
    return table


def trigger(budget, pins):
    names = [image.name for image in budget.images]
    table = Table("Trigger-out, routed", names)
    pipeline = budget.part_span("trigger_adc_pipeline")
    samples = budget.part("trigger_fpga_samples")
    limit = budget.part_span("trigger_limit").low
    paths = [budget.iologic_to_pin(image, "trig_out", "ODDRX1F") for image in budget.images]
    for _, root in paths:
        if root != "PLL CLKOP":
            raise BudgetError(f"trigger-out is clocked from {root}, not from the sample PLL's CLKOP")
    fpga = Span(round(samples["min"] * 12500), round(samples["max"] * 12500), sources=[samples["source"]])
    table.figure("ADC pipeline", [pipeline] * len(names), "assumed")
    table.figure("pins to the I/O register of trigger-out", [fpga] * len(names), samples["source"])
    table.figure("``proc_clk`` at the PLL to the pin", [path for path, _ in paths])
    totals = [pipeline + fpga + path for path, _ in paths]
    table.figure("total", totals, "")
    table.margin("margin to the 500 ns limit", [limit - total.high for total in totals], "")
    return table


BUILDERS = {"adc": adc, "rgmii_rx": rgmii_rx, "rgmii_tx": rgmii_tx, "sdram": sdram, "flash": flash,
            "adc_spi": adc_spi, "trigger": trigger}


def read_parts(path):
    parts = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                parts[row["figure"]] = {"min": float(row["min"]), "max": float(row["max"]), "source": row["source"],
                                        "item": row["item"]}
            except (KeyError, TypeError, ValueError) as error:
                raise BudgetError(f"{path}: bad row {row}: {error}")
    return parts


def read_pins(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def extract(args):
    env = dict(os.environ, IO_PATHS_OUT=os.path.abspath(args.output))
    if os.path.exists(args.output):
        os.remove(args.output)
    log = args.output + ".log"
    command = ["nextpnr-ecp5", *DEVICE_OPTIONS, "--json", args.routed, "--run", str(HERE / "io_paths.py"),
               "--log", log]
    result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(args.output):
        raise BudgetError(f"nextpnr-ecp5 did not write {args.output} (exit {result.returncode}, see {log})")


def table(args):
    images = []
    for spec in args.image:
        name, _, paths = spec.partition("=")
        if not paths:
            raise BudgetError(f"--image {spec}: expected NAME=PATHS")
        images.append(Image(name, paths))
    try:
        with open(args.timing) as handle:
            timing = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise BudgetError(f"{args.timing}: {error}")
    pins = read_pins(args.pins)
    budget = Budget(images, read_parts(args.parts), timing, pins)
    interfaces = args.interface or INTERFACES
    tables = [(name, BUILDERS[name](budget, pins)) for name in interfaces]

    lines = [f".. generated by tools/io_budget.py from {args.source}; make io-budget writes it", ""]
    for name, result in tables:
        lines += [f".. {name} table", "", result.render()]
    lines += [".. summary table", "", ".. table:: Smallest routed margin of each interface", ""]
    rows = []
    for name, result in tables:
        item, value = min(result.margins, key=lambda margin: margin[1])
        rows.append((result.title.replace(", routed", ""), item, ns(value) + " ns", "miss" if value < 0 else "met"))
    headers = ("Interface", "Tightest path", "Margin", "State")
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines += [rule, "   " + " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["   " + " ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    text = "\n".join(lines)
    if args.rst:
        pathlib.Path(args.rst).write_text(text)
    else:
        sys.stdout.write(text)
    for row in rows:
        print(f"io-budget: {row[0]}: {row[1]} {row[2]} ({row[3]})", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="interface timing budgets from the routed I/O paths of nextpnr")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("extract", help="routed arcs of the I/O nets of a routed netlist, through nextpnr")
    run.add_argument("routed", help="routed JSON written by nextpnr --write")
    run.add_argument("-o", "--output", required=True)
    write = commands.add_parser("table", help="budget tables from the extracted paths of one or more images")
    write.add_argument("--image", action="append", required=True, help="NAME=PATHS, one per image")
    write.add_argument("--parts", required=True, help="part figures, constraints/io_parts.csv")
    write.add_argument("--pins", required=True, help="pin table, constraints/pins.csv")
    write.add_argument("--timing", required=True, help="cells.json of the speed grade in the Trellis database")
    write.add_argument("--source", required=True, help="run named in the generated file")
    write.add_argument("--interface", action="append", choices=INTERFACES, help="only these interfaces")
    write.add_argument("--rst", help="generated table, else standard output")
    args = parser.parse_args()
    try:
        (extract if args.command == "extract" else table)(args)
    except BudgetError as error:
        sys.exit(f"io-budget: {error}")


if __name__ == "__main__":
    main()
