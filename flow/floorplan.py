# Floorplan for nextpnr-ecp5, run with --pre-place (doc/floorplan.rst).
#
# Both pipes take the middle half of the die (columns 32 to 95, with strips 28
# to 99 for logic), and each port's
# MAC, transmit FIFO and receive reset stay on the side of the port's bank. Each
# pipe's port-buffer RAMs are bound to block-RAM sites on its ingress side of the
# centre, one row of sites a port, and its format-table and walker RAMs to the
# sites nearest the centre in the rows of that pipe. The middle half has too few
# sites for the counter RAMs, so they are bound outside it on the pipe's egress
# side, nearest the middle half. Other cells (receive FIFOs, statistics, register
# unit) are left to the placer.
#
# Two behaviours of nextpnr shape this:
#  - A region must hold every cell that the packer ties to a cell of it (a LUT
#    and the flop it feeds, a carry chain, a LUT RAM and its write port). A tie
#    across two regions leaves the heap placer's legaliser looking for a site
#    that cannot exist, so such a group takes the region of its highest rank.
#  - The refinement after the heap placer swaps two cells and checks the region
#    of the one it moves, not of the one it displaces, so a cell without a region
#    can push a pipe cell out of the middle. flow/floorplan_repair.py, run before
#    routing, moves such cells back. Holding every cell to a region instead left
#    the middle too full to route (runs 12 and 13).
import os
import re

# PIPE_REGIONS=halves puts each pipe's front end (port buffers, arbiter, walker,
# match) on its ingress half of the middle and its back end on its egress half,
# and binds its core RAMs on the ingress side first (run 20).
# PIPE_REGIONS=strips cuts the middle into four strips that follow
# each pipe's data flow (port buffers, arbiter and walker; match; engine;
# patch, shifter and egress). The outer strips hold 76 % of their LUT sites in
# pipe logic and 56 % of their flops, the inner ones 61 and 66 %; with each
# walker in the strip of its match the inner ones held 80 % of their flops and
# the heap placer's legaliser failed or slowed down (run 24). It binds each
# pipe's core RAMs in the strip of its match, the walker's first, and holds the
# register unit, the statistics unit and the reset logic to the front-port side
# (run 23).
MODE = os.environ.get("PIPE_REGIONS", "whole")
if MODE not in ("whole", "halves", "strips"):
    raise SystemExit(f"floorplan: PIPE_REGIONS must be whole, halves or strips, not {MODE}")
HALVES = MODE == "halves"
STRIPS = MODE == "strips"

# REGIONS (x0, y0, x1, y1 in tiles; the LFE5U-85F grid is 126 x 95)
# The pipe RAMs other than the counter RAMs take block-RAM sites in the middle
# half. With strips, the outer strips' logic reaches four columns further out
# (columns 28 to 47 and 80 to 99), because release 1.5 left columns 32 to 39
# and 88 to 95 over 97 % full and the router needed two to four hours (runs 45
# and 46).
MIDDLE_X0, MIDDLE_X1 = 32, 95
CENTRE_X = 63.5
LOGIC_X0, LOGIC_X1 = (28, 99) if STRIPS else (MIDDLE_X0, MIDDLE_X1)
if HALVES:
    PIPE_REGIONS = {"pipes_left": (MIDDLE_X0, 1, 63, 94), "pipes_right": (64, 1, MIDDLE_X1, 94)}
elif STRIPS:
    PIPE_REGIONS = {"strip_1": (LOGIC_X0, 1, 47, 94), "strip_2": (48, 1, 63, 94),
                    "strip_3": (64, 1, 79, 94), "strip_4": (80, 1, LOGIC_X1, 94)}
else:
    PIPE_REGIONS = {"pipes": (MIDDLE_X0, 1, MIDDLE_X1, 94)}
REGIONS = {"front_ports": (1, 1, LOGIC_X0 - 1, 94), **PIPE_REGIONS, "host_ports": (LOGIC_X1 + 1, 1, 125, 94)}
RANK = {"front_ports": 1, "host_ports": 1, **{name: 2 for name in PIPE_REGIONS}}

