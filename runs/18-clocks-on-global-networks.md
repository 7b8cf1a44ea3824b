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
