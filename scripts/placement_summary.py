#!/usr/bin/env python3
"""Where each unit of the routed design was placed, and the length of the paths that cross the die."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import CheckError, Design, read_sdf  # noqa: E402

COLUMNS, ROWS = 127, 96

# unit of a cell, from its hierarchical name, else from its source file
UNITS = [
    (re.compile(r"^ports\[(\d)\]\.mac\."), "mac %s"),
    (re.compile(r"^ports\[(\d)\]\.lane\."), "lane %s"),
    (re.compile(r"^ports\[(\d)\]\.(request_slice|cross_)"), "cross-die %s"),
    (re.compile(r"^ports\[(\d)\]\.monitor\."), "monitor %s"),
    (re.compile(r"^engine\.check"), "window check"),
    (re.compile(r"^engine\.verifier"), "cookie verifier"),
    (re.compile(r"^engine\.valid_map"), "valid map"),
    (re.compile(r"^engine\.hash"), "hash"),
    (re.compile(r"^engine\."), "flow engine"),
    (re.compile(r"^sram\."), "SRAM controller"),
    (re.compile(r"^host\."), "host bus"),
    (re.compile(r"^verdict_\w+_pipe"), "verdict pipe"),
    (re.compile(r"^resets\."), "reset control"),
]
SOURCES = [
    ("rtl/host/", "host bus"),
    ("rtl/sram/", "SRAM controller"),
    ("rtl/flow/window_check", "window check"),
    ("rtl/flow/cookie_verifier", "cookie verifier"),
    ("rtl/flow/flow_valid_map", "valid map"),
    ("rtl/flow/flow_hash", "hash"),
    ("rtl/flow/", "flow engine"),
    ("rtl/top/reset_ctrl", "reset control"),
]


def unit_of(name, source=""):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label % match.group(1) if "%s" in label else label
    for prefix, label in SOURCES:
        if source.startswith(prefix):
            return label
    return None


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    try:
        design = Design(args.routed)
        arcs, _setups, nets = read_sdf(args.sdf)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("floorplan: FAIL, %s" % error)
        return 1

    places = collections.defaultdict(list)
    unplaced = 0
    for name, cell in design.cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            unplaced += 1
            continue
        unit = unit_of(name, cell.get("attributes", {}).get("src", ""))
        if unit and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
            places[unit].append((int(match.group(1)), int(match.group(2))))
    if unplaced:
        print("floorplan: FAIL, %d cells without a placement" % unplaced)
        return 1

    lines.append("die %d columns (x, left to right) by %d rows (y, top to bottom)" % (COLUMNS, ROWS))
    lines.append("unit                 cells   centre x,y   x 5-95 %   y 5-95 %")
    for unit in sorted(places, key=lambda u: (re.sub(r"\d", "", u), u)):
        xs = [x for x, _y in places[unit]]
        ys = [y for _x, y in places[unit]]
        lines.append("%-20s %6d   %4.0f,%3.0f   %3d-%3d    %3d-%3d" % (
            unit, len(xs), sum(xs) / len(xs), sum(ys) / len(ys), percentile(xs, 0.05), percentile(xs, 0.95),
            percentile(ys, 0.05), percentile(ys, 0.95)))

    # longest routed net on the cross-die stages and the verdict pipe
    lines.append("")
    lines.append("longest routed nets driven by the cross-die stages (ns)")
    worst = collections.defaultdict(lambda: (0.0, None))
    for (source_cell, source_pin, sink_cell, sink_pin), delay in nets.items():
        unit = unit_of(source_cell)
        if unit and (unit.startswith("cross-die") or unit == "verdict pipe"):
            if delay > worst[unit][0]:
                worst[unit] = (delay, sink_cell)
        elif unit and unit.startswith("lane") and (unit_of(sink_cell) or "").startswith("cross-die"):
            key = unit.replace("lane", "lane to cross-die")
            if delay > worst[key][0]:
                worst[key] = (delay, sink_cell)
    for unit in sorted(worst):
        delay, sink = worst[unit]
        lines.append("  %-26s %5.2f  to %s" % (unit, delay, sink))

    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
