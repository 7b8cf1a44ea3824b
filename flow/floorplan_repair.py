# Pre-route step of the floorplan for nextpnr-ecp5, run with --pre-route
# (doc/floorplan.rst).
#
# The refinement after the heap placer can push a pipe cell out of its columns
# when a cell without a region takes its site. Each such cell moves to the nearest
# free site of its type inside the pipe columns where both its new and its old site
# stay legal. A cell that finds no such site is reported and stays, so the floorplan
# check of the routed netlist fails. Block RAMs are bound before placement and never
# move, and the counter RAMs lie outside the middle half by design.
import os

# Pipe logic columns; the strips reach columns 28 and 99 (flow/floorplan.py).
LOGIC_X0, LOGIC_X1 = (28, 99) if os.environ.get("PIPE_REGIONS") == "strips" else (32, 95)
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
CANDIDATES = 400

outside = []
for name, cell in ctx.cells:
    if name.startswith("pipe_") and cell.type in SLICE_TYPES and cell.bel:
        x = ctx.getBelLocation(cell.bel).x
        if not LOGIC_X0 <= x <= LOGIC_X1:
            outside.append((name, cell))

free = {}
if outside:
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        if bel_type not in SLICE_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        if LOGIC_X0 <= loc.x <= LOGIC_X1 and ctx.checkBelAvail(bel):
            free.setdefault(bel_type, []).append((loc.x, loc.y, bel))

moved = 0
for name, cell in outside:
    old = cell.bel
    here = ctx.getBelLocation(old)
    sites = sorted(free.get(ctx.getBelType(old), []), key=lambda s: abs(s[0] - here.x) + abs(s[1] - here.y))
    placed = False
    for _, _, bel in sites[:CANDIDATES]:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            placed = True
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, STRENGTH_WEAK)
    if placed:
        moved += 1
    else:
        print(f"floorplan repair: no legal site in the pipe columns for {name}")
print(f"floorplan repair: {len(outside)} pipe logic cells outside columns {LOGIC_X0} to {LOGIC_X1}, "
      f"{moved} moved in, {len(outside) - moved} left")

# OCCUPANCY
# LUT sites taken in each band of eight columns, to show where the router will be short.
BAND = 8
taken = {}
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_COMB":
        continue
    band = ctx.getBelLocation(bel).x // BAND
    sites[band] = sites.get(band, 0) + 1
    if not ctx.checkBelAvail(bel):
        taken[band] = taken.get(band, 0) + 1
print("floorplan repair: LUT sites taken by columns: " + ", ".join(
    f"{band * BAND}-{band * BAND + BAND - 1} {100 * taken.get(band, 0) // sites[band]}%" for band in sorted(sites)))
