#!/usr/bin/env python3
"""RGMII receive and transmit timing budget of every port, and the host SPI pins, from the routed design."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import CheckError, Design, Timing, clock_periods, read_sdf  # noqa: E402

TRELLIS = "/usr/local/share/trellis/database/ECP5"
CELL_TIMING = TRELLIS + "/timing/speed_7/cells.json"
PACKAGE_DB = TRELLIS + "/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
PORTS = 8

# Assumed figures, none of them reported by a tool we run (ns)
PHY_SETUP = 1.2        # RGMII 2.0, data valid before RXC at the PHY pins, internal delay on
PHY_HOLD = 1.2         # RGMII 2.0, data valid after RXC at the PHY pins
PHY_TX_SKEW = 0.5      # RGMII 2.0, data to TXC skew the PHY accepts at its pins, delay added inside
BOARD_SKEW = 0.1       # trace mismatch between a clock and its data lines
SCK_PERIOD = 80.0      # SPI at 12.5 MHz
HOST_SETUP = 5.0       # host MISO setup at its SCK rising edge
BOARD_SPI = 1.0        # SPI trace, each way


def db_figures(path):
    """Pad buffer and DDR register figures of the Trellis timing database, speed grade 7."""
    cells = json.load(open(path))

    def iopath(kind, source, target):
        for entry in cells[kind]:
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise CheckError("timing database: no %s %s -> %s" % (kind, source, target))

    def setuphold(kind, pin):
        for entry in cells[kind]:
            if entry.get("type") == "SetupHold" and entry["pin"] == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise CheckError("timing database: no %s setup/hold on %s" % (kind, pin))

    figures = {
        "in25": iopath("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI"),
        "out25": iopath("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
        "in33": iopath("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "out33": iopath("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
        "oe33": iopath("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD"),
        "oddr": iopath("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
        "iddr": setuphold("IOLOGIC:MODE=IDDRX1F", "DI"),
    }
    return figures


def read_lpf(path):
    sites, types = {}, {}
    for line in open(path):
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
        if match:
            sites[match.group(1)] = match.group(2)
        match = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)".*IO_TYPE=(\w+)', line)
        if match:
            types[match.group(1)] = match.group(2)
    if not sites:
        raise CheckError("constraint file %s has no LOCATE" % path)
    return sites, types


def pin_functions(path):
    data = json.load(open(path))
    package = data["packages"][PACKAGE]
    by_place = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    result = {}
    for site, place in package.items():
        meta = by_place.get((place["row"], place["col"], place["pio"]), {})
        result[site] = (meta.get("bank"), meta.get("function", ""))
    return result


class Paths:
    def __init__(self, design, arcs, nets):
        self.design = design
        self.arcs = arcs
        self.nets = nets

    def io_cell(self, port_name):
        name = port_name + "$tr_io"
        if name not in self.design.cells:
            raise CheckError("no I/O cell for pin %s in the routed netlist" % port_name)
        return name

    def net_delay(self, source, target):
        key = source + target
        if key not in self.nets:
            raise CheckError("SDF has no routed delay %s/%s -> %s/%s" % (source + target))
        return self.nets[key]

    def sinks(self, cell_name, pin):
        bit = self.design.net(cell_name, pin)
        if bit is None:
            return []
        return self.design.sinks.get(bit, [])

    def clock_to_io(self, pin_name):
        """Routed delay from a clock pin's buffer to every I/O register it clocks, through its DCC."""
        start = (self.io_cell(pin_name), "O")
        result = {}
        stack = [(start, 0.0, [])]
        while stack:
            node, delay, via = stack.pop()
            for sink in self.sinks(*node):
                step = delay + self.net_delay(node, sink)
                kind = self.design.cells[sink[0]]["type"]
                if kind == "DCCA" and sink[1] == "CLKI":
                    cell_delay = self.arcs.get(sink[0], {}).get(("CLKI", "CLKO"), 0.0)
                    stack.append(((sink[0], "CLKO"), step + cell_delay, via + [(sink[0], step)]))
                elif kind in ("IOLOGIC", "SIOLOGIC") and sink[1] == "CLK":
                    result[sink[0]] = (step, via)
        return result

    def pad_to_io(self, pin_name):
        """Routed delay from an input buffer to the I/O register behind it."""
        start = (self.io_cell(pin_name), "O")
        found = [(sink, self.net_delay(start, sink)) for sink in self.sinks(*start)
                 if self.design.cells[sink[0]]["type"] in ("IOLOGIC", "SIOLOGIC")]
        if len(found) != 1:
            raise CheckError("pin %s does not feed exactly one I/O register (%d)" % (pin_name, len(found)))
        return found[0]

    def io_to_pad(self, pin_name):
        """Routed delay from the output register in the I/O cell to the output buffer."""
        cell = self.io_cell(pin_name)
        for pin in ("IOLDO", "I"):
            bit = self.design.net(cell, pin)
            driver = self.design.driver.get(bit) if bit is not None else None
            if driver and self.design.cells[driver[0]]["type"] in ("IOLOGIC", "SIOLOGIC"):
                return driver[0], self.net_delay(driver, (cell, pin))
        raise CheckError("pin %s is not driven from an I/O register" % pin_name)

    def clock_of(self, io_logic):
        bit = self.design.net(io_logic, "CLK")
        driver = self.design.driver.get(bit)
        if driver is None or self.design.cells[driver[0]]["type"] != "DCCA":
            raise CheckError("%s is not clocked from a DCC" % io_logic)
        return driver, self.net_delay(driver, (io_logic, "CLK"))


