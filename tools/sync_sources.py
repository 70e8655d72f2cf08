#!/usr/bin/env python3
"""Checks that every synchronizer of the image takes its input straight from a flip-flop."""

import argparse
import collections
import json
import re
import sys

import cdc_check

# Yosys's flip-flop cells after proc and opt_dff, and the IO registers of the library.
FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "OFS1P3BX", "OFS1P3DX", "IFS1P3DX"}
CLOCK_PORT = {"OFS1P3BX": "SCLK", "OFS1P3DX": "SCLK", "IFS1P3DX": "SCLK"}
DATA_OUT = {"$": "Q", "OFS1P3BX": "Q", "OFS1P3DX": "Q", "IFS1P3DX": "Q"}
DATA_IN = {"$": "D"}
HARD_SOURCES = {("EHXPLLL", "LOCK")}

META = re.compile(r"^(.*)\.meta$")


def fail(message):
    print(f"sync_sources: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON of flow/sync_sources.tcl")
    parser.add_argument("--top", default="cmx_top")
    args = parser.parse_args()

    modules = json.load(open(args.netlist)).get("modules", {})
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]

    # Names of each bit, a top-level name before a hierarchical one.
    names = collections.defaultdict(list)
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    def clock_name(bit):
        candidates = sorted(names.get(bit, [f"bit{bit}"]), key=lambda n: (n.count("."), len(n)))
        for name in candidates:
            for pattern, domain in cdc_check.CLOCK_NETS:
                if re.search(pattern, name):
                    return domain
        fail(f"clock net {candidates[0]} belongs to no known domain")

    # Driver of every bit, and the clock domain of every flip-flop.
    driver = {}
    domain = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    if bit in driver:
                        fail(f"bit {bit} has two drivers, {driver[bit][0]} and {cell_name}")
                    driver[bit] = (cell_name, port)
        if kind in FLIP_FLOPS:
            clock = cell["connections"].get(CLOCK_PORT.get(kind, "CLK"), [None])[0]
            if not isinstance(clock, int):
                fail(f"flip-flop {cell_name} has no clock")
            domain[cell_name] = clock_name(clock)
    for port_name, port in top["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                driver[bit] = (f"port {port_name}", None)

    # The synchronizers' first registers: the flip-flop bits whose output is a meta net. Each
    # must take its input from a register of another domain, a constant or a PLL's LOCK, which
    # has no clock of its own. A decode is caught here because the netlist is taken before FSM
    # recoding, which could turn it into a single register.
    meta_bits = {}
    for name, net in top["netnames"].items():
        match = META.match(name)
        if match:
            for index, bit in enumerate(net["bits"]):
                meta_bits[bit] = (match.group(1), index)
    if not meta_bits:
        fail("no synchronizer (no net named <block>.meta) in the netlist")

    checked = collections.Counter()
    errors = []
    blocks = set()
    for bit, (block, index) in sorted(meta_bits.items(), key=lambda item: item[1]):
        if not isinstance(bit, int):
            fail(f"{block}.meta[{index}] is a constant, not a register")
        owner = driver.get(bit)
        if owner is None or top["cells"].get(owner[0], {}).get("type") not in FLIP_FLOPS:
            fail(f"{block}.meta[{index}] is not the output of a flip-flop")
        meta_cell = top["cells"][owner[0]]
        q_bits = meta_cell["connections"]["Q"]
        d_bit = meta_cell["connections"][DATA_IN["$"] if meta_cell["type"].startswith("$") else "D"][q_bits.index(bit)]
        blocks.add(block)
        where = f"{block}.meta[{index}] ({domain[owner[0]]})"
        if not isinstance(d_bit, int):
            checked["constant"] += 1
            continue
        source = driver.get(d_bit)
        if source is None:
            errors.append(f"{where}: input undriven")
            continue
        source_cell, source_port = source
        if source_cell.startswith("port "):
            errors.append(f"{where}: input is {source_cell}, not a register")
            continue
        kind = top["cells"][source_cell]["type"]
        if (kind, source_port) in HARD_SOURCES:
            checked[f"{kind} {source_port}"] += 1
            continue
        if kind not in FLIP_FLOPS:
            net = sorted(names.get(d_bit, ["?"]), key=lambda n: (n.startswith("$"), len(n)))[0]
            errors.append(f"{where}: input {net} comes from logic ({kind} {source_cell})")
            continue
        if domain[source_cell] == domain[owner[0]]:
            errors.append(f"{where}: input is a register of its own domain ({source_cell})")
            continue
        checked[f"register of {domain[source_cell]}"] += 1

    total = sum(checked.values()) + len(errors)
    print(f"{total} synchronizer bits in {len(blocks)} blocks")
    for what, count in sorted(checked.items()):
        print(f"  {count:4} from {what}")
    if errors:
        print(f"\n{len(errors)} errors:")
        for line in errors:
            print(f"  {line}")
        print("sync-sources: FAILED")
        sys.exit(1)
    print("sync-sources: passed")


if __name__ == "__main__":
    main()