# CELLS BY NAME, first match wins; other cells have no region
PORT_LOGIC = r"\.(tx\.|rx\.mac\.|rx\.rx_reset|rx\.sync_enable)"
if HALVES:
    PIPE_RULES = [
        (re.compile(r"^pipe_a\.(buffers|arbiter|walker|matcher)"), "pipes_left"),
        (re.compile(r"^pipe_b\.(buffers|arbiter|walker|matcher)"), "pipes_right"),
        (re.compile(r"^pipe_a\."), "pipes_right"),
        (re.compile(r"^pipe_b\."), "pipes_left"),
    ]
elif STRIPS:
    # Pipe A runs from strip 1 to strip 4, pipe B from strip 4 to strip 1.
    PIPE_RULES = [
        (re.compile(r"^pipe_a\.(buffers|arbiter|walker)"), "strip_1"),
        (re.compile(r"^pipe_a\.matcher"), "strip_2"),
        (re.compile(r"^pipe_a\.(engine|patch)"), "strip_3"),
        (re.compile(r"^pipe_a\."), "strip_4"),  # with the counter unit's logic
        (re.compile(r"^pipe_b\.(buffers|arbiter|walker)"), "strip_4"),
        (re.compile(r"^pipe_b\.matcher"), "strip_3"),
        (re.compile(r"^pipe_b\.(engine|patch)"), "strip_2"),
        (re.compile(r"^pipe_b\."), "strip_1"),
    ]
else:
    PIPE_RULES = [(re.compile(r"^pipe_[ab]\."), "pipes")]
SIDE_RULES = [(re.compile(r"^(registers|stats|resets)\."), "front_ports")] if STRIPS else []
RULES = PIPE_RULES + [
    (re.compile(r"^g_port\[[0-3]\]" + PORT_LOGIC), "front_ports"),
    (re.compile(r"^g_port\[[4-7]\]" + PORT_LOGIC), "host_ports"),
] + SIDE_RULES
# Cells in slices and block RAMs go into regions. I/O cells, I/O logic, clock
# buffers and PLLs have sites of their own, and the pipe RAMs are bound.
REGION_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def in_regions(name, cell):
    return cell.type in REGION_TYPES and not (cell.type == "DP16KD" and name.startswith("pipe_"))

