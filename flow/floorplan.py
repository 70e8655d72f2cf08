#!/usr/bin/env python3
"""Derives the floorplan regions from the unit sizes of the packed netlist, for flow/preplace.py."""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from placement import BACKGROUND, COLOURS, EMPTY, OTHER, write_png  # noqa: E402
from units import packed_units  # noqa: E402

# LFE5U-85F GRID
# Logic tiles fill columns 2 to 124 of rows 2 to 93, except the block RAM and DSP rows.
# The bel columns are those that nextpnr-ecp5 0.11 reports; flow/preplace.py counts the
# real bels of every region again and stops the run on any difference.
COLUMNS = range(2, 125)
EBR_ROWS = (22, 46, 70, 82)
DSP_ROWS = (10, 34, 58)
ROWS = [y for y in range(2, 94) if y not in EBR_ROWS + DSP_ROWS]
EBR_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51,
               53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100,
               102, 105, 107, 109, 111, 114, 116, 118, 120)
DSP_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50,
               53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100,
               101, 105, 106, 109, 110, 114, 115, 118, 119)
CELLS_PER_TILE = 8

# LAYOUT
# Rows stack top to bottom, columns left to right. The link sides sit at their banks,
# the SDRAM controllers along the top edge with channel A's pins on the left half and
# channel B's data on the right, the core between the decompression engines, and one
# compression engine in each half of the lower die.
LAYOUT = ("rows", [
    ("columns", [
        "link_rx",
        ("rows", [
            ("columns", ["sdram_a", "mgmt", "sdram_b"]),
            ("columns", ["core.decompress[0]", "core", "core.decompress[1]"]),
        ]),
        "link_tx",
    ]),
    ("columns", ["core.compress[0]", "core.compress[1]"]),
])
MINIMUM_HEADROOM = 1.12
HARD_MARGIN = 0.25           # spare block RAM and DSP sites a unit may choose from

# Channel B's extra-stage registers for its bank 4 pins are left out of every region, so
# that they can sit between the controller at the top and the output registers at the
# bottom edge.
UNPLACED = re.compile(r"sdram_b\.pad_(cmd|ba|a)_")


def units_in(node):
    if isinstance(node, str):
        return [node]
    return [u for child in node[1] for u in units_in(child)]


LOGIC_ROWS_BELOW = [0] * 96                   # logic rows at or above each row index
for _y in range(1, 96):
    LOGIC_ROWS_BELOW[_y] = LOGIC_ROWS_BELOW[_y - 1] + (_y in ROWS)


def tiles(x0, y0, x1, y1):
    if x1 < x0 or y1 < y0:
        return 0
    return (LOGIC_ROWS_BELOW[y1] - LOGIC_ROWS_BELOW[y0 - 1]) * (x1 - x0 + 1)


def fits(node, rect, need, headroom, regions=None):
    """Whether node can be cut into rect with every region at the headroom; fills regions if given.

    Children are placed in order, each on the fewest rows or columns that give it the
    headroom, and the last child takes what remains.
    """
    x0, y0, x1, y1 = rect
    if isinstance(node, str):
        if regions is not None:
            regions[node] = rect
        return tiles(*rect) >= headroom * need[node]
    kind, children = node

    def part(first, last):
        return (first, y0, last, y1) if kind == "columns" else (x0, first, x1, last)

    start, end = (x0, x1) if kind == "columns" else (y0, y1)
    for child in children[:-1]:
        low, high = start, end - 1
        if not fits(child, part(start, high), need, headroom):
            return False
        while low < high:
            middle = (low + high) // 2
            if fits(child, part(start, middle), need, headroom):
                high = middle
            else:
                low = middle + 1
        if regions is not None:
            fits(child, part(start, low), need, headroom, regions)
        start = low + 1
    return fits(children[-1], part(start, end), need, headroom, regions)


