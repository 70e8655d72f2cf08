#!/usr/bin/env python3
"""Resource use of each unit in the synthesized netlist, from the hierarchical cell names."""

import json
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]


def unit_of(name):
    """Names the unit of a flattened cell: its top-level instance, and an engine inside the core."""
    parts = name.split(".")
    if parts[0] == "core":
        for part in parts[1:]:
            if re.fullmatch(r"(de)?compress(_engine)?\[\d\]", part):
                return "core." + part
    return parts[0] if len(parts) > 1 else "(top)"


# Cells that the floorplan places, as the packer leaves them
PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
BONDS = re.compile(r"FCO|OFX|WADO\d|WDO\d")
FANOUT_LIMIT = 64


def packed_units(cells):
    """Unit of every placeable cell of a packed netlist.

    The packer renames split carry cells without their hierarchy, so a cell with no
    unit in its name takes the unit of most of its neighbours. Cells joined by carry,
    wide-mux or RAM-write wires, and a flip-flop with the LUT that drives it, are
    placed as one cluster, so each group is given the unit of most of its members.
    """
    unit = {name: unit_of(name) for name, cell in cells.items() if cell["type"] in PLACEABLE}
    nets = defaultdict(list)
    for name in unit:
        for port, bits in cells[name]["connections"].items():
            output = cells[name]["port_directions"][port] == "output"
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].append((name, port, output))

    # Unnamed cells by their neighbours
    for _ in range(8):
        changed = False
        for name in unit:
            if unit[name] != "(top)":
                continue
            votes = Counter(unit[other] for bit in cells[name]["connections"].values() for b in bit
                            if isinstance(b, int) and len(nets[b]) <= FANOUT_LIMIT
                            for other, _, _ in nets[b] if other != name and unit[other] != "(top)")
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    # Clusters
    parent = {name: name for name in unit}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for users in nets.values():
        drivers = [(name, port) for name, port, output in users if output]
        if len(drivers) != 1:
            continue
        driver, port = drivers[0]
        for name, sink, output in users:
            if output or name == driver:
                continue
            paired = port == "F" and sink == "DI" and cells[name]["type"] == "TRELLIS_FF"
            if BONDS.fullmatch(port) or paired:
                parent[root(name)] = root(driver)
    groups = defaultdict(list)
    for name in unit:
        groups[root(name)].append(name)
    for members in groups.values():
        if len(members) > 1:
            votes = Counter(unit[name] for name in members if unit[name] != "(top)")
            if votes:
                for name in members:
                    unit[name] = votes.most_common(1)[0][0]
    return unit


def tally(netlist):
    design = json.load(open(netlist))
    cells = design["modules"]["cmx_top"]["cells"]
    counts = defaultdict(lambda: defaultdict(int))
    for name, cell in cells.items():
        counts[unit_of(name)][cell["type"]] += 1
    return counts


def parts(netlist, instance):
    """Cells under one instance, by the path and register or wire that each cell is named after."""
    design = json.load(open(netlist))
    tops = [m for m in design["modules"].values() if int(m.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit("units: no single top module in the netlist")
    prefix = instance + "." if instance else ""
    counts = defaultdict(lambda: defaultdict(int))
    for name, cell in tops[0]["cells"].items():
        if not name.startswith(prefix):
            continue
        path = re.sub(r"\[\d+\]", "[]", name[len(prefix):]).split(".")
        signal = re.split(r"_(?:TRELLIS|LUT4|CCU2C|DP16KD|MULT18)", path[-1])[0]
        if "mem" in path[:-1]:
            path, signal = path[:path.index("mem")], "mem"
        counts[".".join(path[:-1] + [signal])][cell["type"]] += 1
    return counts


def main():
    if len(sys.argv) == 4 and sys.argv[2] == "--parts":
        counts = parts(sys.argv[1], sys.argv[3])
    elif len(sys.argv) == 2:
        counts = tally(sys.argv[1])
    else:
        sys.exit("usage: units.py NETLIST [--parts INSTANCE]")
    if not counts:
        sys.exit("units: no cells in the netlist")
    width = max(24, max(len(unit) for unit in counts) + 1)
    print(f"{'unit':{width}} {'LUTs':>7} " + " ".join(f"{c:>15}" for c in COLUMNS))
    total = defaultdict(int)
    for unit in sorted(counts):
        row = counts[unit]
        luts = row["LUT4"] + 2 * row["CCU2C"]
        for column in COLUMNS:
            total[column] += row[column]
        print(f"{unit:{width}} {luts:7d} " + " ".join(f"{row[c]:15d}" for c in COLUMNS))
    luts = total["LUT4"] + 2 * total["CCU2C"]
    print(f"{'total':{width}} {luts:7d} " + " ".join(f"{total[c]:15d}" for c in COLUMNS))


if __name__ == "__main__":
    main()
