# Run 12: every cell in a region, four seeds (failed)

`make synth` and `make -j4 full` in a fresh clone at commit f28b47d: the heap
placer with the floorplan that binds the pipe RAMs and puts every slice cell in
one of three column regions. The pipes' region also held the statistics and
register units, the receive-clock monitors and every cell not named elsewhere:
67,778 cells, against 60,836 of the region in run 11c.

```
floorplan: 100 pipe RAMs bound to sites
floorplan: 38130 packer ties, 1570 cells take the region of a cell tied to them
floorplan: 7292 cells in front_ports
floorplan: 67778 cells in pipes
floorplan: 6817 cells in host_ports
```

| Seed | Heap placer | Refinement | pipe_clk estimate | Arcs left to route when stopped |
|---|---|---|---|---|
| 1 | 1,440 s | 653 s | 62.4 MHz | 92,276 after 2,928 s |
| 2 | 1,080 s | 774 s | 65.9 MHz | 84,539 after 3,155 s |
| 3 | 994 s | 801 s | 68.4 MHz | 163,461 after 3,072 s |
| 4 | 1,552 s | 779 s | 66.8 MHz | 77,098 after 2,689 s |

The router took off about 5,000 arcs in 10 minutes on the best seed, so none
would have finished within hours, and the runs were stopped. The machine also
ran the CI dry run and two trial runs at the time, which slows every run but
does not change the router's iteration counts; run 11c had 19,121 arcs left
after 308,000 iterations, these seeds 77,000 to 92,000 after 280,000 to
416,000.

A run of seed 1 with `--router router2` on the same placement still had
29,055 overused wires after 16 iterations, no better, and was stopped.

Fix that followed (commit cc80595): the statistics unit moves to the host side
and the register unit to the front side, which leaves 64,410 cells in the
middle (run 13). The port-only flow of run 10 stays available as
`make full FLOORPLAN=ports`.
