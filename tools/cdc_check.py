#!/usr/bin/env python3
"""Lists every routed path between clock domains and checks it against its crossing bound."""

import argparse
import collections
import fnmatch
import json
import re
import sys

# Periods in ns of the specification's clocks.
PERIOD = {"ref": 40.0, "mgmt": 20.0, "core": 1000 / 90, "mem": 7.5, "rx": 1000 / 150,
          "tx": 1000 / 150}

# Clock nets to domains, first match wins. Clocks derived from one source and timed
# together by nextpnr are related, so paths between them are not crossings.
CLOCK_NETS = [
    (r"clk_mem_shifted", "mem_shifted"),
    (r"clk_link_fast|link_tx\.eclk", "link_fast"),
    (r"link_rx\.eclk", "rx_fast"),
    (r"clk_ref", "ref"),
    (r"clk_mgmt", "mgmt"),
    (r"clk_core", "core"),
    (r"clk_mem", "mem"),
    (r"clk_tx", "tx"),
    (r"clk_rx|link_rx_clk", "rx"),
]
RELATED = [{"mem", "mem_shifted"}, {"tx", "link_fast"}, {"rx", "rx_fast"}]

# Distributed RAM has no write-clock-to-output arc in nextpnr's model, so a FIFO data
# path starts at the RAM output with this allowance (assumed).
RAM_WRITE_TO_OUTPUT = 1.0

