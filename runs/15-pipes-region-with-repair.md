# Run 15: the pipes' region with the pre-route repair

Four seeds by hand on the netlist of commit f28b47d (the RTL of HEAD), with
trial copies of `flow/floorplan.py` and `flow/floorplan_repair.py` of the
landing that followed (the same rules and steps under other names; the trial
copy of the repair first called `isBelLocationValid` with one argument, which
crashed seed 4 at its first move, and seed 4 was started again with the
fix):

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json csid_top.json --lpf constraints/csid_top.lpf \
  --placer heap --placer-heap-cell-placement-timeout 0 --seed N \
  --pre-place flow/floorplan.py --pre-route flow/floorplan_repair.py ...
floorplan: 100 pipe RAMs bound to sites
floorplan: 38130 packer ties, 3249 cells take the region of a cell tied to them
floorplan: 5883 cells in front_ports
floorplan: 61203 cells in pipes
floorplan: 5902 cells in host_ports
```

| Seed | Heap placer | Refinement | Repair | pipe_clk estimate | Router |
|---|---|---|---|---|---|
| 1 | 1,383 s | 556 s | 28 pipe cells moved in, none left | 71.5 MHz | stopped with 183,924 arcs left after 1,925 s, batches up to 220 s |
| 2 | 1,133 s | 584 s | 67 moved in, none left | 56.1 MHz | 39,514 arcs left after 2,034 s, still running at this record |
| 3 | 1,005 s | 660 s | 48 moved in, none left | 67.9 MHz | 21,317 arcs left after 2,071 s, still running at this record |
| 4 | 793 s | 604 s | 35 moved in, none left | - | stopped with 172,469 arcs left after 709 s |

The repair does what it is for: every pipe cell that the refinement pushed out
went back into the middle half at a legal site. The router is the limit. Run
11c, the same regions on the RTL before commit 7372454, finished on seed 1
with 19,121 arcs left after 308,000 iterations and met every clock; here the
best seed had 21,317 left after 511,000, and two seeds were still ripping up
as much as they routed.

Two more runs (seeds 1 and 3) added `--placer-heap-beta 0.75` to spread the
cells more evenly inside the region. Seed 1 reproduced the heap iterations of
seed 1 above figure for figure (iteration 17: wirelen solved 349,275, spread
426,302, legal 514,987), so the option does not change this placement, and
both were stopped.