def receive(paths, db, sites, types, functions, port, lines):
    clock_pin = "rgmii_rxc[%d]" % port
    data_pins = ["rgmii_rxd[%d]" % (4 * port + i) for i in range(4)] + ["rgmii_rx_ctl[%d]" % port]
    for pin in [clock_pin] + data_pins:
        if types.get(pin) != "LVCMOS25":
            raise CheckError("%s is %s, this budget assumes LVCMOS25" % (pin, types.get(pin)))
    clocked = paths.clock_to_io(clock_pin)
    clock_delays, data_delays = [], []
    for pin in data_pins:
        (io_logic, _port), data_delay = paths.pad_to_io(pin)
        if io_logic not in clocked:
            raise CheckError("%s is captured by %s, which %s does not clock" % (pin, io_logic, clock_pin))
        clock_delays.append(clocked[io_logic][0])
        data_delays.append(data_delay)
    buffer_min, buffer_max = db["in25"]
    setup, hold = db["iddr"]

    # requirement at the pins with no global network delay, then the largest such delay hold allows
    setup_need = (buffer_max + max(data_delays)) - (buffer_min + min(clock_delays)) + setup
    hold_need = (buffer_max + max(clock_delays)) - (buffer_min + min(data_delays)) + hold
    setup_margin = PHY_SETUP - BOARD_SKEW - setup_need
    hold_margin = PHY_HOLD - BOARD_SKEW - hold_need
    dcc = sorted({via[0][0] for _delay, via in clocked.values() if via})
    site = sites.get(clock_pin, "?")
    lines.append("  %d  %-4s %-11s %-34s %5.2f-%4.2f  %5.2f-%4.2f  %5.2f  %5.2f  %5.2f  %5.2f" % (
        port, site, functions.get(site, (None, ""))[1], ",".join(dcc), min(clock_delays), max(clock_delays),
        min(data_delays), max(data_delays), setup_need, hold_need, setup_margin, hold_margin))
    return setup_margin, hold_margin


def transmit(paths, db, port, lines):
    clock_pin = "rgmii_txc[%d]" % port
    pins = [clock_pin, "rgmii_tx_ctl[%d]" % port] + ["rgmii_txd[%d]" % (4 * port + i) for i in range(4)]
    oddr_min, oddr_max = db["oddr"]
    out_min, out_max = db["out25"]
    timing = {}
    clocks = set()
    for pin in pins:
        io_logic, to_pad = paths.io_to_pad(pin)
        driver, clock_delay = paths.clock_of(io_logic)
        clocks.add(driver[0])
        timing[pin] = (clock_delay + oddr_min + to_pad + out_min, clock_delay + oddr_max + to_pad + out_max)
    if len(clocks) != 1:
        raise CheckError("port %d transmit cells are on %d clock buffers" % (port, len(clocks)))
    clock_early, clock_late = timing[clock_pin]
    late = max(timing[p][1] for p in pins[1:]) - clock_early
    early = clock_late - min(timing[p][0] for p in pins[1:])
    skew = max(late, early)
    margin = PHY_TX_SKEW - BOARD_SKEW - skew
    lines.append("  %d  %6.2f-%5.2f  %6.2f  %6.2f  %6.2f" % (
        port, clock_early, clock_late, late, early, margin))
    return margin


