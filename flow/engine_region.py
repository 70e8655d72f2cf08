# Run by nextpnr-ecp5 --pre-place, with CMX_REGION giving the rectangle X0,Y0,X1,Y1.

import os
from collections import Counter

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

x0, y0, x1, y1 = map(int, os.environ["CMX_REGION"].split(","))
ctx.createRectangularRegion("engine", x0, y0, x1, y1)

# CAPACITY
capacity = Counter()
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
        capacity[ctx.getBelType(bel)] += 1
demand = Counter()
for name, cell in ctx.cells:
    if cell.type in PLACEABLE:
        demand[cell.type] += 1
for kind in PLACEABLE:
    print(f"engine_region: {kind:13} {demand[kind]:6d} of {capacity[kind]:6d}")
    if demand[kind] > capacity[kind]:
        raise SystemExit(f"engine_region: {demand[kind]} {kind} cells and {capacity[kind]} sites")

# CONSTRAINTS
for name, cell in ctx.cells:
    if cell.type in PLACEABLE and cell.bel is None:
        ctx.constrainCellToRegion(name, "engine")
print(f"engine_region: {sum(demand.values())} cells in X{x0}-{x1} Y{y0}-{y1}")
