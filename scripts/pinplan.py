#!/usr/bin/env python3
"""Generate constraints/ackf_top.lpf from the bank plan and the Trellis package database."""

import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/%s/iodb.json" % DEVICE

# outside ports 0-3 on the left, inside ports 4-7 on the right
RGMII_BANK = {0: 6, 1: 6, 2: 7, 3: 7, 4: 3, 5: 3, 6: 3, 7: 3}
RXC_FUNCTION = {
    0: "PCLKT6_0", 1: "PCLKT6_1",
    2: "PCLKT7_0", 3: "PCLKT7_1",
    4: "PCLKT3_0", 5: "PCLKT3_1",
    6: "GR_PCLK3_0", 7: "GR_PCLK3_1",
}

# Dedicated clock inputs that the plan leaves free, so the board keeps its options
KEEP_FREE = {
    2: ["URC_GPLL0T_IN", "URC_GPLL0C_IN", "VREF1_2", "PCLKT2_0", "PCLKT2_1",
        "GR_PCLK2_0", "GR_PCLK2_1"],
    6: ["LLC_GPLL0T_IN", "LLC_GPLL0C_IN"],
    7: ["ULC_GPLL0C_IN", "PCLKC7_0"],
}


def load_banks(db_path):
    with open(db_path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    banks = {}
    for pin, place in database["packages"][PACKAGE].items():
        meta = metadata[(place["row"], place["col"], place["pio"])]
        banks.setdefault(meta["bank"], []).append({
            "pin": pin,
            "row": place["row"],
            "col": place["col"],
            "pio": place["pio"],
            "function": meta.get("function", ""),
        })
    for pins in banks.values():
        pins.sort(key=lambda p: (p["row"], p["col"], p["pio"]))
    return banks


class Bank:
    def __init__(self, number, pins):
        self.number = number
        self.pins = pins
        self.used = [False] * len(pins)
        for index, pin in enumerate(pins):
            if pin["function"] in KEEP_FREE.get(number, []):
                self.used[index] = True

    def index_of_function(self, function):
        for index, pin in enumerate(self.pins):
            if pin["function"] == function:
                return index
        raise SystemExit("bank %d has no pin with function %s" % (self.number, function))

    def take(self, index):
        if self.used[index]:
            raise SystemExit("pin %s taken twice" % self.pins[index]["pin"])
        self.used[index] = True
        return self.pins[index]["pin"]

    def nearest_free(self, centre):
        free = [i for i in range(len(self.pins)) if not self.used[i]]
        if not free:
            raise SystemExit("bank %d is full" % self.number)
        return min(free, key=lambda i: (abs(i - centre), i))

    def next_free(self, count):
        picks = []
        for index in range(len(self.pins)):
            if not self.used[index]:
                picks.append(index)
                if len(picks) == count:
                    return picks
        raise SystemExit("bank %d is full" % self.number)


def plan(banks):
    bank = {n: Bank(n, banks[n]) for n in banks}
    sites = {}

    # reference clock on the dedicated PLL input
    sites["ref_clk"] = bank[7].take(bank[7].index_of_function("ULC_GPLL0T_IN"))

    # RGMII receive groups sit around their clock pins
    rx_centre = {}
    for port in range(8):
        number = RGMII_BANK[port]
        index = bank[number].index_of_function(RXC_FUNCTION[port])
        sites["rgmii_rxc[%d]" % port] = bank[number].take(index)
        rx_centre[port] = index

    order = sorted(range(8), key=lambda p: rx_centre[p])
    for port in order:
        number = RGMII_BANK[port]
        index = bank[number].nearest_free(rx_centre[port])
        sites["rgmii_rx_ctl[%d]" % port] = bank[number].take(index)

    for port in order:
        number = RGMII_BANK[port]
        names = ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)]
        for name in names:
            index = bank[number].nearest_free(rx_centre[port])
            sites[name] = bank[number].take(index)

    # transmit groups follow as blocks, in the order of the receive groups
    for port in order:
        number = RGMII_BANK[port]
        names = ["rgmii_txc[%d]" % port, "rgmii_tx_ctl[%d]" % port] + \
                ["rgmii_txd[%d]" % (4 * port + bit) for bit in range(4)]
        for name, index in zip(names, bank[number].next_free(6)):
            sites[name] = bank[number].take(index)

    # PHY management, left side
    names = ["phy_reset_n[%d]" % n for n in range(8)] + \
            ["phy_int_n[%d]" % n for n in range(2)] + \
            ["led_n[%d]" % n for n in range(8)]
    for name, index in zip(names, bank[6].next_free(len(names))):
        sites[name] = bank[6].take(index)

    names = ["mdc[0]", "mdio[0]", "mdc[1]", "mdio[1]"]
    for name, index in zip(names, bank[7].next_free(len(names))):
        sites[name] = bank[7].take(index)

    # SRAM: clock and control in the middle of the top edge, data spread over three banks
    sites["sram_clk_fb"] = bank[1].take(bank[1].index_of_function("PCLKT1_1"))
    names = ["sram_clk", "sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n"] + \
            ["sram_a[%d]" % n for n in range(19)] + \
            ["sram_dq[%d]" % n for n in range(32, 47)]
    for name, index in zip(names, bank[1].next_free(len(names))):
        sites[name] = bank[1].take(index)

    names = ["sram_dq[%d]" % n for n in range(32)]
    for name, index in zip(names, bank[0].next_free(len(names))):
        sites[name] = bank[0].take(index)

    names = ["sram_dq[%d]" % n for n in range(47, 72)]
    for name, index in zip(names, bank[2].next_free(len(names))):
        sites[name] = bank[2].take(index)

    # host, bottom right
    names = ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "host_int_n", "card_reset_n"] + \
            ["relay[%d]" % n for n in range(4)]
    for name, index in zip(names, bank[4].next_free(len(names))):
        sites[name] = bank[4].take(index)

    return sites