# CROSSING TABLE
# Every row of the specification's crossing table and of the Link note's, named by its
# content as written there, with the block instances that make it. Kinds and the paths
# they allow:
#   fifo      pointers both ways into synchronizers, RAM words into the FIFO's output register
#   gray, level, pulse
#             into the block's synchronizer only
#   snapshot, handoff
#             toggles into synchronizers, the held register into the block's capture register
#   held      a register read without a synchronizer, named by its capture
#   ram       dual-clock EBR, no fabric path at all
#   reset     asynchronous set of a reset synchronizer, no bound
CROSSINGS = [
    ("rx", "core", "command queue", "fifo", ["core.command_queue"]),
    ("core", "rx", "free staging slots", "fifo", ["core.free_slots"]),
    ("rx", "core", "staging RAM, handed over by the command queue", "ram", ["core.staging"]),
    ("core", "tx", "completion queue", "fifo", ["core.completions"]),
    ("core", "tx", "output slots, handed over by the completion queue, and their zero flags", "ram",
     ["core.output_slot*"]),
    ("core", "tx", "output slots, handed over by the completion queue, and their zero flags", "held",
     ["core.osl_zero*"]),
    ("tx", "core", "output slot released at frame commit", "fifo", ["core.output_release"]),
    ("core", "tx", "write-slot and command credits released (tx_credit_write, tx_credit_cmd)", "gray",
     ["core.write_credits", "core.command_credits"]),
    ("mgmt", "tx", "register credits released (reg_credit)", "gray", ["mgmt.credit_crossing"]),
    ("rx", "mgmt", "register requests", "fifo", ["mgmt.request_fifo"]),
    ("mgmt", "tx", "register responses", "fifo", ["mgmt.response_fifo"]),
    ("core", "mem", "request queue, one a channel", "fifo", ["core.channel*.jobs"]),
    ("mem", "core", "done queue, one a channel", "fifo", ["core.channel*.done"]),
    ("core", "mem", "record buffers to mem, one copy of each engine's buffer for each channel, "
     "also carrying map entries and stack bursts", "ram", ["core.write_copy*"]),
    ("mem", "core", "record banks from mem, even and odd words of each channel", "ram", ["core.read_bank*"]),
    ("core", "rx", "rx_core_busy, rx_core_reset, tx_core_busy, tx_core_reset", "level", ["core.rx_levels"]),
    ("core", "tx", "rx_core_busy, rx_core_reset, tx_core_busy, tx_core_reset", "level", ["core.tx_levels"]),
    ("core", "mgmt", "free-granule count", "snapshot", ["mgmt.free_granules_crossing"]),
    ("core", "mgmt", "counts of the core's events", "gray", ["mgmt.*_counter.crossing"]),
    ("core", "mgmt", "map initialized (stat_map_ready)", "level", ["mgmt.level_sync"]),
    ("mgmt", "core", "storage reset request", "pulse", ["resets.storage_crossing"]),
    ("rx", "mgmt", "link_errors, retrain_count", "gray",
     ["mgmt.link_errors_counter.crossing", "mgmt.retrains_counter.crossing"]),
    ("rx", "mgmt", "link_up, peer_epoch, local_epoch", "level", ["mgmt.level_sync", "mgmt.value_sync"]),
    ("tx", "mgmt", "link_up, peer_epoch, local_epoch", "level", ["mgmt.value_sync"]),
    ("rx", "mgmt", "clock monitor, a 4-bit count of rx cycles", "gray", ["mgmt.rx_monitor.crossing"]),
    ("rx", "core", "release of the rx all reset", "level", ["core.rx_released"]),
    ("core", "rx", "command queue hold ahead of a storage reset (queue_hold)", "level", ["core.queue_hold_to_rx"]),
    ("rx", "core", "command queue hold as seen in rx (queue_hold_seen)", "level", ["core.queue_hold_to_core"]),
    ("rx", "mgmt", "release of the rx all reset", "level", ["mgmt.rx_released"]),
    ("mgmt", "ref", "flash loader command (operation, address, word count)", "handoff",
     ["mgmt.flash.command_crossing"]),
    ("mgmt", "ref", "flash program data", "ram", ["mgmt.program_buffer"]),
    ("ref", "mgmt", "flash loader busy, refused and status byte", "level", ["mgmt.engine_sync"]),
    ("ref", "mgmt", "flash read data", "ram", ["mgmt.read_buffer"]),
    ("any", "any", "reset causes (PLL locks, rst_n, mgmt reset request)", "reset", ["*"]),
    # Link note, section Clock crossings
    ("rx", "tx", "last sequence number taken, as a count of frames taken", "gray", ["link_tx.core.sync_taken"]),
    ("rx", "tx", "NAKs due, as a count", "gray", ["link_tx.core.sync_nak"]),
    ("rx", "tx", "ACKs asked for by dropped replays, as a count", "gray", ["link_tx.core.sync_dup"]),
    ("rx", "tx", "register requests pushed, as a count", "gray", ["link_tx.core.sync_reg"]),
    ("rx", "tx", "commands pushed, as a count, for the drain", "gray", ["link_tx.core.sync_cmd"]),
    ("rx", "tx", "retrain count, for the RETRAIN event", "gray", ["link_tx.core.sync_retrain"]),
    ("rx", "tx", "ACK and NAK received from the peer", "fifo", ["link_tx.core.ack_fifo"]),
    ("rx", "tx", "restart handled", "pulse", ["link_tx.core.sync_restart"]),
    ("rx", "tx", "training state, TS flags and receiver locked", "level", ["link_tx.core.sync_state"]),
    ("rx", "tx", "peer epoch, for the EPOCH event", "level", ["link_tx.core.sync_epoch"]),
    ("tx", "rx", "drain finished, as a toggle", "level", ["link_rx.core.sync_drained"]),
    ("tx", "rx", "acknowledgement of a frame never sent, as a toggle", "level", ["link_rx.core.sync_ack_error"]),
    ("mgmt", "rx", "lost forwarded clock", "level", ["link_rx.core.sync_clock_lost"]),
    ("mgmt", "tx", "lost forwarded clock", "level", ["link_tx.core.sync_clock_lost"]),
]

# Rows of the specification's table that stand for a whole table of the Link note.
SPEC_ROWS_ELSEWHERE = {"the link's own crossings, listed in the Link note, section Clock crossings"}

ROLES = {"fifo": {"sync", "data"}, "gray": {"sync"}, "level": {"sync"}, "pulse": {"sync"},
         "snapshot": {"sync", "held"}, "handoff": {"sync", "held"}, "held": {"held"}, "ram": set(),
         "reset": {"reset"}}

# A FIFO's data word must reach the FIFO's own output register (head) before any logic
# of the reader.
CAPTURE_REGISTERS = {"data": ("head",)}

