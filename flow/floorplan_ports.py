# Port-only floorplan for nextpnr-ecp5 (make full FLOORPLAN=ports), run with --pre-place.
# Each port's MAC, its transmit FIFO and its receive reset stay beside the port's
# bank. The receive FIFO is left free, because its read side belongs to the pipe.
# The pipes are not held anywhere, so this floorplan does not meet doc/floorplan.rst;
# it is the flow of runs 05 to 10.
import re

# REGIONS (x0, y0, x1, y1 in tiles; the LFE5U-85F grid is 126 x 95)
REGIONS = {
    "front_ports": (1, 1, 36, 94),
    "host_ports": (90, 1, 125, 94),
}

# CELLS BY NAME, first match wins
PORT_LOGIC = r"\.(tx\.|rx\.mac\.|rx\.rx_reset|rx\.sync_enable)"
RULES = [
    (re.compile(r"^g_port\[[0-3]\]" + PORT_LOGIC), "front_ports"),
    (re.compile(r"^g_port\[[4-7]\]" + PORT_LOGIC), "host_ports"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IDDRX1F", "ODDRX1F", "DELAYF", "EHXPLLL", "DCCA", "USRMCLK"):
        continue
    for pattern, region in RULES:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in {region}")
