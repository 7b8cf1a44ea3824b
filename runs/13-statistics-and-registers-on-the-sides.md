# Run 13: statistics and register units on the sides (stopped)

Four seeds by hand with the floorplan of commit cc80595 on the netlist of
commit f28b47d (the same RTL): every slice cell in one of three column regions,
the statistics unit on the host side and the register unit on the front side.

```
floorplan: 100 pipe RAMs bound to sites
floorplan: 38130 packer ties, 2705 cells take the region of a cell tied to them
floorplan: 9342 cells in front_ports
floorplan: 64410 cells in pipes
floorplan: 8135 cells in host_ports
```

| Seed | pipe_clk estimate | Router when stopped |
|---|---|---|
| 1 | 75.8 MHz | 167,340 arcs left after 90,000 iterations (1,029 s), batches of 1,000 iterations taking up to 145 s |
| 2 | 69.3 MHz | 198,236 arcs left after 26,000 iterations (491 s) |
| 3, 4 | - | stopped in the heap placer |

The placement estimate of seed 1 was the best of any middle-half floorplan,
but the router ripped up as much as it routed, as in run 12. Moving 3,400
cells out of the middle was not enough. The runs were stopped to free the
machine for run 15, which goes back to the regions of run 11c (pipes and port
logic only, 61,203 cells in the middle) and moves displaced pipe cells back
before routing.