def split(node, rect, need):
    """Cuts rect among the units of node so that the lowest headroom of any region is highest."""
    low, high = 0.5, 3.0
    while high - low > 0.001:
        middle = (low + high) / 2
        if fits(node, rect, need, middle):
            low = middle
        else:
            high = middle
    regions = {}
    fits(node, rect, need, low, regions)
    return regions


def distance(site, rect):
    x, y = site
    x0, y0, x1, y1 = rect
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def allocate(sites, wanted, regions):
    """Gives each unit its hard-block sites, first those inside its own region, then the nearest free ones."""
    taken = {}
    chosen = {unit: [] for unit in wanted}
    order = sorted(wanted, key=lambda u: wanted[u])
    for inside in (True, False):
        for unit in order:
            rect = regions[unit]
            x0, y0, x1, y1 = rect
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            free = [s for s in sites if s not in taken and (distance(s, rect) == 0) == inside]
            free.sort(key=lambda s: (distance(s, rect), abs(s[0] - centre[0]) + abs(s[1] - centre[1])))
            for site in free[:wanted[unit] - len(chosen[unit])]:
                taken[site] = unit
                chosen[unit].append(site)
    for unit in wanted:
        if len(chosen[unit]) < wanted[unit]:
            sys.exit(f"floorplan: {unit} gets {len(chosen[unit])} of {wanted[unit]} sites")
    return chosen


def draw(path, regions, hard):
    scale = 4
    width, height = 127 * scale, 96 * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x, y, colour, inset):
        for dy in range(inset, scale - 1 - inset):
            for dx in range(inset, scale - 1 - inset):
                pixels[y * scale + dy][x * scale + dx] = colour

    for y in ROWS:
        for x in COLUMNS:
            fill(x, y, EMPTY, 0)
    for unit, (x0, y0, x1, y1) in regions.items():
        for y in ROWS:
            for x in COLUMNS:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    fill(x, y, COLOURS.get(unit, OTHER), 0)
    for unit, sites in hard.items():
        for x, y in sites:
            fill(x, y, COLOURS.get(unit, OTHER), 1)
    write_png(path, pixels, width, height)


