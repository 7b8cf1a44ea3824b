# Run 29: unit sizes of release 1.0, before the second VLAN tag and the flavor drop counters

The second VLAN tag in the walker and the drop counters per C-SID flavor
(known issue 16) may grow each unit by under a tenth. These are the figures
to measure that growth against, from the netlist of release 1.0 (commit
5e7f356) and from `make ooc` at commit 7e87b60, whose RTL is the same.

## In the full-size netlist

`make sizes` (`flow/instance_sizes.py`) counts the cells of each unit instance
in the synthesized netlist of run 28, which synthesis names by instance path.
Pipe B's figures are the same as pipe A's within 50 LUT4.

| Instance | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT4 + 2 x CCU2C |
|---|---|---|---|---|---|---|
| pipe_a.walker | 1,115 | 30 | 0 | 1,480 | 2 | 1,175 |
| pipe_a.engine | 2,356 | 75 | 124 | 3,329 | 0 | 2,506 |
| pipe_a.patch | 1,365 | 90 | 73 | 661 | 0 | 1,545 |
| stats | 1,378 | 556 | 0 | 1,811 | 3 | 2,490 |

## Out of context

`make ooc UNIT=<unit> FREQ=117`, seed 1, each unit alone. The Fmax figures are
those of commit acc6199 in the README to the hundredth, so these units have not
changed since.

| Unit | TRELLIS_COMB after packing | LUT4 + 2 x CCU2C | FF | Fmax |
|---|---|---|---|---|
| header_walker | 1,201 | 1,171 | 1,558 | 166.39 MHz |
| csid_engine | 3,317 | 2,511 | 3,329 | 147.08 MHz |
| header_patch | 2,080 | 1,540 | 631 | 124.67 MHz |
| statistics | 2,973 | 2,475 | 1,780 | 137.70 MHz |

## Bars

- Tag stack: the growth of walker, engine and patch together must stay under
  a tenth of the walker before, 117 LUT4 + 2 x CCU2C per pipe in the full-size
  netlist, or 120 TRELLIS_COMB out of context.
- Flavor drop counters: the growth of the statistics unit must stay under 249
  LUT4 + 2 x CCU2C in the full-size netlist, or 297 TRELLIS_COMB out of
  context.

These are the same synthesis settings as the release flow (`-nowidelut
-cmp2softlogic`, each module synthesized before flattening in the full-size
netlist).
