# Region constraints for nextpnr-ecp5 (--pre-place), described in doc/floorplan.rst

import os
import re
from collections import Counter, defaultdict

# LFE5U-85F grid: columns 0 to 126, rows 0 to 95, row 0 at the top. Logic rows are
# 2 to 93 less the multiplier rows 10, 34, 58 and the block RAM rows 22, 46, 70, 82.
# Rectangles are inclusive: (x0, y0, x1, y1).
REGIONS = {
    "port3":        (2, 2, 36, 23),
    "port2":        (2, 24, 36, 47),
    "port1":        (2, 48, 36, 71),
    "port0":        (2, 72, 36, 93),
    "engine":       (37, 2, 124, 47),
    "sram":         (37, 2, 124, 23),
    "inside_macs":  (100, 48, 124, 93),
    "lane4":        (78, 48, 99, 70),
    "lane5":        (56, 48, 77, 70),
    "lane6":        (78, 71, 99, 93),
    "lane7":        (56, 71, 77, 93),
    "host":         (37, 48, 55, 93),
}

# hierarchical name prefix, region; the first match wins
RULES = [
    (r"ports\[0\]\.(mac|lane)\.", "port0"),
    (r"ports\[1\]\.(mac|lane)\.", "port1"),
    (r"ports\[2\]\.(mac|lane)\.", "port2"),
    (r"ports\[3\]\.(mac|lane)\.", "port3"),
    (r"ports\[[4-7]\]\.mac\.", "inside_macs"),
    (r"ports\[4\]\.lane\.", "lane4"),
    (r"ports\[5\]\.lane\.", "lane5"),
    (r"ports\[6\]\.lane\.", "lane6"),
    (r"ports\[7\]\.lane\.", "lane7"),
    (r"engine\.", "engine"),
    (r"sram\.", "sram"),
    (r"host\.", "host"),
]

# Only fabric cells are held. I/O cells and their registers sit at their pads.
FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# highest share of a rectangle's sites its cells may take
FILL_LIMIT = {"TRELLIS_COMB": 0.75, "TRELLIS_FF": 0.75, "TRELLIS_RAMW": 0.75,
              "DP16KD": 0.95, "MULT18X18D": 0.95, "ALU54B": 0.95}


# nextpnr.sh discards standard output, so the table can go to a named file
REPORT_PATH = os.environ.get("ACKF_FLOORPLAN_REPORT")


def report(line):
    if REPORT_PATH:
        with open(REPORT_PATH, "a") as out:
            out.write(line + "\n")
    else:
        print(line, flush=True)


def fail(message):
    report("floorplan: " + message)
    raise RuntimeError("floorplan: " + message)


def inside(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def overlap(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


def site_counts():
    counts = defaultdict(Counter)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in FABRIC_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        for name, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                counts[name][kind] += 1
    return counts


def assign_cells():
    rules = [(re.compile(pattern), region) for pattern, region in RULES]
    matched = Counter()
    demand = defaultdict(Counter)
    assigned = []
    for name, cell in ctx.cells:
        if cell.type not in FABRIC_TYPES:
            continue
        for index, (pattern, region) in enumerate(rules):
            if pattern.match(name):
                matched[index] += 1
                demand[region][cell.type] += 1
                assigned.append((name, region))
                break
    for index, (pattern, region) in enumerate(RULES):
        if matched[index] == 0:
            fail("rule %s for region %s matches no cell" % (pattern, region))
    return assigned, demand


def check_regions(sites, demand):
    names = sorted(REGIONS)
    for first in names:
        for second in names:
            a, b = REGIONS[first], REGIONS[second]
            if first < second and overlap(a, b) and not (inside(a, b) or inside(b, a)):
                fail("regions %s and %s overlap without one holding the other" % (first, second))
    for name in names:
        # a rectangle also holds the cells of every rectangle inside it
        need = Counter()
        for other in names:
            if inside(REGIONS[other], REGIONS[name]):
                need.update(demand[other])
        for kind, count in sorted(need.items()):
            limit = FILL_LIMIT[kind] * sites[name][kind]
            report("floorplan: %-12s %-13s %6d of %6d sites (%3.0f%%)"
                   % (name, kind, count, sites[name][kind],
                      100.0 * count / max(1, sites[name][kind])))
            if count > limit:
                fail("region %s needs %d %s, over %.0f%% of its %d sites"
                     % (name, count, kind, 100 * FILL_LIMIT[kind], sites[name][kind]))


def main():
    for name, (x0, y0, x1, y1) in REGIONS.items():
        if not (0 <= x0 <= x1 <= 126 and 0 <= y0 <= y1 <= 95):
            fail("region %s lies outside the grid" % name)
    assigned, demand = assign_cells()
    check_regions(site_counts(), demand)
    for name, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell, region in assigned:
        ctx.constrainCellToRegion(cell, region)
    report("floorplan: %d cells held in %d regions" % (len(assigned), len(REGIONS)))


main()