# Synchronizer instances inside the blocks, which name the block they belong to.
INNER_SYNCHRONIZERS = r"\.(sync|sync_to_wr|sync_to_rd|sync_request|sync_acknowledge)$"

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}


def fail(message):
    print(f"cdc_check: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.fullmatch(r"(.*[^\\])/([A-Za-z0-9_\[\]]+)", text)
    if not match:
        fail(f"unparsed SDF pin {text}")
    return unescape(match.group(1)), match.group(2)


def worst(triple):
    return float(triple.split(":")[2]) / 1000.0


def read_sdf(path):
    """Returns interconnect, cell arcs, setup checks and cell types, delays in ns."""
    text = open(path).read()
    if "(DELAYFILE" not in text:
        fail(f"{path} is not an SDF file")
    interconnect = []
    arcs = collections.defaultdict(list)
    setup = {}
    types = {}
    for block in text.split("\n  (CELL\n")[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        if not celltype or not instance:
            fail("SDF cell without type or instance")
        name = unescape(instance.group(1).strip())
        types[name] = celltype.group(1)
        for line in block.splitlines():
            line = line.strip()
            if line.startswith("(INTERCONNECT"):
                match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) \(([\d.:-]+)\) \(([\d.:-]+)\)\)", line)
                if not match:
                    fail(f"unparsed SDF line: {line}")
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                interconnect.append((source, sink, max(worst(match.group(3)), worst(match.group(4)))))
            elif line.startswith("(IOPATH"):
                match = re.fullmatch(r"\(IOPATH (\S+) (\S+) \(([\d.:-]+)\) \(([\d.:-]+)\)\)", line)
                if not match:
                    fail(f"unparsed SDF line: {line}")
                delay = max(worst(match.group(3)), worst(match.group(4)))
                arcs[name].append((match.group(1), match.group(2), delay))
            elif line.startswith("(SETUPHOLD"):
                match = re.fullmatch(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \((?:pos|neg)edge (\S+)\) "
                                     r"\(([\d.:-]+)\) \(([\d.:-]+)\)\)", line)
                if not match:
                    fail(f"unparsed SDF line: {line}")
                key = (name, match.group(1))
                setup[key] = (match.group(2), max(setup.get(key, (None, 0.0))[1], worst(match.group(3))))
            elif line.startswith(("(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(CELLTYPE", "(INSTANCE", ")")):
                continue
            elif line:
                fail(f"unparsed SDF line: {line}")
    return interconnect, arcs, setup, types


def clock_domains(routed):
    """Domain of every clock pin, from the nets of the routed design."""
    modules = routed.get("modules", {})
    if len(modules) != 1:
        fail("routed JSON must hold exactly one module")
    top = next(iter(modules.values()))
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = name
    domains = {}
    params = {}
    sources = {}
    for cell_name, cell in top["cells"].items():
        params[cell_name] = cell.get("parameters", {})
        sources[cell_name] = (cell.get("type", ""), cell.get("attributes", {}).get("src", ""))
        for pin, bits in cell["connections"].items():
            if pin not in CLOCK_PINS or not bits or not isinstance(bits[0], int):
                continue
            net = names.get(bits[0], f"bit{bits[0]}")
            for pattern, domain in CLOCK_NETS:
                if re.search(pattern, net):
                    domains[(cell_name, pin)] = domain
                    break
            else:
                fail(f"clock net {net} of {cell_name}.{pin} belongs to no known domain")
    return domains, params, sources


def related(first, second):
    return first == second or any({first, second} <= group for group in RELATED)


