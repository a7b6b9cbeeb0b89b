#!/usr/bin/env python3
"""Write copies of the one-port netlist, each with one fault for check_tx_registers.py to find."""

import copy
import json
import sys

LUT_PINS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}


def buffer(source, output):
    return {"type": "LUT4", "parameters": {"INIT": "1010101010101010"}, "attributes": {},
            "port_directions": LUT_PINS,
            "connections": {"A": source, "B": ["0"], "C": ["0"], "D": ["0"], "Z": output}}


def plant(top, case):
    cells = top["cells"]
    nets = {name: net["bits"] for name, net in top["netnames"].items()}
    driver = {bit: name for name, cell in cells.items() for pin, bits in cell["connections"].items()
              if cell["port_directions"][pin] == "output" for bit in bits}
    control = cells["control_out"]["connections"]
    spare = max(bit for net in nets.values() for bit in net if isinstance(bit, int)) + 1

    if case == "lut":
        cells["planted"] = buffer(control["D0"], [spare])
        control["D0"] = [spare]
    elif case in ("async", "cone"):
        flop = cells[driver[control["D1"][0] if case == "async" else nets["valid_sample"][0]]]
        flop["parameters"]["SRMODE"] = "ASYNC"
        flop["connections"]["LSR"] = nets["tx_reset"]
    elif case == "unparsed":
        flop = cells[driver[control["D0"][0]]]
        cells[driver[flop["connections"]["DI"][0]]]["type"] = "LUT9"
    elif case == "no_oddr":
        top["ports"]["rgmii_txd"]["bits"][2] = cells["data_pins[2].drive"]["connections"]["D0"][0]
        del cells["data_pins[2].drive"]
    elif case == "txd_reset":
        flop = cells[driver[cells["data_pins[1].drive"]["connections"]["D1"][0]]]
        cells["planted"] = buffer(nets["tx_reset"], [spare])
        flop["connections"]["LSR"] = [spare]
    else:
        raise SystemExit("plant_faults: no case %s" % case)


def main():
    good_path, out_dir, cases = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(good_path) as handle:
        good = json.load(handle)
    for case in cases:
        netlist = copy.deepcopy(good)
        plant(netlist["modules"]["tx_registers_top"], case)
        with open("%s/%s.json" % (out_dir, case), "w") as handle:
            json.dump(netlist, handle)


if __name__ == "__main__":
    main()