def bus_name(name):
    return name.split("[")[0]


def write_lpf(sites, handle):
    out = handle.write

    def locate(names, io_type, extra=""):
        for name in names:
            out('LOCATE COMP "%s" SITE "%s";\n' % (name, sites[name]))
            out('IOBUF PORT "%s" IO_TYPE=%s%s;\n' % (name, io_type, extra))

    out("# Generated by scripts/pinplan.py from the Trellis package database. Edit the script,\n")
    out("# not this file, and run make pins to check the result.\n")
    out("\n")

    out("# reference clock, 25 MHz\n")
    locate(["ref_clk"], "LVCMOS25")
    out('FREQUENCY PORT "ref_clk" 25 MHZ;\n\n')

    for port in range(8):
        side = "outside" if port < 4 else "inside"
        out("# rgmii port %d (%s), rx_clk[%d] at 125 MHz\n" % (port, side, port))
        out('FREQUENCY PORT "rgmii_rxc[%d]" 125 MHZ;\n' % port)
        locate(["rgmii_rxc[%d]" % port, "rgmii_rx_ctl[%d]" % port] +
               ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)], "LVCMOS25")
        out("# rgmii port %d transmit, clk125\n" % port)
        locate(["rgmii_txc[%d]" % port, "rgmii_tx_ctl[%d]" % port] +
               ["rgmii_txd[%d]" % (4 * port + bit) for bit in range(4)], "LVCMOS25",
               " SLEWRATE=FAST")
        out("\n")

    out("# sram, clk125\n")
    locate(["sram_clk", "sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n"] +
           ["sram_a[%d]" % n for n in range(19)], "LVCMOS18", " SLEWRATE=FAST")
    locate(["sram_dq[%d]" % n for n in range(72)], "LVCMOS18", " SLEWRATE=FAST")
    locate(["sram_clk_fb"], "LVCMOS18")
    out("\n")

    out("# phy management, core_clk\n")
    locate(["mdc[%d]" % n for n in range(2)], "LVCMOS25")
    locate(["mdio[%d]" % n for n in range(2)], "LVCMOS25", " PULLMODE=UP")
    locate(["phy_reset_n[%d]" % n for n in range(8)], "LVCMOS25")
    locate(["phy_int_n[%d]" % n for n in range(2)], "LVCMOS25", " PULLMODE=UP")
    locate(["led_n[%d]" % n for n in range(8)], "LVCMOS25")
    out("\n")

    out("# host spi and relays, core_clk and osc_clk\n")
    locate(["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "host_int_n"], "LVCMOS33")
    locate(["card_reset_n"], "LVCMOS33", " PULLMODE=UP")
    locate(["relay[%d]" % n for n in range(4)], "LVCMOS33")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=os.environ.get("ACKF_IODB", DEFAULT_DB))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sites = plan(load_banks(args.db))
    if len(sites) != 226:
        raise SystemExit("planned %d pins, expected 226" % len(sites))
    with open(args.out, "w") as handle:
        write_lpf(sites, handle)
    print("wrote %s, %d pins" % (args.out, len(sites)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