def trace(interconnect, arcs, setup, types, domains, params, sources):
    """Worst arrival at every capture pin from every launching domain."""
    fanout = collections.defaultdict(list)
    for source, sink, delay in interconnect:
        fanout[source].append((sink, delay))
    through = collections.defaultdict(list)
    starts = []
    for cell, cell_arcs in arcs.items():
        if types[cell] == "DCCA":
            continue
        for pin_in, pin_out, delay in cell_arcs:
            if pin_in in CLOCK_PINS:
                domain = domains.get((cell, pin_in))
                if domain is None:
                    fail(f"launching pin {cell}.{pin_in} has no clock net")
                starts.append(((cell, pin_out), domain, delay, cell, False))
            else:
                through[(cell, pin_in)].append(((cell, pin_out), delay))
        if params.get(cell, {}).get("MODE") == "DPRAM":
            domain = domains.get((cell, "WCK"))
            if domain is None:
                fail(f"distributed RAM {cell} has no write clock")
            starts.append(((cell, "F"), domain, RAM_WRITE_TO_OUTPUT, cell, True))

    # Longest arrival per launching domain, kept apart for RAM outputs, with its launch cell.
    arrival = collections.defaultdict(dict)
    queue = collections.deque()
    for pin, domain, delay, launch, ram in starts:
        best = arrival[pin].get((domain, ram))
        if best is None or delay > best[0]:
            arrival[pin][(domain, ram)] = (delay, launch)
            queue.append((pin, (domain, ram)))
    steps = 0
    while queue:
        steps += 1
        if steps > 50_000_000:
            fail("path trace did not converge, a combinational loop is likely")
        pin, key = queue.popleft()
        delay, launch = arrival[pin][key]
        for sink, wire in fanout.get(pin, []):
            for target, extra in [(sink, wire)] + [(out, wire + d) for out, d in through.get(sink, [])]:
                total = delay + extra
                best = arrival[target].get(key)
                if best is None or total > best[0] + 1e-9:
                    arrival[target][key] = (total, launch)
                    if target != sink:
                        queue.append((target, key))

    paths = []
    for (cell, pin), (clock_pin, setup_time) in setup.items():
        capture = domains.get((cell, clock_pin))
        if capture is None:
            fail(f"capture pin {cell}.{pin} has no clock net")
        for (launch_domain, ram), (delay, launch) in arrival.get((cell, pin), {}).items():
            if related(launch_domain, capture):
                continue
            asynchronous = pin == "LSR" and params.get(cell, {}).get("SRMODE") == "ASYNC"
            paths.append({"from": launch_domain, "to": capture, "launch": launch, "capture": cell,
                          "pin": pin, "delay": delay + setup_time, "ram": ram, "async": asynchronous,
                          "capture_source": sources.get(cell, ("", ""))[1]})
    return paths


def block_of(path):
    """Common-block instance that a path belongs to, and the path's role in it."""
    capture, launch = path["capture"], path["launch"]
    if path["ram"]:
        match = re.match(r"(.*)\.mem[._\[]", launch)
        return (match.group(1), "data") if match else (None, "data")
    match = re.match(r"(.*)\.meta[_\[]", capture)
    if match:
        return re.sub(INNER_SYNCHRONIZERS, "", match.group(1)), "sync"
    match = re.match(r"(.*)\.held[_\[]", launch)
    if match:
        return match.group(1), "held"
    # The last register of a reset synchronizer is often named after the reset net, so
    # the synchronizer is known by its source file. Every register of cmx_resets that is
    # set asynchronously is a stage of one of its synchronizers, or a copy of a last stage.
    if path["async"] and ("cmx_reset_sync.sv" in path["capture_source"]
                          or "cmx_resets.sv" in path["capture_source"]
                          or re.search(r"\.chain[_\[]", capture)):
        return "resets", "reset"
    return None, "raw"


def normalized(text):
    return " ".join(text.replace("`", "").split()).lower()


def table_rows(path, heading):
    """Rows of the first list-table after a heading, as lists of cells."""
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == heading and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()):
            break
    else:
        fail(f"{path} has no section {heading}")
    rows, cells, inside = [], None, False
    for line in lines[index + 2:]:
        if line.startswith(".. list-table"):
            if inside:
                break
            inside = True
            continue
        if not inside:
            continue
        if re.fullmatch(r"[-=~^]{3,}", line.strip()) or (line and not line.startswith(" ")):
            break
        match = re.match(r"\s+(\*)?\s*- (.*)", line)
        if match:
            if match.group(1):
                cells = []
                rows.append(cells)
            cells.append(match.group(2))
        elif line.strip() and cells:
            cells[-1] += " " + line.strip()
    if len(rows) < 2:
        fail(f"{path}, section {heading}: no crossing table")
    return rows[1:]