def spi(paths, timing, db, lines):
    """MISO from its register to the pad, from the propagated arrivals."""
    cell = paths.io_cell("spi_miso")
    results = {}
    for pin, label, pad in (("I", "data", db["out33"][1]), ("T", "enable", db["oe33"][1])):
        arrivals = timing.arrival.get((cell, pin), {})
        launched = [figures[0] for (clock, kind), figures in arrivals.items() if kind == "register"]
        if not launched:
            raise CheckError("spi_miso %s is not driven from a register" % label)
        results[label] = max(launched) + pad
        lines.append("  MISO %-6s register to pad: %.2f ns (routed %.2f ns, pad buffer %.2f ns)" % (
            label, results[label], max(launched), pad))
    # The enable follows CS_N, which leads the first data bit by a whole command.
    return results["data"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON, for the clock periods")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        db = db_figures(CELL_TIMING)
        functions = pin_functions(PACKAGE_DB)
        sites, types = read_lpf(args.lpf)
        arcs, setups, nets = read_sdf(args.sdf)
        design = Design(args.routed)
        paths = Paths(design, arcs, nets)
        timing = Timing(design, arcs, setups, nets, clock_periods(json.load(open(args.report))))
        timing.propagate()

        lines.append("Trellis database, speed grade 7 (ns): LVCMOS25 input buffer %.3f-%.3f, output buffer "
                     "%.3f-%.3f; IDDRX1F setup %.3f hold %.3f; ODDRX1F clock to output %.3f-%.3f" % (
                         db["in25"] + db["out25"] + db["iddr"] + db["oddr"]))
        lines.append("assumed (ns): PHY data valid %.1f before and %.1f after RXC; PHY accepts TXC skew "
                     "+/-%.1f; board skew %.2f; global clock network from DCC to I/O cell 0 "
                     "(not modelled by nextpnr)" % (PHY_SETUP, PHY_HOLD, PHY_TX_SKEW, BOARD_SKEW))
        lines.append("")
        lines.append("receive, at the FPGA pins (ns)")
        lines.append("  p  RXC  function    clock buffer                        clock path   "
                     "data path   setup  hold   setup  hold")
        lines.append("  %-52s %-11s %-11s needed needed margin margin" % ("", "routed", "routed"))
        receive_margins = []
        for port in range(PORTS):
            receive_margins.append(receive(paths, db, sites, types, functions, port, lines))
        worst_hold = min(hold for _setup, hold in receive_margins)
        worst_setup = min(setup for setup, _hold in receive_margins)
        lines.append("  worst setup margin %.2f ns, worst hold margin %.2f ns; hold stays positive for a "
                     "global clock network delay up to %.2f ns" % (worst_setup, worst_hold, worst_hold))
        if worst_setup < 0 or worst_hold < 0:
            failures.append("receive margin negative even with no global clock network delay")

        lines.append("")
        lines.append("transmit, TXC and its five data pins leave ODDRX1F cells on clk125 (ns)")
        lines.append("  p  TXC at pad     data late  data early  margin")
        for port in range(PORTS):
            margin = transmit(paths, db, port, lines)
            if margin < 0:
                failures.append("transmit skew of port %d over the PHY's window" % port)

        lines.append("")
        lines.append("host SPI")
        miso = spi(paths, timing, db, lines)
        host_margin = SCK_PERIOD - 3 * 13.333 - miso - 2 * BOARD_SPI - HOST_SETUP
        lines.append("  MISO setup margin at the host, three core cycles after SCK: %.1f ns" % host_margin)
        if host_margin < 0:
            failures.append("MISO setup at the host")
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("rgmii-budget: FAIL, %s" % error)
        return 1

    lines.append("")
    if failures:
        lines += ["FAIL: %s" % failure for failure in failures]
        lines.append("rgmii-budget: FAIL")
    else:
        lines.append("rgmii-budget: pass at nextpnr's clock network figures; the receive hold margin "
                     "above is what a real global network delay must stay under")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
