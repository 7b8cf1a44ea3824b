# Run 18: every clock on a routed global network

Commit abafc98, the first netlist in which nextpnr routes pipe_clk, tx_clk and
clk25 (run 17). `make -j4 full FLOORPLAN=ports` for the release flow and
`make full FLOORPLAN=middle` on seeds 1 to 12 for the middle-half floorplan,
side by side. Every seed's verdict now includes `flow/check_globals.py`.

```
Info:     routing clock net $glbnet$clk25$TRELLIS_IO_IN using global 0
Info:     routing clock net $glbnet$tx_clk using global 1
Info:     routing clock net $glbnet$pipe_clk using global 2
Info:     routing clock net g_port[7].rx_clk using global 3
...
Info:     routing clock net g_port[0].rx_clk using global 10
globals: 11 routed, pass
```

## Release flow (port-only floorplan, static placer)

All four seeds pass every check of the verdict (timing, hold estimate,
Gray-bus delays, global routing); the floorplan check is recorded and fails,
as in run 14, with 19,155 to 22,240 of 59,297 pipe cells outside the middle
half.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pipe_clk | 87.5 | 108.8 | 113.3 | 109.5 | 106.3 |
| tx_clk | 125.0 | 154.4 | 158.5 | 151.2 | 157.2 |
| receive clocks (lowest) | 125.0 | 142.5 | 141.8 | 132.0 | 137.6 |
| clk25 | 25.0 | 97.7 | 97.5 | 97.5 | 98.2 |

Figures in MHz. Hold: worst estimate +0.090 ns (seeds 1, 3, 4) and +0.277 ns
(seed 2) over 94,290 endpoints. Gray buses: 40 on every seed, the tightest
1.70 ns against 8 ns. Resources: 43,742 TRELLIS_COMB, 36,415 TRELLIS_FF, 119
DP16KD, 11 DCCA, 2 EHXPLLL, 115 I/O. The longest pipe_clk path of seed 1 lies
inside pipe B's walker (9.19 ns, 7.36 ns of it routing).

`runs/placement.png` now shows seed 1 of this flow.

## Middle-half floorplan

Seeds 1 to 12 with `FLOORPLAN=middle` on the same netlist, thirteen to sixteen
nextpnr processes sharing the 15 cores with the release flow, CI and the runs
of run 19. Every placement holds the pipes with the repair (3 to 60 cells
moved in a seed, none left), and the pile-up at the region's edges of run 17
remains:

| Seed | pipe_clk estimate | LUT sites taken, columns 32-39 ... 88-95 | Router |
|---|---|---|---|
| 1 | 76.2 MHz | 83 81 73 76 73 71 85 97 % | stopped with 187,030 arcs left after 626 s |
| 2 | 67.8 MHz | 86 78 74 78 64 78 92 95 % | see the table at the end |
| 3 | 85.4 MHz | 99 98 97 86 65 56 63 81 % | see the table at the end |
| 4 | 77.3 MHz | 96 79 69 64 64 75 89 99 % | see the table at the end |
| 5 | 73.7 MHz | 100 99 97 73 60 56 70 90 % | stopped with 181,912 arcs left after 616 s |
| 6 | 75.4 MHz | 84 75 74 72 67 76 91 98 % | see the table at the end |
| 7 | 77.3 MHz | 89 82 79 73 67 75 81 96 % | stopped with 170,315 arcs left after 750 s |
| 8 | 71.8 MHz | 97 87 65 61 64 71 87 97 % | stopped with 161,806 arcs left after 1,669 s |
| 9 | 72.1 MHz | 94 93 92 86 66 50 66 88 % | stopped with 140,266 arcs left after 785 s |
| 10 | 69.3 MHz | 97 82 83 75 70 66 79 82 % | see the table at the end |
| 11 | 74.7 MHz | 99 92 77 72 73 68 70 85 % | stopped with 164,514 arcs left after 2,010 s |
| 12 | 72.7 MHz | 78 82 72 71 69 79 89 98 % | stopped with 131,913 arcs left after 1,259 s |

Seeds were stopped, to free cores for run 19, where the router's batches had
grown past 100 s with more than 130,000 arcs left.

### Where the remaining seeds stood

Seeds 2, 3, 4, 6 and 10 and the router1 runs of run 19 were the longest
runners. The five `make` seeds ended at 23:30, in the same minute in which
the seeds of run 20 were stopped by hand, and wrote no exit status, so they
were most likely stopped with them; there was no out-of-memory report and the
4-hour limit had not been reached. Their last router lines:

| Seed | Router iterations | Arcs left | Routing time |
|---|---|---|---|
| 2 | 411,000 | 61,405 | 5,761 s |
| 3 | 495,000 | 66,927 | 5,175 s |
| 4 | 339,000 | 89,294 | 6,281 s |
| 6 | 375,000 | 82,130 | 5,489 s |
| 10 | 286,000 | 75,576 | 3,714 s |

Run 15 seed 3, the one middle-half seed that ever routed, had 35,832 arcs
left after 1,126 s of routing and finished after 3,492 s.

### Seeds 13 to 18

Six more seeds of the same floorplan ran from 23:31 (the same netlist,
synthesized again after a Makefile change) on a less loaded machine, and were
stopped at 00:39 to time CI on an idle machine:

| Seed | pipe_clk estimate | LUT sites taken, columns 32-39 ... 88-95 | Arcs left | Routing time |
|---|---|---|---|---|
| 13 | 71.8 MHz | 85 78 79 71 69 76 90 95 % | 83,230 | 1,467 s |
| 14 | 70.8 MHz | 82 74 72 73 69 79 94 98 % | 113,984 | 1,635 s |
| 15 | 68.7 MHz | 77 78 73 80 67 76 93 98 % | 180,320 | 1,107 s |
| 16 | 75.8 MHz | 98 98 96 82 54 61 69 82 % | 96,641 | 1,160 s |
| 17 | 71.8 MHz | 88 82 74 74 69 76 87 94 % | 146,529 | 1,443 s |
| 18 | 81.2 MHz | 93 93 91 86 67 48 66 91 % | 75,648 | 1,309 s |
