#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import cdc_check  # noqa: E402


def fail(message):
    print(f"endpoints: {message}", file=sys.stderr)
    sys.exit(1)


# The SDF reader and the clock-net table are shared with the crossing check, and
# their errors must name this tool.
cdc_check.fail = fail

OVER_STEPS = (0.05, 0.10, 0.20)


# CLOCK PERIODS
# Periods are kept in integer picoseconds and divided as nextpnr-ecp5 derives them,
# so that a derived clock has exactly the period that nextpnr timed it against.
def lpf_clocks(path):
    clocks = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not re.match(r"(FREQUENCY|PERIOD)\b", text, re.I):
            continue
        match = re.fullmatch(r'(FREQUENCY|PERIOD)\s+(PORT|NET)\s+"?([^"\s]+)"?\s+([\d.]+)\s*(MHZ|NS)\s*;',
                             text, re.I)
        if not match:
            fail(f"{path}:{number}: unparsed clock constraint: {text}")
        value = float(match.group(4))
        clocks[match.group(3)] = int((1000.0 / value if match.group(5).upper() == "MHZ" else value) * 1000)
    return clocks


def pll_periods(cell, period_in):
    params = cell.get("parameters", {})

    def number(name, default=1):
        text = str(params.get(name, default))
        return int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(float(text))

    feedback = str(params.get("FEEDBK_PATH", "CLKOP"))
    output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
              "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}.get(feedback)
    if output is None:
        return {}
    vco = period_in * number("CLKI_DIV") / (number("CLKFB_DIV") * number(f"{output}_DIV"))
    return {pin: int(vco * number(f"{pin}_DIV")) for pin in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}