def check_tables(spec, link_note):
    """Every row of both crossing tables is known here and every row here is in one of them."""
    errors = []
    documented = {}
    for cells in table_rows(spec, "Crossings"):
        if len(cells) != 5:
            fail(f"{spec}: crossing row with {len(cells)} cells: {cells}")
        ends, content = cells[0], normalized(cells[1])
        if content in {normalized(r) for r in SPEC_ROWS_ELSEWHERE}:
            continue
        source, _, dest = ends.partition(", ")
        documented[content] = (set(source.split(" and ")), set(dest.split(" and ")))
    for cells in table_rows(link_note, "Clock crossings"):
        if len(cells) != 4:
            fail(f"{link_note}: crossing row with {len(cells)} cells: {cells}")
        documented[normalized(cells[0])] = (set(cells[1].split(" and ")), set(cells[2].split(" and ")))
    known = collections.defaultdict(list)
    for source, dest, content, _, _ in CROSSINGS:
        known[normalized(content)].append((source, dest))
    for content, (sources, dests) in documented.items():
        if content not in known:
            errors.append(f"table row '{content}' is not known to the check")
            continue
        for source, dest in known[content]:
            if source != "any" and (source not in sources or dest not in dests):
                errors.append(f"table row '{content}' is from {sources} to {dests}, the check has {source} to {dest}")
    for content in known:
        if content not in documented:
            errors.append(f"crossing '{content}' of the check is in neither table")
    return errors