# RAM SITES
# Pipe A takes the front ports (left banks) to the host ports, pipe B the other
# way. Block-RAM rows are taken top to bottom: row p holds the buffer of front
# port p (pipe A, leftmost sites) and of host port 4 + p (pipe B, rightmost
# sites). Pipe A's other RAMs take the two upper rows, pipe B's the two lower.
INGRESS_LEFT = {"pipe_a": True, "pipe_b": False}
CORE_ROWS = {"pipe_a": (0, 1), "pipe_b": (2, 3)}
# Counter RAMs fill the columns next to the middle half first, and in each column
# the rows nearest the middle of the die (row 47).
DIE_CENTRE_Y = 47


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bind_rams():
    sites = {}
    side_sites = {True: [], False: []}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "DP16KD":
            continue
        loc = ctx.getBelLocation(bel)
        if MIDDLE_X0 <= loc.x <= MIDDLE_X1:
            sites.setdefault(loc.y, []).append((loc.x, bel))
        else:
            side_sites[loc.x < MIDDLE_X0].append((loc.x, loc.y, bel))
    rows = sorted(sites)
    if len(rows) != 4:
        raise SystemExit(f"floorplan: expected 4 block-RAM rows in the middle half, found {len(rows)}")
    for y in rows:
        sites[y].sort()
    # The cell map's iterator cannot be iterated twice, so no comprehension over it.
    cells = {}
    side_rams = {True: 0, False: 0}
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        if name.startswith("pipe_"):
            cells[name] = cell
            continue
        region = next((region for pattern, region in RULES if pattern.search(name)), None)
        if region in ("front_ports", "host_ports"):
            side_rams[region == "front_ports"] += 1
    rams = sorted(cells, key=natural)
    used = set()
    binding = {}
    for pipe, left in INGRESS_LEFT.items():
        for port in range(4):
            names = [name for name in rams if name.startswith(f"{pipe}.buffers[{port}].")]
            row = sites[rows[port]] if left else list(reversed(sites[rows[port]]))
            if len(names) > len(row):
                raise SystemExit(f"floorplan: {len(names)} RAMs of {pipe} port buffer {port}, {len(row)} sites")
            for name, (_, bel) in zip(names, row):
                binding[name] = bel
                used.add(bel)
        core = [name for name in rams
                if name.startswith(pipe + ".") and ".buffers[" not in name and ".counters." not in name]
        if STRIPS:
            # the strip of the pipe's match, walker RAMs first on the side of its buffers
            # Pipe B's port buffers reach into column 78, which leaves 20 sites in its strip for
            # 19 RAMs (16 format table, 3 walker). Pipe A's strip has 24.
            core.sort(key=lambda name: (".walker" not in name, natural(name)))
            x0, x1 = (48, 63) if left else (64, 79)
            free = sorted(((x if left else -x), y, 0, bel)
                          for y in rows for (x, bel) in sites[y] if bel not in used and x0 <= x <= x1)
        else:
            free = sorted((HALVES and (x < CENTRE_X) != left, abs(x - CENTRE_X), y, bel)
                          for y in (rows[i] for i in CORE_ROWS[pipe]) for (x, bel) in sites[y] if bel not in used)
        if len(core) > len(free):
            raise SystemExit(f"floorplan: {len(core)} RAMs of {pipe}, {len(free)} free sites in its rows")
        for name, (_, _, _, bel) in zip(core, free):
            binding[name] = bel
            used.add(bel)

        # counter RAMs beside the egress strip
        egress_left = not left
        counters = [name for name in rams if name.startswith(pipe + ".counters.")]
        if not counters:
            raise SystemExit(f"floorplan: no counter RAMs of {pipe} in the netlist")
        edge = MIDDLE_X0 if egress_left else MIDDLE_X1
        side = sorted((abs(x - edge), abs(y - DIE_CENTRE_Y), y, bel) for (x, y, bel) in side_sites[egress_left])
        room = len(side) - side_rams[egress_left]
        if len(counters) > room:
            raise SystemExit(f"floorplan: {len(counters)} counter RAMs of {pipe}, {len(side)} sites on its egress side "
                             f"less {side_rams[egress_left]} RAMs of the port region")
        for name, (_, _, _, bel) in zip(counters, side):
            binding[name] = bel
            used.add(bel)
        print(f"floorplan: {pipe} counter RAMs on the {'front' if egress_left else 'host'} side, "
              f"{len(side)} sites, {len(counters)} counter RAMs, {side_rams[egress_left]} RAMs of the port region, "
              f"{room - len(counters)} free")
    missing = [name for name in rams if name not in binding]
    if missing:
        raise SystemExit(f"floorplan: pipe RAMs without a site: {missing[:4]}")
    for name, bel in binding.items():
        cells[name].setAttr("BEL", bel)
    middle = sum(len(row) for row in sites.values())
    inside = sum(".counters." not in name for name in binding)
    print(f"floorplan: {len(binding)} pipe RAMs bound to sites, {inside} of the {middle} sites "
          f"in the middle half")


def constrain_logic():
    for name, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(name, x0, y0, x1, y1)

    region_of = {}
    for name, cell in ctx.cells:
        if not in_regions(name, cell):
            continue
        region = next((region for pattern, region in RULES if pattern.search(name)), None)
        if region is not None:
            region_of[name] = region

    # Groups that the packer may tie together, by union-find over the ties.
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    ties = 0
    for _, net in ctx.nets:
        driver = net.driver.cell
        if driver is None:
            continue
        for user in net.users:
            cell = user.cell
            if cell is None:
                continue
            if ((driver.type == "TRELLIS_COMB" and net.driver.port == "F"
                 and cell.type == "TRELLIS_FF" and user.port == "DI")
                    or (driver.type == "TRELLIS_COMB" and net.driver.port == "FCO" and user.port == "FCI")
                    or (driver.type == "TRELLIS_RAMW" and cell.type == "TRELLIS_COMB")):
                a, b = find(driver.name), find(cell.name)
                if a != b:
                    parent[a] = b
                ties += 1

    group_region = {}
    for name, region in region_of.items():
        root = find(name)
        if root not in group_region or RANK[region] > RANK[group_region[root]]:
            group_region[root] = region

    counts = {name: 0 for name in REGIONS}
    moved = 0
    for name, cell in ctx.cells:
        if not in_regions(name, cell):
            continue
        region = group_region.get(find(name))
        if region is None:
            continue
        if region_of.get(name) != region:
            moved += 1
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1
    print(f"floorplan: {ties} packer ties, {moved} cells take the region of a cell tied to them")
    for region, count in counts.items():
        print(f"floorplan: {count} cells in {region}")


bind_rams()
constrain_logic()