def net_periods(top, constrained):
    """Period in ps of every clock bit reached from the constrained ports and nets."""
    periods = {}
    for name, net in top["netnames"].items():
        if name in constrained and net["bits"] and isinstance(net["bits"][0], int):
            periods[net["bits"][0]] = constrained[name]
    missing = set(constrained) - set(top["netnames"])
    if missing:
        fail(f"clock constraint on {', '.join(sorted(missing))}, which the routed design does not have")

    def bit(cell, pin):
        bits = cell["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    buffers = {"TRELLIS_IO": ("B", "O"), "DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
               "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}
    for _ in range(20):
        changed = False
        for cell in top["cells"].values():
            kind = cell["type"]
            derived = {}
            if kind in buffers:
                source = bit(cell, buffers[kind][0])
                if source in periods:
                    derived[buffers[kind][1]] = periods[source]
            elif kind == "CLKDIVF":
                source = bit(cell, "CLKI")
                if source in periods:
                    derived["CDIVX"] = int(periods[source] * float(cell["parameters"].get("DIV", "2.0")))
            elif kind == "EHXPLLL":
                source = bit(cell, "CLKI")
                if source in periods:
                    derived = pll_periods(cell, periods[source])
            for pin, period in derived.items():
                target = bit(cell, pin)
                if target is not None and target not in periods:
                    periods[target] = period
                    changed = True
        if not changed:
            break
    return periods


# CARRY CHAINS
# nextpnr-ecp5 times the upper half of a CCU2 (the cell in LC 1) with arcs of its own,
# picked by the cell's relative placement, which a routed design loaded back with
# --no-pack does not keep. Its SDF then gives both halves the lower half's arcs, so
# the upper half's arcs are set here from the Trellis database as nextpnr derives them.
def trellis_database(path):
    if path is None:
        tool = shutil.which("ecppack")
        path = os.path.join(os.path.dirname(tool), "..", "share", "trellis", "database") if tool else ""
    if not os.path.isdir(path):
        fail(f"no Trellis database at '{path}', give --trellis")
    return path


def upper_carry_arcs(database, speed):
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    delays = {(entry["from_pin"], entry["to_pin"]): max(entry["rising"][2], entry["falling"][2]) / 1000.0
              for entry in json.load(open(path)).get("SCCU2C", []) if entry["type"] == "IOPath"}
    for arc in (("FCI", "FCO"), ("FCI", "F1")):
        if arc not in delays:
            fail(f"{path}: SCCU2C has no {arc[0]} to {arc[1]} arc")
    return delays[("FCI", "FCO")], {("FCI", "FCO"): 0.0, ("FCI", "F"): delays[("FCI", "F1")] - delays[("FCI", "FCO")]}


# TRACE
def build_graph(interconnect, arcs, types, domains):
    index = {}

    def node(pin):
        number = index.get(pin)
        if number is None:
            number = index[pin] = len(index)
        return number

    edges = collections.defaultdict(list)
    starts = []
    clock_arrival = {}
    for source, sink, delay in interconnect:
        if sink in domains:
            clock_arrival[sink] = max(delay, clock_arrival.get(sink, 0.0))
            continue
        edges[node(source)].append((node(sink), delay, True))
    for cell, cell_arcs in arcs.items():
        if types[cell] == "DCCA":
            continue
        for pin_in, pin_out, delay in cell_arcs:
            if pin_in in cdc_check.CLOCK_PINS:
                domain = domains.get((cell, pin_in))
                if domain is None:
                    fail(f"launching pin {cell}.{pin_in} has no clock net")
                starts.append((node((cell, pin_out)), domain, (cell, pin_in), delay))
            else:
                edges[node((cell, pin_in))].append((node((cell, pin_out)), delay, False))

    # Kahn's order; a node left over sits on a combinational loop.
    count = len(index)
    incoming = [0] * count
    for targets in edges.values():
        for target, _, _ in targets:
            incoming[target] += 1
    order = [n for n in range(count) if incoming[n] == 0]
    for current in order:
        for target, _, _ in edges.get(current, ()):
            incoming[target] -= 1
            if incoming[target] == 0:
                order.append(target)
    if len(order) != count:
        names = {n: pin for pin, n in index.items()}
        looped = [names[n] for n in range(count) if incoming[n]]
        fail(f"combinational loop: {len(looped)} pins on or after it, among them " +
             ", ".join(f"{c}.{p}" for c, p in looped[:4]))
    return index, edges, starts, order, clock_arrival


def trace_domain(domain, index, edges, starts, order, clock_arrival):
    """Longest arrival at every node from the launches of one domain, with its routing
    share, logic levels, predecessor and launch."""
    count = len(index)
    arrival = [None] * count
    routing = [0.0] * count
    levels = [0] * count
    previous = [-1] * count
    launch = [None] * count
    for number, start_domain, clock_pin, delay in starts:
        if start_domain != domain:
            continue
        total = clock_arrival.get(clock_pin, 0.0) + delay
        if arrival[number] is None or total > arrival[number]:
            arrival[number], levels[number], launch[number] = total, 0, clock_pin[0]
    for current in order:
        here = arrival[current]
        if here is None:
            continue
        for target, delay, wire in edges.get(current, ()):
            total = here + delay
            if arrival[target] is None or total > arrival[target]:
                arrival[target] = total
                routing[target] = routing[current] + (delay if wire else 0.0)
                levels[target] = levels[current] + (0 if wire else 1)
                previous[target] = current
                launch[target] = launch[current]
    return arrival, routing, levels, previous, launch


def path_of(number, previous, arrival, names):
    pins = []
    while number >= 0:
        pins.append((names[number], arrival[number]))
        number = previous[number]
    return list(reversed(pins))


# REPORT
def prefix(cell, depth):
    parts = cell.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def nextpnr_clocks(path, domain_of):
    """Worst path of each clock from nextpnr's log, in ns."""
    worst = {}
    current = None
    for line in open(path):
        match = re.search(r"Critical path report for clock '(.*)' \(posedge -> posedge\):", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", line)
        if match and current:
            domain = domain_of(current)
            if domain is None:
                fail(f"nextpnr clock {current} belongs to no known domain")
            worst[domain] = (current, float(match.group(1)) + float(match.group(2)))
            current = None
    return worst


def main():
    parser = argparse.ArgumentParser(description="Failing setup endpoints of a routed design, per clock.")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr-ecp5 from the routed JSON")
    parser.add_argument("--lpf", help="constraints with the FREQUENCY lines of the input clocks")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period of a clock domain of the crossing check's table, or of a clock net "
                             "named CLOCK (out of context); overrides the LPF")
    parser.add_argument("--log", help="nextpnr log of the routing run, to compare the worst path of each clock")
    parser.add_argument("--speed", default="8", help="speed grade of the routing run")
    parser.add_argument("--trellis", help="Trellis database, by default the one installed beside ecppack")
    parser.add_argument("--except-launch", action="append", default=[], metavar="GLOB",
                        help="leave out paths launched by cells matching GLOB, to see what fails behind them")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels kept when grouping")
    parser.add_argument("--worst", type=int, default=20, help="individual paths listed per clock")
    parser.add_argument("--detail", type=int, default=3, help="paths per clock listed cell by cell")
    args = parser.parse_args()

    for path in (args.routed, args.sdf, args.lpf, args.log):
        if path and not os.path.isfile(path):
            fail(f"{path}: no such file")

    given = {}
    for text in args.period:
        match = re.fullmatch(r"([\w.$\[\]]+)=([\d.]+)", text)
        if not match or float(match.group(2)) <= 0:
            fail(f"--period {text}: expected CLOCK=NS")
        given[match.group(1)] = int(float(match.group(2)) * 1000)
    routed = json.load(open(args.routed))
    modules = routed.get("modules", {})
    if len(modules) != 1:
        fail("routed JSON must hold exactly one module")
    top = next(iter(modules.values()))

    # CLOCK DOMAINS
    # A clock net that the crossing check's table does not know (a design out of context)
    # is a domain of its own, named as the net without nextpnr's buffer decorations.
    def domain_of(net):
        for pattern, domain in cdc_check.CLOCK_NETS:
            if re.search(pattern, net):
                return domain
        return None

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = name
    extra = {}
    for cell in top["cells"].values():
        for pin, bits in cell["connections"].items():
            if pin in cdc_check.CLOCK_PINS and bits and isinstance(bits[0], int):
                net = names.get(bits[0], f"bit{bits[0]}")
                if domain_of(net) is None and net not in extra:
                    extra[net] = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)
    cdc_check.CLOCK_NETS = [(f"^{re.escape(net)}$", domain) for net, domain in extra.items()] + cdc_check.CLOCK_NETS
    domains, _, _ = cdc_check.clock_domains(routed)
    unknown = set(given) - set(domains.values())
    if unknown:
        fail(f"--period for {', '.join(sorted(unknown))}, which clocks no cell of the routed design")
    constrained = lpf_clocks(args.lpf) if args.lpf else {}
    periods = net_periods(top, constrained)
    clock_bits = {}
    for cell_name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if (cell_name, pin) in domains:
                clock_bits[(cell_name, pin)] = bits[0]
    upper_carry = {name for name, cell in top["cells"].items()
                   if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "CCU2"
                   and str(cell["attributes"].get("NEXTPNR_BEL", "")).endswith(".K1")}
    del routed, top

    # SDF
    text = open(args.sdf).read()
    edge = re.search(r"\(negedge (" + "|".join(sorted(cdc_check.CLOCK_PINS)) + r")\)", text)
    if edge:
        fail(f"{args.sdf}: a check on the falling clock edge ({edge.group(0)}), which this trace does not time")
    del text
    interconnect, arcs, setup, types = cdc_check.read_sdf(args.sdf)
    if not interconnect or not setup:
        fail(f"{args.sdf} holds no routed delays")
    if upper_carry:
        carry, upper = upper_carry_arcs(trellis_database(args.trellis), args.speed)
        for cell in upper_carry:
            written = {(pin_in, pin_out): delay for pin_in, pin_out, delay in arcs.get(cell, [])}
            if abs(written.get(("FCI", "FCO"), carry) - carry) > 0.0005:
                fail(f"{args.sdf}: carry delay of {cell} is {written[('FCI', 'FCO')]:.3f} ns, speed grade "
                     f"{args.speed} has {carry:.3f} ns")
            arcs[cell] = [(pin_in, pin_out, upper.get((pin_in, pin_out), delay))
                          for (pin_in, pin_out), delay in written.items()]

    # CAPTURE PINS AND THEIR PERIODS
    captures = collections.defaultdict(list)
    domain_period = dict(given)
    for (cell, pin), (clock_pin, setup_time) in setup.items():
        domain = domains.get((cell, clock_pin))
        if domain is None:
            fail(f"capture pin {cell}.{pin} has no clock net on {clock_pin}")
        captures[domain].append((cell, pin, clock_pin, setup_time))
    for domain in sorted(captures):
        if domain in given:
            continue
        found = {}
        for cell, _, clock_pin, _ in captures[domain]:
            bit = clock_bits[(cell, clock_pin)]
            if bit not in periods:
                fail(f"clock domain {domain} ({cell}.{clock_pin}) has no period: give --period {domain}=NS "
                     f"or a FREQUENCY line that reaches it")
            found.setdefault(periods[bit], f"{cell}.{clock_pin}")
        if len(found) > 1:
            fail(f"clock domain {domain} has pins of different periods: " +
                 ", ".join(f"{p / 1000:.3f} ns at {where}" for p, where in sorted(found.items())))
        domain_period[domain] = next(iter(found))

    # TRACE
    index, edges, starts, order, clock_arrival = build_graph(interconnect, arcs, types, domains)
    del interconnect, arcs
    pins_by_node = [None] * len(index)
    for pin, number in index.items():
        pins_by_node[number] = pin
    skew = any(delay > 0 for delay in clock_arrival.values())
    starts = [start for start in starts
              if not any(fnmatch.fnmatchcase(start[2][0], pattern) for pattern in args.except_launch)]
    launching = sorted({domain for _, domain, _, _ in starts})

    endpoints = {(domain, domain): [] for domain in captures}
    details = {}
    for launch_domain in launching:
        arrival, routing, levels, previous, launch = trace_domain(launch_domain, index, edges, starts, order,
                                                                  clock_arrival)
        for capture_domain, pins in captures.items():
            if not cdc_check.related(launch_domain, capture_domain):
                continue
            found = []
            for cell, pin, clock_pin, setup_time in pins:
                number = index.get((cell, pin))
                if number is None or arrival[number] is None:
                    continue
                delay = arrival[number] + setup_time - clock_arrival.get((cell, clock_pin), 0.0)
                found.append({"capture": cell, "pin": pin, "launch": launch[number], "delay": delay,
                              "routing": routing[number], "levels": levels[number], "node": number, "key": None})
            found.sort(key=lambda p: -p["delay"])
            for path in found[:max(args.detail, 1)]:
                path["key"] = (launch_domain, path["node"])
                details[path["key"]] = path_of(path["node"], previous, arrival, pins_by_node)
            endpoints[(launch_domain, capture_domain)] = found
        del arrival, routing, levels, previous, launch

    # REPORT
    reported = nextpnr_clocks(args.log, domain_of) if args.log and not args.except_launch else {}
    if args.log and not args.except_launch and not reported:
        fail(f"{args.log} has no critical path report of any clock")
    summary, sections, mismatches = [], [], []

    def show(out, paths, heading):
        out.append(f"\n  {heading}\n  {'delay':>7} {'routing':>13} {'cells':>5}  launch -> capture")
        for path in paths:
            share = path["routing"] / path["delay"] if path["delay"] > 0 else 0.0
            out.append(f"  {path['delay']:7.3f} {path['routing']:7.3f} {share:4.0%} {path['levels']:5}  "
                       f"{path['launch']} -> {path['capture']}.{path['pin']}")
        for path in paths[:args.detail]:
            out.append(f"\n  path to {path['capture']}.{path['pin']}\n  {'arrival':>9}  pin")
            out.extend(f"  {time:9.3f}  {cell}.{pin}" for (cell, pin), time in details[path["key"]])
            out.append(f"  {path['delay']:9.3f}  with setup")

    for (launch_domain, capture_domain), found in sorted(endpoints.items(),
                                                         key=lambda item: (item[0][1], item[0][0] != item[0][1])):
        same = launch_domain == capture_domain
        if not same and not found:
            continue
        # Related clocks are timed against the shorter period, because their phase is
        # not known here.
        period = domain_period[capture_domain] / 1000
        if not same:
            period = min(period, domain_period.get(launch_domain, domain_period[capture_domain]) / 1000)
        failing = [p for p in found if p["delay"] > period]
        title = capture_domain if same else f"{launch_domain} -> {capture_domain}"
        out = [f"\n{'=' * 100}\nclock {title}, period {period:.3f} ns ({1000 / period:.2f} MHz)"]
        sections.append(out)
        if not found:
            out.append("  no timed endpoint")
            summary.append(f"{title:16} {period:7.3f} {0:9} {0:7} {'-':>7} {'-':>7}")
            continue
        worst_delay = found[0]["delay"]
        out.append(f"  {len(found)} endpoints timed, {len(failing)} failing, worst {worst_delay:.3f} ns "
                   f"({1000 / worst_delay:.2f} MHz), slack {period - worst_delay:.3f} ns")
        theirs = "-"
        if same and capture_domain in reported:
            clock, delay = reported[capture_domain]
            difference = worst_delay - delay
            verdict = "agrees" if abs(difference) <= 0.02 else "DIFFERS"
            out.append(f"  nextpnr: {delay:.2f} ns on {clock}, {verdict} ({difference:+.3f} ns)")
            theirs = f"{delay:.2f}"
            if verdict == "DIFFERS":
                mismatches.append(capture_domain)
        summary.append(f"{title:16} {period:7.3f} {len(found):9} {len(failing):7} {worst_delay:7.3f} {theirs:>7}")
        if not failing:
            show(out, found[:1], "worst path")
            continue

        out.append("\n  over the period     endpoints  cumulative")
        total = 0
        for low, high in zip((0.0,) + OVER_STEPS, OVER_STEPS + (None,)):
            step = [p for p in failing if p["delay"] > period * (1 + low) and
                    (high is None or p["delay"] <= period * (1 + high))]
            total += len(step)
            label = f"{low:.0%} to {high:.0%}" if high is not None else f"over {low:.0%}"
            out.append(f"  {label:18} {len(step):10} {total:11}")

        groups = collections.defaultdict(list)
        for path in failing:
            groups[(prefix(path["launch"], args.depth), prefix(path["capture"], args.depth))].append(path)
        out.append(f"\n  {'launch':34} {'capture':34} {'endpoints':>9} {'worst':>7}  pins")
        for (source, sink), group in sorted(groups.items(), key=lambda item: -item[1][0]["delay"]):
            pins = collections.Counter(re.sub(r"\d+$", "", p["pin"]) for p in group)
            out.append(f"  {source:34} {sink:34} {len(group):9} {group[0]['delay']:7.3f}  " +
                       " ".join(f"{pin} {count}" for pin, count in pins.most_common()))

        show(out, failing[:args.worst], "failing paths")

    print(f"routed {args.routed}\nsdf    {args.sdf}")
    if skew:
        print("Clock skew is included, from the SDF's delays to the clock pins.")
    else:
        print("Clock skew is left out: the SDF gives no clock pin a network delay, and nextpnr's model has none.")
    print("Not timed, as in nextpnr: a distributed RAM's write clock through the RAM to its output, "
          "inputs and outputs without a register, hold.")
    if args.except_launch:
        print(f"Paths launched by {', '.join(args.except_launch)} are left out, so nextpnr's figures are not compared.")
    print(f"\n{'clock':16} {'period':>7} {'endpoints':>9} {'failing':>7} {'worst':>7} {'nextpnr':>7}")
    print("\n".join(summary))
    for out in sections:
        print("\n".join(out))

    missing = [d for d in reported if not endpoints.get((d, d))]
    for domain in missing:
        print(f"\nnextpnr reports clock {reported[domain][0]}, which has no timed endpoint here")
    if mismatches or missing:
        fail(f"worst path differs from nextpnr's report for {', '.join(mismatches + missing)}")


if __name__ == "__main__":
    main()
