#!/usr/bin/env python3
"""Check a placed netlist against the floorplan of doc/floorplan.rst.

Reads the JSON that nextpnr writes with --write and checks that
  - every logic cell of both pipes, and every cell on a pipe's carry chain, lies in
    the pipe columns, which the outer strips take four columns past the middle half,
  - every pipe RAM lies in the middle half of the die, except the counter RAMs,
  - every counter RAM of a pipe lies outside the middle half on the pipe's egress side,
  - every cell whose source is a pipe unit carries a pipe name, so that no pipe
    cell escapes the check under another name,
  - each pipe's port-buffer RAMs lie on its ingress side of the centre,
  - every transmit FIFO RAM lies outside the middle half on the side of its port,
    which is the egress side of the pipe that feeds it.
Any cell whose placement cannot be read fails the check.
Exit code 0: all hold; 1: a rule is broken or the input is unusable.
"""
import argparse
import re
import sys
from nextpnr_netlist import read_module

# FLOORPLAN (tile columns of the LFE5U-85F, 0 to 125)
MIDDLE_X0, MIDDLE_X1 = 32, 95
LOGIC_X0, LOGIC_X1 = 28, 99
CENTRE_X = 63.5

PIPE_CELL = re.compile(r"^pipe_[ab]\.")
# Pipe A takes frames from the front ports (left banks) to the host ports (right banks),
# pipe B the other way.
INGRESS_LEFT = {"pipe_a": True, "pipe_b": False}
BUFFER_RAM = re.compile(r"^(pipe_[ab])\.buffers\[\d\]\.")
# The middle half holds too few block-RAM sites for them, so these alone lie outside it.
COUNTER_RAM = re.compile(r"^(pipe_[ab])\.counters\.")
WALKER_RAM = re.compile(r"^(pipe_[ab])\.walker\.")
TX_FIFO_RAM = re.compile(r"^g_port\[(\d)\]\.tx\.fifo\.")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
# Source files of logic that exists only inside the pipes. Synthesis names each cell
# after its module's instance path (Makefile), and this keeps that true.
PIPE_SOURCE = re.compile(r"(^|\|)rtl/(pipe|walker|match|engine|shifter)/")


def beside_middle(x, left):
    return x < MIDDLE_X0 if left else x > MIDDLE_X1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed or routed JSON written by nextpnr --write")
    arguments = parser.parse_args()

    module = read_module(arguments.netlist)
    if module is None:
        return 1
    cells = module.get("cells", {})

    # carry chains
    # nextpnr adds feed-in and feed-out cells to carry chains under names of its own,
    # so a cell on the chain of a pipe cell counts as a pipe cell.
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    carry_nets = {}
    for name, cell in cells.items():
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    carry_nets.setdefault(bit, []).append(name)
    for members in carry_nets.values():
        for name in members[1:]:
            parent[root(name)] = root(members[0])
    pipe_chains = {root(name) for name in cells if PIPE_CELL.search(name)}
    chained = 0

    failures = []
    misnamed = 0
    for name, cell in cells.items():
        source = cell.get("attributes", {}).get("src", "")
        if PIPE_SOURCE.search(source) and not PIPE_CELL.search(name):
            misnamed += 1
            if misnamed <= 5:
                failures.append(f"{name} comes from {source.split('|')[0]} but carries no pipe name")
    if misnamed > 5:
        failures.append(f"{misnamed} cells in all come from pipe sources but carry no pipe name")

    pipe_cells = outside = 0
    buffer_rams = tx_rams = 0
    counter_rams = {pipe: 0 for pipe in INGRESS_LEFT}
    counters_outside = 0
    walker_rams = {pipe: 0 for pipe in INGRESS_LEFT}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        is_pipe = bool(PIPE_CELL.search(name))
        if not is_pipe and root(name) in pipe_chains:
            is_pipe = True
            chained += 1
        is_tx_ram = cell.get("type") == "DP16KD" and TX_FIFO_RAM.search(name)
        if not is_pipe and not is_tx_ram:
            continue
        if not bel:
            failures.append(f"{name} has no placement")
            continue
        match = BEL.match(bel)
        if not match:
            failures.append(f"cannot parse the placement {bel} of {name}")
            continue
        x = int(match.group(1))
        counter = cell.get("type") == "DP16KD" and COUNTER_RAM.search(name)
        if counter:
            pipe_cells += 1
            counter_rams[counter.group(1)] += 1
            egress_left = not INGRESS_LEFT[counter.group(1)]
            if beside_middle(x, egress_left):
                counters_outside += 1
            else:
                failures.append(f"{name} at column {x}, not outside columns {MIDDLE_X0} to {MIDDLE_X1} "
                                f"on the egress side ({'left' if egress_left else 'right'})")
        elif is_pipe:
            pipe_cells += 1
            x0, x1 = (MIDDLE_X0, MIDDLE_X1) if cell.get("type") == "DP16KD" else (LOGIC_X0, LOGIC_X1)
            if not x0 <= x <= x1:
                outside += 1
                if outside <= 5:
                    failures.append(f"{name} at column {x}, outside columns {x0} to {x1}")
            walker = WALKER_RAM.search(name)
            if walker and cell.get("type") == "DP16KD":
                walker_rams[walker.group(1)] += 1
            buffer = BUFFER_RAM.search(name)
            if buffer and cell.get("type") == "DP16KD":
                buffer_rams += 1
                left = INGRESS_LEFT[buffer.group(1)]
                if (x < CENTRE_X) != left:
                    failures.append(f"{name} at column {x}, not on the ingress side of the centre")
        else:
            tx_rams += 1
            # Ports 0 to 3 are fed by pipe B, whose egress side is the left.
            left = int(is_tx_ram.group(1)) < 4
            if not beside_middle(x, left):
                failures.append(f"{name} at column {x}, not outside columns {MIDDLE_X0} to {MIDDLE_X1} "
                                f"on the side of its port ({'left' if left else 'right'})")

    if pipe_cells == 0:
        failures.append("no pipe cell found")
    if buffer_rams == 0:
        failures.append("no port-buffer RAM found")
    if tx_rams == 0:
        failures.append("no transmit FIFO RAM found")
    for pipe, count in counter_rams.items():
        if count == 0:
            failures.append(f"no counter RAM of {pipe} found")
    if outside > 5:
        failures.append(f"{outside} pipe cells in all lie outside their columns")

    print(f"pipe cells: {pipe_cells} ({chained} on pipe carry chains under other names), "
          f"logic outside columns {LOGIC_X0} to {LOGIC_X1} or RAMs outside {MIDDLE_X0} to {MIDDLE_X1}: {outside}")
    print(f"port-buffer RAMs checked: {buffer_rams}, transmit FIFO RAMs checked: {tx_rams}, "
          f"cells from pipe sources under other names: {misnamed}")
    print(f"counter RAMs checked: {counter_rams['pipe_a']} of pipe_a, {counter_rams['pipe_b']} of pipe_b, "
          f"outside columns {MIDDLE_X0} to {MIDDLE_X1} on their egress side: {counters_outside}")
    print(f"walker RAMs checked: {walker_rams['pipe_a']} of pipe_a, {walker_rams['pipe_b']} of pipe_b")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
