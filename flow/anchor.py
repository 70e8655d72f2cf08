# Run by nextpnr-ecp5 --pre-place in the shipping flow.

import re

# Each channel's write data runs from its record buffers through one register to its DQ pads,
# and its pull address runs back, within a mem cycle each. The static placer left the buffers
# up to 20 columns from their pins, so each is tied to a block RAM site of the row nearest the
# top edge, as close as it can be to the middle of its channel's DQ pins.
CHANNELS = {0: "sdram_a", 1: "sdram_b"}
BUFFER = "core.write_copy[{channel}].engine[{engine}].ram.mem.0.0"


def fail(message):
    raise SystemExit(f"anchor: {message}")


sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.append((loc.x, loc.y, bel))
if not sites:
    fail("no DP16KD site in the device")
top_row = min(y for _, y, _ in sites)

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
taken = set()
for channel, port in CHANNELS.items():
    pins = []
    for name, cell in cells.items():
        if re.fullmatch(re.escape(port) + r"\.pads\.g_dq\[\d+\]\.pad", name):
            site = ""
            for key, value in cell.attrs:
                if key == "BEL":
                    site = str(value)
            match = re.fullmatch(r"X(\d+)/Y\d+/PIO[A-D]", site)
            if not match:
                fail(f"{name} has no pad site from the constraints")
            pins.append(int(match.group(1)))
    if len(pins) != 32:
        fail(f"{len(pins)} placed DQ pads of {port}, 32 expected")
    centre = sum(pins) / len(pins)

    row = sorted((abs(x - centre), x, bel) for x, y, bel in sites if y == top_row and bel not in taken)
    for engine in (0, 1):
        name = BUFFER.format(channel=channel, engine=engine)
        if name not in cells:
            fail(f"no cell {name}")
        distance, x, bel = row.pop(0)
        taken.add(bel)
        region = f"anchor {name}"
        ctx.createRectangularRegion(region, 1, 1, 0, 0)
        ctx.addBelToRegion(region, bel)
        ctx.constrainCellToRegion(name, region)
        print(f"anchor: {name} at X{x}/Y{top_row}, {distance:.1f} columns from the middle of the DQ pads of {port}")
