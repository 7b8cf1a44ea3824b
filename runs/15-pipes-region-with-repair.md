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
| 2 | 1,133 s | 584 s | 67 moved in, none left | 56.1 MHz | stopped with 39,443 arcs left after 3,610 s, batches up to 304 s |
| 3 | 1,005 s | 660 s | 48 moved in, none left | 67.9 MHz | routed in 3,492 s: floorplan check passes, every clock met but pipe_clk |
| 4 | 793 s | 604 s | 35 moved in, none left | - | stopped with 172,469 arcs left after 709 s |

Seed 3 is the first placement with every pipe cell in the middle half that
routed, but the pipe clock misses by 2.2 %:

```
pipe cells: 58392, outside columns 32 to 95: 0
port-buffer RAMs checked: 64, transmit FIFO RAMs checked: 16
floorplan: pass
setup $glbnet$pipe_clk: 85.57 MHz against 87.50 MHz, FAILED
hold: 92146 endpoints, worst slack 0.224 ns at pipe_a.engine.record_queue.0.77$DPRAM_COMB3.WRE (net pipe_a.record_valid)
tightest: g_port[2].rx.fifo.sync_read_gray -> $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN, longest 2.54 ns, skew 0.63 ns against 8.00 ns
```

tx_clk 155.2 MHz, receive clocks 134.1 to 158.0 MHz and clk25 89.0 MHz are met.
The longest pipe_clk path (11.69 ns, 9.67 ns of it routing) runs from the
receive-clock monitor of port 0 through the read side of port 0's receive
FIFO, which has no region and sat near the bank, into the port buffer in the
middle half and back to the FIFO's read pointer enable: the FIFO-to-buffer
handshake crosses the gap twice in one cycle. Registering that handshake, or
holding the FIFO read side beside its buffer, is the next change to try.

The repair does what it is for: every pipe cell that the refinement pushed out
went back into the middle half at a legal site. The router is the limit. Run
11c, the same regions on the RTL before commit 7372454, finished on seed 1
with 19,121 arcs left after 308,000 iterations and met every clock; here the
best seed needed 3,492 s of routing, and the other three were still ripping
up as much as they routed when stopped.

Two more runs (seeds 1 and 3) added `--placer-heap-beta 0.75` to spread the
cells more evenly inside the region. Seed 1 reproduced the heap iterations of
seed 1 above figure for figure (iteration 17: wirelen solved 349,275, spread
426,302, legal 514,987), so the option does not change this placement, and
both were stopped.
