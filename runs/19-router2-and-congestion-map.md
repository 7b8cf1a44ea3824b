# Run 19: router2 on middle-half placements, and where the congestion lies

Seeds 21 to 24 of the committed middle-half floorplan on the netlist of run 18
were placed with `--no-route --write placed.json` and then routed from that
file with `--no-pack --no-place`, once with router1 and once with router2
(`--router2-heatmap`). nextpnr stores its settings in the written netlist and
restores them on reading, so the first router2 attempt ran router1; the
router2 runs set `router` to `router2` in a copy of the placed netlist.

router2 brought the overused wires of seed 22 from 64,377 down to 4,489 in 18
iterations and then up again, to 10,177 by iteration 28, when it was stopped:

```
iter=1 overused=64377   iter=10 overused=5825   iter=18 overused=4489
iter=5 overused=12047   iter=14 overused=4557   iter=28 overused=10177
```

Seed 24 stopped falling at 18,576 (iteration 7) and was at 19,701 by
iteration 11; seeds 21 and 23 were stopped early with the others. router2 does
not converge on these placements either.

Its congestion map (wires over capacity by tile, iteration 18 of seed 22) puts
almost all of the overuse in two places:

- columns 30 to 50, rows 8 to 45: pipe A's ingress quarter;
- columns 78 to 92, rows 54 to 93: pipe B's ingress quarter.

The placed netlist has 5,202 LUT cells in the first of these blocks, about
four in five of its LUT sites: pipe A's engine (2,154), its port buffers and
receive stages (1,644), receive FIFO read sides (530), the walker and the
arbiter. The second holds pipe B's port buffers (1,548), matcher (949) and
engine (382). Columns 56 to 72 over the full height hold 7,138 LUT cells in
about 11,000 sites. The overused wires are spread over every length, H02/V02
(970 and 942), H06/V06 (519 and 513), H01/V01 and the local wires, so the
limit is the number of signals leaving these blocks, not one kind of wire.

Each pipe's logic gathers on its ingress side, where its port-buffer RAMs are
bound and its receive FIFOs sit, and in its own half of the rows, where its
format-table and walker RAMs are bound. The engine follows the walker and
buffers there instead of spreading towards the egress side. Run 20 tries a
floorplan that follows the data flow: each pipe's front end (port buffers,
arbiter, walker, match) on its ingress half of the middle and its back end
(engine, patch, shifter, egress) on the egress half.

Router1 on the same placements (seeds 21, 23, 24) behaves as in run 18; the
table at the end of run 18 gives where they stood.

The router1 runs on seeds 21, 23 and 24 were stopped at 00:39 with 38,641,
57,385 and 65,373 arcs left after 6,308, 6,458 and 6,870 s of routing. Seed
21 was still losing about 3,700 arcs in ten minutes, which would have needed
more than another hour and a half.
