# Run 20: each pipe's back end on its egress half

Run 19 found each pipe's engine gathered beside its port buffers on the
ingress side. This trial splits the middle half into two regions at the
centre: pipe A's front end (port buffers with receive stages, arbiter, walker,
match) and pipe B's back end (engine, patch, shifter, egress, registers) take
columns 32 to 63, and the other two groups columns 64 to 95. Each pipe's
format-table and walker RAMs are bound on its ingress side of the centre
first. The same rules are now `make full FLOORPLAN=halves`
(`PIPE_REGIONS=halves` in `flow/floorplan.py`); a pack-and-floorplan run of
the committed script gives the trial's figures exactly:

```
floorplan: 36244 packer ties, 3239 cells take the region of a cell tied to them
floorplan: 30296 cells in pipes_left
floorplan: 30181 cells in pipes_right
```

Seeds 1 to 4 on the netlist of run 18, routed with router1, on a machine
shared with the seeds of runs 18 and 19:

| Seed | pipe_clk estimate | LUT sites taken, columns 32-39 ... 88-95 | Router |
|---|---|---|---|
| 1 | 72.1 MHz | 79 68 74 77 59 74 75 95 % | see the table at the end of run 18 |
| 2 | 78.7 MHz | 91 77 68 64 80 68 76 76 % | as above |
| 3 | 74.8 MHz | 99 93 82 29 88 56 70 87 % | as above |
| 4 | 69.3 MHz | 95 76 68 60 86 69 77 68 % | as above |

The occupancy is more even on seeds 1 and 2 than in run 18, but seed 3 left
columns 56 to 63 at 29 % while piling 88 % into 64 to 71, just across the
regions' border. After about 15 minutes of routing the router stood where
the seeds of run 18 stood at the same point (165,000 to 190,000 arcs left,
batches of 40 to 100 s), so the split did not make the placements easier to
route.
