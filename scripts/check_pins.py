#!/usr/bin/env python3
"""Check the constraint file against the bank plan, the top-level ports and the package database."""

import argparse
import json
import os
import re
import sys

PACKAGE = "CABGA554"
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

VCCIO = {0: 1.8, 1: 1.8, 2: 1.8, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5}
BANK_TOTALS = {0: 32, 1: 40, 2: 25, 3: 48, 6: 42, 7: 29, 4: 10}
CONFIG_BANK = 8

IO_VOLTAGE = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS33D": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}

SRAM_BANKS = (0, 1, 2)
PORT_BANK = {0: 6, 1: 6, 2: 7, 3: 7, 4: 3, 5: 3, 6: 3, 7: 3}
RXC_FUNCTION = {
    0: "PCLKT6_0", 1: "PCLKT6_1", 2: "PCLKT7_0", 3: "PCLKT7_1",
    4: "PCLKT3_0", 5: "PCLKT3_1", 6: "GR_PCLK3_0", 7: "GR_PCLK3_1",
}


def per_port(width, lanes):
    return lambda bit: (PORT_BANK[bit // lanes],)


# top-level port: (direction, width, allowed banks of bit n)
PLAN = {
    "ref_clk":      ("input", 1, lambda bit: (7,)),
    "rgmii_rxc":    ("input", 8, per_port(8, 1)),
    "rgmii_rx_ctl": ("input", 8, per_port(8, 1)),
    "rgmii_rxd":    ("input", 32, per_port(32, 4)),
    "rgmii_txc":    ("output", 8, per_port(8, 1)),
    "rgmii_tx_ctl": ("output", 8, per_port(8, 1)),
    "rgmii_txd":    ("output", 32, per_port(32, 4)),
    "phy_reset_n":  ("output", 8, lambda bit: (6,)),
    "phy_int_n":    ("input", 2, lambda bit: (6,)),
    "led_n":        ("output", 8, lambda bit: (6,)),
    "mdc":          ("output", 2, lambda bit: (7,)),
    "mdio":         ("inout", 2, lambda bit: (7,)),
    "sram_a":       ("output", 19, lambda bit: SRAM_BANKS),
    "sram_dq":      ("inout", 72, lambda bit: SRAM_BANKS),
    "sram_clk":     ("output", 1, lambda bit: SRAM_BANKS),
    "sram_ce_n":    ("output", 1, lambda bit: SRAM_BANKS),
    "sram_we_n":    ("output", 1, lambda bit: SRAM_BANKS),
    "sram_adv_ld":  ("output", 1, lambda bit: SRAM_BANKS),
    "sram_oe_n":    ("output", 1, lambda bit: SRAM_BANKS),
    "sram_clk_fb":  ("input", 1, lambda bit: SRAM_BANKS),
    "spi_sck":      ("input", 1, lambda bit: (4,)),
    "spi_cs_n":     ("input", 1, lambda bit: (4,)),
    "spi_mosi":     ("input", 1, lambda bit: (4,)),
    "spi_miso":     ("output", 1, lambda bit: (4,)),
    "host_int_n":   ("output", 1, lambda bit: (4,)),
    "relay":        ("output", 4, lambda bit: (4,)),
    "card_reset_n": ("input", 1, lambda bit: (4,)),
}

FREQUENCIES = {"ref_clk": 25.0}
FREQUENCIES.update({"rgmii_rxc[%d]" % p: 125.0 for p in range(8)})

FIXED_FUNCTION = {"ref_clk": "ULC_GPLL0T_IN"}
FIXED_FUNCTION.update({"rgmii_rxc[%d]" % p: f for p, f in RXC_FUNCTION.items()})
FIXED_SITE = {"ref_clk": "C2"}


def load_pins(db_path):
    with open(db_path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, place in database["packages"][PACKAGE].items():
        meta = metadata[(place["row"], place["col"], place["pio"])]
        pins[pin] = (meta["bank"], meta.get("function", ""))
    return pins


def parse_top_ports(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    start = re.search(r"\bmodule\s+ackf_top\b\s*", text)
    if not start:
        raise SystemExit("no ackf_top module header in %s" % path)
    text = text[start.end():]
    if text.startswith("#"):
        depth = 0
        for index, char in enumerate(text):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if char == ")" and depth == 0:
                text = text[index + 1:]
                break
    header = re.match(r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no port list after module ackf_top in %s" % path)
    ports = {}
    direction = width = None
    pattern = re.compile(r"(input|output|inout)?\s*(?:wire|logic|tri)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$")
    for item in header.group(1).split(","):
        item = item.strip()
        match = pattern.match(item)
        if not match:
            raise SystemExit("cannot parse port declaration '%s'" % item)
        if match.group(1):
            direction = match.group(1)
            width = 1
            if match.group(2):
                width = int(match.group(2)) - int(match.group(3)) + 1
        elif match.group(2):
            width = int(match.group(2)) - int(match.group(3)) + 1
        ports[match.group(4)] = (direction, width)
    return ports


def parse_lpf(path, errors):
    locate, iobuf, frequency = {}, {}, {}
    text = open(path).read()
    text = re.sub(r"#.*", "", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            if match.group(1) in locate:
                errors.append("%s located twice" % match.group(1))
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
        if match:
            attributes = dict(a.split("=") for a in match.group(2).split())
            if match.group(1) in iobuf:
                errors.append("%s has two IOBUF statements" % match.group(1))
            iobuf[match.group(1)] = attributes
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', statement)
        if match:
            if match.group(2) in frequency:
                errors.append("%s has two FREQUENCY statements" % match.group(2))
            frequency[match.group(2)] = (match.group(1), float(match.group(3)))
            continue
        errors.append("unrecognized LPF statement: %s" % statement)
    return locate, iobuf, frequency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True, help="SystemVerilog file holding ackf_top")
    parser.add_argument("--db", default=os.environ.get("ACKF_IODB", DEFAULT_DB))
    args = parser.parse_args()

    errors = []
    pins = load_pins(args.db)
    rtl_ports = parse_top_ports(args.top)
    locate, iobuf, frequency = parse_lpf(args.lpf, errors)

    # top-level ports against the plan
    for name, (direction, width, _) in PLAN.items():
        if name not in rtl_ports:
            errors.append("ackf_top has no port %s" % name)
        elif rtl_ports[name] != (direction, width):
            errors.append("ackf_top port %s is %s %d, planned %s %d" %
                          ((name,) + rtl_ports[name] + (direction, width)))
    for name in rtl_ports:
        if name not in PLAN:
            errors.append("ackf_top port %s is not in the pin plan" % name)

    # every planned bit located once, on a planned bank, with a matching standard
    expected_bits = {}
    for name, (_, width, banks) in PLAN.items():
        for bit in range(width):
            expected_bits[name if width == 1 else "%s[%d]" % (name, bit)] = banks(bit)

    used_sites = {}
    bank_count = {}
    for bit, banks in expected_bits.items():
        site = locate.get(bit)
        if site is None:
            errors.append("%s has no LOCATE" % bit)
            continue
        if site not in pins:
            errors.append("%s: site %s is not a %s pin" % (bit, site, PACKAGE))
            continue
        if site in used_sites:
            errors.append("%s: site %s already used by %s" % (bit, site, used_sites[site]))
        used_sites[site] = bit
        bank, function = pins[site]
        bank_count[bank] = bank_count.get(bank, 0) + 1
        if bank == CONFIG_BANK:
            errors.append("%s: site %s is in configuration bank %d" % (bit, site, bank))
        elif bank not in banks:
            errors.append("%s: site %s is in bank %d, planned %s" %
                          (bit, site, bank, "/".join(str(b) for b in banks)))
        if bit in FIXED_FUNCTION and function != FIXED_FUNCTION[bit]:
            errors.append("%s: site %s is %s, planned %s" %
                          (bit, site, function or "a plain I/O", FIXED_FUNCTION[bit]))
        if bit in FIXED_SITE and site != FIXED_SITE[bit]:
            errors.append("%s: site %s, planned %s" % (bit, site, FIXED_SITE[bit]))

        attributes = iobuf.get(bit)
        if attributes is None:
            errors.append("%s has no IOBUF" % bit)
            continue
        io_type = attributes.get("IO_TYPE")
        if io_type not in IO_VOLTAGE:
            errors.append("%s: IO_TYPE %s is missing or unknown" % (bit, io_type))
        elif bank in VCCIO and IO_VOLTAGE[io_type] != VCCIO[bank]:
            errors.append("%s: %s needs %.1f V, bank %d is at %.1f V" %
                          (bit, io_type, IO_VOLTAGE[io_type], bank, VCCIO[bank]))

    for bit in locate:
        if bit not in expected_bits:
            errors.append("LOCATE for unknown port bit %s" % bit)
    for bit in iobuf:
        if bit not in expected_bits:
            errors.append("IOBUF for unknown port bit %s" % bit)

    for bank, total in BANK_TOTALS.items():
        if bank_count.get(bank, 0) != total:
            errors.append("bank %d holds %d pins, planned %d" % (bank, bank_count.get(bank, 0), total))
    for bank in bank_count:
        if bank not in BANK_TOTALS:
            errors.append("bank %d holds %d pins, planned none" % (bank, bank_count[bank]))

    # clocks
    for clock, mhz in FREQUENCIES.items():
        if clock not in frequency:
            errors.append("clock %s has no FREQUENCY" % clock)
        elif frequency[clock] != ("PORT", mhz):
            errors.append("clock %s is constrained to %s %.3f MHz, planned PORT %.3f MHz" %
                          ((clock,) + frequency[clock] + (mhz,)))
    for clock, (kind, _) in frequency.items():
        if kind == "PORT" and clock not in FREQUENCIES:
            errors.append("FREQUENCY on %s, which is not a clock input" % clock)

    for error in errors:
        print("pins: FAIL %s" % error)
    print("pins: %d pins located, banks %s" %
          (len(used_sites), " ".join("%d:%d" % (b, bank_count[b]) for b in sorted(bank_count))))
    if errors:
        print("pins: %d errors" % len(errors))
        return 1
    print("pins: plan, banks, standards and clocks match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
