#!/usr/bin/env python3
"""Check that the RGMII transmit cells of a synthesized netlist are fed from clk125 registers."""

import argparse
import json
import sys

FF_DEFAULTS = {"CEMUX": "1", "CLKMUX": "CLK", "LSRMUX": "LSR", "SRMODE": "LSR_OVER_CE", "GSR": "ENABLED"}

# combinational cells and the inputs their outputs depend on
COMBINATIONAL = {
    "LUT4": ("A", "B", "C", "D"),
    "PFUMX": ("ALUT", "BLUT", "C0"),
    "L6MUX21": ("D0", "D1", "SD"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
}


class Netlist:
    def __init__(self, path, top_name):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top_name not in modules:
            raise ValueError("no module %s in %s" % (top_name, path))
        top = modules[top_name]
        self.ports = top["ports"]
        self.cells = top["cells"]
        self.global_reset = any(cell["type"] in ("GSR", "SGSR") for cell in self.cells.values())

        self.drivers = {}
        self.names = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.drivers.setdefault(bit, []).append(("port", "%s[%d]" % (name, index)))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise ValueError("cell %s (%s) has no port directions" % (name, cell["type"]))
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append((name, pin))
        for name, net in top["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                self.names.setdefault(bit, []).append(name if len(bits) == 1 else "%s[%d]" % (name, index))

    def net(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        names = self.names.get(bit, [])
        public = ([name for name in names if not any(mark in name for mark in ("$", "_TRELLIS_", "_LUT4_"))]
                  or [name for name in names if "$" not in name] or names)
        return min(public, key=len) if public else "net %d" % bit

    def driver(self, bit):
        found = self.drivers.get(bit, [])
        if len(found) != 1:
            raise ValueError("%s has %d drivers" % (self.net(bit), len(found)))
        return found[0]

    def pin(self, cell, name):
        bits = self.cells[cell]["connections"].get(name)
        if bits is None:
            return None
        if len(bits) != 1:
            raise ValueError("pin %s of %s is %d bits wide" % (name, cell, len(bits)))
        return bits[0]


def ff_parameter(cell, name):
    return str(cell["parameters"].get(name, FF_DEFAULTS[name])).strip()


def asynchronous_reset(netlist, name):
    """The net that sets or clears flop `name` without a clock edge, or None."""
    cell = netlist.cells[name]
    lsr = netlist.pin(name, "LSR")
    if ff_parameter(cell, "SRMODE") == "ASYNC" and lsr is not None:
        active = "0" if ff_parameter(cell, "LSRMUX") == "INV" else "1"
        if not isinstance(lsr, str) or lsr == active:
            return netlist.net(lsr)
    if ff_parameter(cell, "GSR") == "ENABLED" and netlist.global_reset:
        return "the global set/reset"
    return None


def clock_fault(netlist, name, clock_bit, clock_pin="CLK", invert_parameter="CLKMUX"):
    cell = netlist.cells[name]
    bit = netlist.pin(name, clock_pin)
    if bit != clock_bit:
        return "is clocked by %s, not %s" % (netlist.net(bit), netlist.net(clock_bit))
    if str(cell["parameters"].get(invert_parameter, "CLK")).strip() == "INV":
        return "is clocked on the falling edge of %s" % netlist.net(clock_bit)
    return None


def synchronous_inputs(netlist, name):
    cell = netlist.cells[name]
    inputs = [("DI", netlist.pin(name, "DI"))]
    if ff_parameter(cell, "CEMUX") in ("CE", "INV"):
        inputs.append(("CE", netlist.pin(name, "CE")))
    if ff_parameter(cell, "SRMODE") != "ASYNC" and ff_parameter(cell, "LSRMUX") in ("LSR", "INV"):
        lsr = netlist.pin(name, "LSR")
        if lsr is not None:
            inputs.append(("LSR", lsr))
    return [(pin, bit) for pin, bit in inputs if bit is not None]


def cone_sources(netlist, start_bits, clock_bit):
    """Faults of the registers and pins that reach start_bits through logic alone."""
    faults = []
    seen = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                faults.append("an undriven input (%s)" % bit)
            continue
        if bit in seen:
            continue
        seen.add(bit)

        source, pin = netlist.driver(bit)
        if source == "port":
            faults.append("the top-level input %s, with no register between" % pin)
            continue
        cell = netlist.cells[source]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            stack.extend(netlist.pin(source, name) for name in COMBINATIONAL[kind]
                         if netlist.pin(source, name) is not None)
        elif kind == "TRELLIS_FF":
            fault = clock_fault(netlist, source, clock_bit)
            if fault:
                faults.append("flop %s, which %s" % (netlist.net(bit), fault))
            reset = asynchronous_reset(netlist, source)
            if reset:
                faults.append("flop %s, which is set or cleared at once by %s" % (netlist.net(bit), reset))
        elif kind == "TRELLIS_DPR16X4" and pin == "DO":
            stack.extend(cell["connections"]["RAD"])
            fault = clock_fault(netlist, source, clock_bit, "WCK", "WCKMUX")
            if fault:
                faults.append("distributed RAM %s, which %s" % (source, fault))
        elif kind == "DP16KD" and pin.startswith(("DOA", "DOB")):
            side = pin[2]
            fault = clock_fault(netlist, source, clock_bit, "CLK" + side, "CLK%sMUX" % side)
            if fault:
                faults.append("block RAM %s, which %s" % (source, fault))
            reset = netlist.pin(source, "RST" + side)
            if (str(cell["parameters"].get("RESETMODE", "SYNC")).strip() == "ASYNC"
                    and reset is not None and reset != "0"):
                faults.append("block RAM %s, whose port %s is cleared at once by %s"
                              % (source, side, netlist.net(reset)))
        else:
            raise ValueError("unparsed cell %s (%s) drives %s" % (source, kind, netlist.net(bit)))
    return faults


def pin_cell(netlist, bit):
    """The ODDRX1F that drives a top-level output bit, straight or through its I/O buffer."""
    found = netlist.drivers.get(bit, [])
    if not found:
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit]:
                return pin_cell(netlist, netlist.pin(name, "I"))
        return None, "nothing"
    if len(found) > 1:
        return None, "%d cells" % len(found)
    name, pin = found[0]
    if name == "port":
        return None, "the input %s" % pin
    kind = netlist.cells[name]["type"]
    if kind == "ODDRX1F" and pin == "Q":
        return name, None
    if kind == "TRELLIS_IO" and pin == "O":
        return None, "the input buffer %s" % name
    return None, "%s %s" % (kind, name)


def check_pin(netlist, label, bit, clock_bit, strict):
    """Faults of one transmit pin, and a short note of what feeds it."""
    oddr, other = pin_cell(netlist, bit)
    if oddr is None:
        return ["%s: no ODDRX1F drives the pin, it is driven by %s" % (label, other)], "no ODDRX1F"
    faults = []
    sclk = netlist.pin(oddr, "SCLK")
    if sclk != clock_bit:
        faults.append("%s: ODDRX1F %s is clocked by %s, not %s"
                      % (label, oddr, netlist.net(sclk), netlist.net(clock_bit)))
    reset = netlist.pin(oddr, "RST")
    if reset not in (None, "0"):
        faults.append("%s: RST of ODDRX1F %s is %s, expected tied low" % (label, oddr, netlist.net(reset)))
    if netlist.global_reset and str(netlist.cells[oddr]["parameters"].get("GSR", "ENABLED")).strip() == "ENABLED":
        faults.append("%s: ODDRX1F %s is cleared by the global set/reset" % (label, oddr))

    feeds = []
    for data in ("D0", "D1"):
        source_bit = netlist.pin(oddr, data)
        where = "%s %s" % (label, data)
        if source_bit in ("0", "1"):
            feeds.append("constant")
            continue
        if source_bit is None or isinstance(source_bit, str):
            faults.append("%s: is %s" % (where, "unconnected" if source_bit is None else "undriven"))
            continue
        source, pin = netlist.driver(source_bit)
        if source == "port":
            faults.append("%s: is driven by the input %s, not by a flop" % (where, pin))
            continue
        kind = netlist.cells[source]["type"]
        if kind != "TRELLIS_FF":
            feeds.append("logic")
            faults.append("%s: is driven by %s %s, not by a flop" % (where, kind, netlist.net(source_bit)))
            if kind not in COMBINATIONAL:
                continue
            for fault in sorted(set(cone_sources(netlist, [source_bit], clock_bit))):
                faults.append("%s: the %s in front of it is fed by %s" % (where, kind, fault))
            continue
        feeds.append("flop")

        flop = netlist.net(source_bit)
        fault = clock_fault(netlist, source, clock_bit)
        if fault:
            faults.append("%s: flop %s %s" % (where, flop, fault))
        reset = asynchronous_reset(netlist, source)
        if reset and strict:
            faults.append("%s: flop %s is set or cleared at once by %s" % (where, flop, reset))
        elif reset:
            reset_bit = netlist.pin(source, "LSR")
            reset_source = netlist.drivers.get(reset_bit, [("", "")])[0][0]
            if (isinstance(reset_bit, str) or reset_source not in netlist.cells
                    or netlist.cells[reset_source]["type"] != "TRELLIS_FF"
                    or clock_fault(netlist, reset_source, clock_bit)):
                faults.append("%s: flop %s is cleared by %s, which is not a %s flop"
                              % (where, flop, reset, netlist.net(clock_bit)))
        if strict:
            inputs = synchronous_inputs(netlist, source)
            for fault in sorted(set(cone_sources(netlist, [bit for _, bit in inputs], clock_bit))):
                faults.append("%s: flop %s is fed by %s" % (where, flop, fault))
    return faults, "+".join(sorted(set(feeds)))


def plural(count, word):
    return word if count == 1 else word + "s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON netlist")
    parser.add_argument("--top", default="ackf_top")
    parser.add_argument("--clock", default="clk125", help="net that must clock every transmit cell")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError, KeyError) as error:
        print("tx-registers: FAIL, cannot read the netlist: %s" % error)
        return 1

    missing = [name for name in ("rgmii_txc", "rgmii_tx_ctl", "rgmii_txd") if name not in netlist.ports]
    if missing:
        print("tx-registers: FAIL, no top-level port %s" % ", ".join(missing))
        return 1
    clock_bits = {bit for bit, names in netlist.names.items() if args.clock in names}
    if len(clock_bits) != 1:
        print("tx-registers: FAIL, the netlist has %d nets named %s" % (len(clock_bits), args.clock))
        return 1
    clock_bit = clock_bits.pop()

    control = netlist.ports["rgmii_tx_ctl"]["bits"]
    clock_out = netlist.ports["rgmii_txc"]["bits"]
    data = netlist.ports["rgmii_txd"]["bits"]
    count = len(control)
    if len(clock_out) != count or len(data) != 4 * count:
        print("tx-registers: FAIL, %d TX_CTL, %d TXC and %d TXD pins do not make whole ports"
              % (count, len(clock_out), len(data)))
        return 1

    total = 0
    try:
        for port in range(count):
            pins = [("rgmii_txc[%d]" % port, clock_out[port], True),
                    ("rgmii_tx_ctl[%d]" % port, control[port], True)]
            pins += [("rgmii_txd[%d]" % bit, data[bit], False) for bit in range(4 * port, 4 * port + 4)]
            faults = []
            feeds = []
            for label, bit, strict in pins:
                found, feed = check_pin(netlist, label, bit, clock_bit, strict)
                faults += found
                feeds.append(feed)
            summary = "txc %s, tx_ctl %s, txd %s" % (feeds[0], feeds[1], "/".join(feeds[2:]))
            print("port %d: %s: %s" % (port, summary, "FAIL" if faults else "pass"))
            for fault in faults:
                print("  FAIL: " + fault)
            total += len(faults)
    except ValueError as error:
        print("tx-registers: FAIL, %s" % error)
        return 1

    if total:
        print("tx-registers: FAIL, %d %s on %d %s"
              % (total, plural(total, "fault"), count, plural(count, "port")))
        return 1
    print("tx-registers: pass, %d ODDRX1F cells on %d %s fed from %s flops"
          % (6 * count, count, plural(count, "port"), args.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