def nextpnr_pairs(log_path):
    """Worst path of each pair of clocks from nextpnr's log, in ns."""
    pairs = {}
    current = None
    for line in open(log_path):
        match = re.search(r"Critical path report for cross-domain path '(.*)' -> '(.*)':", line)
        if match:
            current = (match.group(1), match.group(2))
            continue
        match = re.match(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", line)
        if match and current:
            pairs[current] = float(match.group(1)) + float(match.group(2))
            current = None
    return pairs


def domain_of_clock(text):
    if "<async>" in text:
        return None
    for pattern, domain in CLOCK_NETS:
        if re.search(pattern, text):
            return domain
    fail(f"nextpnr clock {text} belongs to no known domain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed")
    parser.add_argument("--sdf")
    parser.add_argument("--log", help="nextpnr log of the routing run")
    parser.add_argument("--spec", required=True, help="specification with the crossing table")
    parser.add_argument("--link-note", required=True, help="Link note with the link's crossing table")
    parser.add_argument("--paths", help="file for the full path list")
    parser.add_argument("--tables-only", action="store_true", help="compare the two tables with this check and stop")
    args = parser.parse_args()

    errors = check_tables(args.spec, args.link_note)
    if args.tables_only:
        for line in errors:
            print(f"  {line}")
        print(f"cdc-tables: {'FAILED' if errors else 'passed'}, {len(CROSSINGS)} crossings of the check")
        sys.exit(1 if errors else 0)
    if not (args.routed and args.sdf and args.log):
        fail("--routed, --sdf and --log are needed unless --tables-only is given")
    routed = json.load(open(args.routed))
    domains, params, sources = clock_domains(routed)
    interconnect, arcs, setup, types = read_sdf(args.sdf)
    if not interconnect or not setup:
        fail("SDF holds no routed delays")
    paths = trace(interconnect, arcs, setup, types, domains, params, sources)
    if not paths:
        fail("no path between clock domains found")

    # CLASSIFY
    # A path takes the first row whose block, direction and kind fit it. A FIFO row also
    # covers the read pointer and the reader's reset level going back, and a snapshot row
    # the request.
    rows = collections.defaultdict(list)
    for path in paths:
        block, role = block_of(path)
        if block is None:
            capture = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", path["capture"])
            if any(kind == "held" and any(fnmatch.fnmatchcase(capture, p) for p in patterns)
                   for _, _, _, kind, patterns in CROSSINGS):
                block, role = capture, "held"
        path["block"], path["role"], path["row"], path["named"] = block, role, None, False
        if block is None:
            continue
        for index, (source, dest, content, kind, patterns) in enumerate(CROSSINGS):
            if not any(fnmatch.fnmatchcase(block, p) for p in patterns) or role not in ROLES[kind]:
                continue
            path["named"] = True
            forward = source in (path["from"], "any") and dest in (path["to"], "any")
            backward = kind in ("fifo", "snapshot") and role == "sync" and (source, dest) == (path["to"], path["from"])
            if forward or backward:
                path["row"] = index
                rows[index].append(path)
                break

    # BOUNDS
    unlisted = collections.defaultdict(list)
    over = collections.defaultdict(list)
    misplaced = collections.defaultdict(list)
    for path in paths:
        path["bound"] = None
        if path["row"] is None:
            if path["block"] is None:
                what = "not through a crossing block"
            elif path["role"] == "data":
                what = f"from the RAM of {path['block']}, which is in no row with FIFO data"
            elif path["named"]:
                what = f"block {path['block']} is in the table for other domains"
            else:
                what = f"block {path['block']} is not in the table"
            path["verdict"] = "UNLISTED"
            base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", path["capture"])
            unlisted[(path["from"], path["to"], path["block"] or base, what)].append(path)
            continue
        kind = CROSSINGS[path["row"]][3]
        ends = CAPTURE_REGISTERS.get(path["role"])
        if ends and not any(re.match(re.escape(path["block"]) + r"\." + name + r"[_\[]", path["capture"])
                            for name in ends):
            path["verdict"] = "MISPLACED"
            misplaced[(path["block"], path["role"])].append(path)
            continue
        if kind == "reset":
            path["verdict"] = "reset"
            continue
        if path["to"] not in PERIOD:
            path["verdict"] = "NO BOUND"
            errors.append(f"{path['capture']}: domain {path['to']} has no period")
            continue
        path["bound"] = PERIOD[path["to"]]
        path["verdict"] = "ok" if path["delay"] <= path["bound"] else "OVER"
        if path["verdict"] == "OVER":
            base = re.sub(r"\[\d+\]", "[*]", re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", path["capture"]))
            over[(path["block"], base)].append(path)

    for (block, base), group in sorted(over.items()):
        longest = max(group, key=lambda p: p["delay"])
        pins = ",".join(sorted({p["pin"] for p in group}))
        errors.append(f"{block}: {len(group)} paths into {base} ({pins}) over {longest['bound']:.2f} ns, "
                      f"longest {longest['delay']:.2f} ns from {longest['launch']}")
    for (source, dest, name, what), group in sorted(unlisted.items()):
        longest = max(group, key=lambda p: p["delay"])
        errors.append(f"{source} -> {dest} {name}: {len(group)} paths {what}, longest {longest['delay']:.2f} ns "
                      f"from {longest['launch']}")
    for (block, role), group in sorted(misplaced.items()):
        longest = max(group, key=lambda p: p["delay"])
        errors.append(f"{block}: {len(group)} {role} paths end outside the block's own register, "
                      f"longest {longest['delay']:.2f} ns into {longest['capture']}")

    # Gray buses: skew across the bits of one synchronizer under one source period.
    skews = {}
    for path in paths:
        if path["row"] is None or path["role"] != "sync" or CROSSINGS[path["row"]][3] not in ("gray", "fifo"):
            continue
        bus = re.match(r"(.*)\.meta[_\[]", path["capture"]).group(1)
        skews.setdefault((bus, path["from"]), []).append(path["delay"])
    for (bus, source), delays in sorted(skews.items()):
        skew = max(delays) - min(delays)
        if source in PERIOD and skew >= PERIOD[source]:
            errors.append(f"{bus}: skew {skew:.2f} ns not under {PERIOD[source]:.2f} ns")

    # DUAL-CLOCK RAMS
    # A dual-clock RAM must be block RAM, so that no fabric path crosses with it.
    ebrs = collections.Counter()
    for cell, (celltype, _) in sources.items():
        if celltype == "DP16KD":
            for index, (_, _, _, kind, patterns) in enumerate(CROSSINGS):
                if kind == "ram" and any(fnmatch.fnmatchcase(cell, p + ".*") for p in patterns):
                    ebrs[index] += 1

    # FULL LIST
    if args.paths:
        with open(args.paths, "w") as out:
            out.write(f"{'from':5} {'to':5} {'delay':>6} {'bound':>6} {'verdict':9} launch -> capture\n")
            for path in sorted(paths, key=lambda p: (p["from"], p["to"], -p["delay"])):
                bound = f"{path['bound']:6.2f}" if path["bound"] else "     -"
                ram = " (from RAM)" if path["ram"] else ""
                out.write(f"{path['from']:5} {path['to']:5} {path['delay']:6.2f} {bound} {path['verdict']:9} "
                          f"{path['launch']}{ram} -> {path['capture']}.{path['pin']}\n")

    # TABLE SUMMARY
    print(f"{'from':5} {'to':5} {'crossing':40} {'paths':>5} {'worst':>6} {'bound':>6} {'skew':>5}  result")
    for index, (source, dest, content, kind, patterns) in enumerate(CROSSINGS):
        found = rows.get(index, [])
        if kind == "ram":
            verdict = f"{ebrs[index]} EBRs"
            if not ebrs[index]:
                verdict = "NOT FOUND"
                errors.append(f"dual-clock RAM '{content}' ({source} to {dest}) has no EBR in the routed design")
            print(f"{source:5} {dest:5} {content[:40]:40} {0:5} {'-':>6} {'-':>6} {'-':>5}  {verdict}")
            continue
        if not found:
            print(f"{source:5} {dest:5} {content[:40]:40} {0:5} {'-':>6} {'-':>6} {'-':>5}  NOT FOUND")
            errors.append(f"crossing '{content}' ({source} to {dest}) not found in the routed design")
            continue
        timed = [p for p in found if p["bound"] is not None]
        worst_path = max(timed, key=lambda p: p["delay"] / p["bound"]) if timed else None
        bus_skews = [max(d) - min(d) for (bus, s), d in skews.items()
                     if any(fnmatch.fnmatchcase(re.sub(INNER_SYNCHRONIZERS, "", bus), p) for p in patterns)]
        skew = f"{max(bus_skews):5.2f}" if bus_skews else "    -"
        if worst_path:
            verdicts = {p["verdict"] for p in found}
            verdict = "ok" if verdicts == {"ok"} else "OVER" if "OVER" in verdicts else "FAILED"
            print(f"{source:5} {dest:5} {content[:40]:40} {len(found):5} {worst_path['delay']:6.2f} "
                  f"{worst_path['bound']:6.2f} {skew}  {verdict}")
        else:
            verdict = "reset, no bound" if all(p["verdict"] == "reset" for p in found) else "FAILED"
            print(f"{source:5} {dest:5} {content[:40]:40} {len(found):5} {'-':>6} {'-':>6} {skew}  {verdict}")

    # CROSS-CHECK WITH NEXTPNR
    # The delays come from nextpnr's SDF of the reloaded routed design. Its own report
    # names only the worst path of each clock pair, and the trace must find that one too.
    reported = nextpnr_pairs(args.log)
    if not reported:
        fail(f"{args.log} has no cross-domain path report")
    checked = 0
    for (launch_clock, capture_clock), delay in sorted(reported.items()):
        source, dest = domain_of_clock(launch_clock), domain_of_clock(capture_clock)
        if source is None or dest is None or related(source, dest):
            continue
        traced = [p["delay"] for p in paths if p["from"] == source and p["to"] == dest and not p["ram"]]
        mine = max(traced) if traced else 0.0
        checked += 1
        if abs(mine - delay) > 0.02:
            errors.append(f"nextpnr reports {delay:.2f} ns from {source} to {dest}, the trace {mine:.2f} ns")
    print(f"\n{len(paths)} paths between domains, {checked} clock pairs agree with nextpnr's report"
          if not any("nextpnr reports" in e for e in errors) else f"\n{len(paths)} paths between domains")

    if errors:
        print(f"\n{len(errors)} errors:")
        for line in sorted(errors, key=lambda e: "nextpnr" not in e)[:60]:
            print(f"  {line}")
        if len(errors) > 60:
            print(f"  ... {len(errors) - 60} more")
        print("cdc-check: FAILED")
        sys.exit(1)
    print("cdc-check: passed")


if __name__ == "__main__":
    main()