def check(plan_path, placed_path):
    """Fails unless every planned cell of a placed design lies in its own region or on one of its hard-block sites."""
    plan = json.loads(Path(plan_path).read_text())
    design = json.loads(Path(placed_path).read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    print(f"{'region':20} {'cells':>7} {'outside':>8}")
    outside = 0
    for unit, names in plan["cells"].items():
        region = plan["regions"][unit]
        x0, y0, x1, y1 = region["rect"]
        sites = {tuple(site) for kind in ("DP16KD", "MULT18X18D") for site in region[kind]}
        missed = 0
        for name in names:
            bel = cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
            m = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not m:
                sys.exit(f"floorplan: {name} of {unit} is not placed in {placed_path}")
            x, y = int(m.group(1)), int(m.group(2))
            if not (x0 <= x <= x1 and y0 <= y <= y1) and (x, y) not in sites:
                missed += 1
        outside += missed
        print(f"{unit:20} {len(names):7d} {missed:8d}")
    if outside:
        sys.exit(f"floorplan: FAIL, {outside} cells outside their regions")
    print("floorplan: every planned cell is inside its region")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="check a placed design against PLAN instead")
    parser.add_argument("packed", help="netlist written by nextpnr-ecp5 --pack-only, or the placed one with --check")
    parser.add_argument("plan", help="regions and cell lists for flow/preplace.py")
    parser.add_argument("picture", nargs="?", help="PNG of the regions")
    parser.add_argument("--minimum", type=float, default=MINIMUM_HEADROOM, help="lowest headroom of a region")
    parser.add_argument("--only", help="comma-separated units that keep their regions, the rest left free")
    args = parser.parse_args()
    if args.check:
        check(args.plan, args.packed)
        return
    if not args.picture:
        parser.error("a picture is needed")

    design = json.loads(Path(args.packed).read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    unit = packed_units(cells)
    unplaced = [name for name in unit if UNPLACED.match(name)]
    if not unplaced:
        sys.exit(f"floorplan: no cell matches {UNPLACED.pattern}")
    for name in unplaced:
        unit[name] = "sdram_b extra stage"
    count = Counter((unit[name], cells[name]["type"]) for name in unit)
    placed = units_in(LAYOUT)
    missing = [u for u in placed if not count[(u, "TRELLIS_COMB")]]
    if missing:
        sys.exit(f"floorplan: no cells for {', '.join(missing)}")

    # Region sizes
    need = {u: max(count[(u, "TRELLIS_COMB")], count[(u, "TRELLIS_FF")]) / CELLS_PER_TILE for u in placed}
    regions = split(LAYOUT, (COLUMNS[0], ROWS[0], COLUMNS[-1], ROWS[-1]), need)

    # Block RAM and DSP sites
    ebr_sites = [(x, y) for y in EBR_ROWS for x in EBR_COLUMNS]
    dsp_sites = [(x, y) for y in DSP_ROWS for x in DSP_COLUMNS]
    hard = {}
    for kind, sites in (("DP16KD", ebr_sites), ("MULT18X18D", dsp_sites)):
        wanted = {u: count[(u, kind)] + max(2, math.ceil(HARD_MARGIN * count[(u, kind)]))
                  for u in placed if count[(u, kind)]}
        for u, chosen in allocate(sites, wanted, regions).items():
            hard.setdefault(u, {})[kind] = chosen

    # Report
    print(f"{'region':20} {'X':>7} {'Y':>7} {'tiles':>6} {'LUTs':>6} {'FFs':>6} {'headroom':>8} {'EBR':>7} {'DSP':>5}")
    low = []
    for u in placed:
        x0, y0, x1, y1 = regions[u]
        capacity = tiles(x0, y0, x1, y1)
        headroom = capacity / need[u]
        if headroom < args.minimum:
            low.append(u)
        ebr = f"{count[(u, 'DP16KD')]}/{len(hard.get(u, {}).get('DP16KD', []))}"
        dsp = f"{count[(u, 'MULT18X18D')]}/{len(hard.get(u, {}).get('MULT18X18D', []))}"
        print(f"{u:20} {x0:3d}-{x1:<3d} {y0:3d}-{y1:<3d} {capacity:6d} {count[(u, 'TRELLIS_COMB')]:6d} "
              f"{count[(u, 'TRELLIS_FF')]:6d} {headroom:8.2f} {ebr:>7} {dsp:>5}")
    free = sorted({u for u in unit.values()} - set(placed))
    print("left free: " + ", ".join(f"{u} ({sum(c for (v, _), c in count.items() if v == u)} cells)" for u in free))
    if low:
        sys.exit(f"floorplan: headroom below {args.minimum} in {', '.join(low)}")

    # Restricted plan
    # The regions are cut for every unit as above, so that a unit kept alone keeps its place.
    if args.only:
        kept = args.only.split(",")
        unknown = [u for u in kept if u not in placed]
        if unknown:
            sys.exit(f"floorplan: --only names no unit of the layout: {', '.join(unknown)}")
        placed = kept
        print("regions kept: " + ", ".join(placed))

    plan = {
        "regions": {u: {"rect": regions[u], "DP16KD": hard.get(u, {}).get("DP16KD", []),
                        "MULT18X18D": hard.get(u, {}).get("MULT18X18D", [])} for u in placed},
        "cells": {u: sorted(n for n in unit if unit[n] == u) for u in placed},
        "free": sorted(n for n in unit if unit[n] not in placed),
    }
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    draw(args.picture, {u: regions[u] for u in placed},
         {u: [s for sites in h.values() for s in sites] for u, h in hard.items() if u in placed})


if __name__ == "__main__":
    main()
