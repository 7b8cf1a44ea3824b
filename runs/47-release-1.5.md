# Run 47: release 1.5 as one run

`make -j6 -k release` ran in a fresh clone of commit 9522f40 with an empty
build folder and HOME and `SIM_JOBS=4`, beside the four seeds of run 48. It
ended with exit status 0 after 7,626 s. The RTL is that of commit 048b25f,
which registers the internal-error sum in three stages (run 46), and the
floorplan lets the outer strips' logic reach columns 28 and 99.

## Results

| Stage | Result |
|---|---|
| `sim-full` | 45 of 45, `worst_latency` 19.529 to 19.543 us against 19.625 us, `full_max` 19.509 us |
| `coverage` | 98.5 % of the RTL's lines, at least 90 % needed |
| `smoke-netlist` | pass |
| `full` | seeds 1 to 4 met every clock and every check of the verdict |

| Seed | HeAP | Router1 | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 685 s | 6,151 s | 99.82 | 148.24 | 187.51 | 97.11 | 0.090 ns | 5.612 of 8.0 ns | pass |
| 2 | 751 s | 5,594 s | 99.84 | 143.49 | 175.16 | 92.76 | 0.090 ns | 7.003 of 8.0 ns | pass |
| 3 | 640 s | 3,328 s | 101.31 | 143.41 | 187.34 | 95.93 | 0.140 ns | 7.052 of 8.0 ns | pass |
| 4 | 832 s | 4,934 s | 104.68 | 135.37 | 192.23 | 96.39 | 0.277 ns | 7.078 of 8.0 ns | pass |

Targets are 87.5, 125, 125 and 25 MHz. Each seed has 1,716 crossings in 24
classes and 102 buses through two flops (58 Gray, 44 listed). The eight
Gray counts of transmit errors are new. The tightest Gray bus of a seed
arrives in 2.00 to 2.60 ns against 8 ns. Every seed has 11 routed global
networks and no pipe logic outside columns 28 to 99 and no pipe RAM but the
32 counter RAMs outside columns 32 to 95. The image takes 42,943 LUT4, 3,492
CCU2C, 41,774 flops and 161 DP16KD, 56,648 TRELLIS_COMB after packing.
`runs/placement.png` is seed 1.

## What the widening did

The strips held about the same cells as in run 46. Router1 finished in
3,328 to 6,151 s where run 46 took 10,702 s and run 45 stopped two seeds at
the four-hour limit. The LUT occupancy after placement, from the repair
step (seed 3 against run 46 seed 4):

| Columns | 24-31 | 32-39 | 40-47 | 48-55 | 56-63 | 64-71 | 72-79 | 80-87 | 88-95 | 96-103 |
|---|---|---|---|---|---|---|---|---|---|---|
| Run 46 | 49 % | 98 % | 83 % | 75 % | 89 % | 70 % | 96 % | 84 % | 99 % | 17 % |
| Run 47 | 68 % | 87 % | 51 % | 78 % | 87 % | 76 % | 88 % | 38 % | 95 % | 60 % |

The heap placer still piles each outer strip against its outer edge
(columns 88 to 95 at 95 %, 80 to 87 at 38 %), but columns 96 to 99 now take
part of the load.

nextpnr's estimates after placement were 71 to 79 MHz for the pipe clock
and 117 to 125 MHz for tx_clk, both failing. A rerun of seed 1 up to the end of placement, with a
pre-route step that wrote the placed netlist and nextpnr's predicted delays,
gave the same placement, and `flow/slack_report.py` listed its end points
from those delays (the steps of `make placement-slack`, whose first version
in commit 29f6d3b failed on a missing nextpnr method and works since commit
0bf2669): with `--resets`, as nextpnr times them, the worst paths
are the asynchronous resets of pipe B from its release flop in the
front-port region (column 9) to buffer 3 of pipe B (column 99), 10 ns of
predicted routing. Without resets the worst data path had +0.046 ns. The
routed seeds met the pipe clock by 14 % or more and tx_clk by 8 % or more,
so the estimates were set by the reset fan-out, which routes far faster
than predicted.

## Run 48: the header patch back in the egress strips

Seeds 1 to 4 ran side by side in a copy of the same tree in which each
pipe's header patch goes back to its egress strip (the strips assignment of
release 1.4, with the wider outer strips). Every seed met every check.

| Seed | HeAP | Router1 | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 838 s | 3,629 s | 94.17 | 149.68 | 187.79 | 93.24 | 0.090 ns | 7.112 of 8.0 ns | pass |
| 2 | 480 s | 3,955 s | 103.61 | 143.49 | 177.81 | 95.64 | 0.090 ns | 6.626 of 8.0 ns | pass |
| 3 | 1,649 s | 3,265 s | 101.25 | 148.50 | 147.08 | 93.62 | 0.277 ns | 6.538 of 8.0 ns | pass |
| 4 | 1,501 s | 2,943 s | 88.43 | 140.10 | 188.79 | 98.29 | 0.090 ns | 6.563 of 8.0 ns | pass |

That puts 19,098 and 19,178 cells in the outer strips and 14,211 and 14,206
in the inner ones (run 47: 16,176, 16,255, 17,133 and 17,129). Routing was
about a quarter faster, but seed 4 kept only 1 % of margin on the pipe clock
(88.43 MHz), so the release flow keeps the patch in its engine's strip.

## Failures on the way

| Run | Change | Outcome |
|---|---|---|
| 43 | release 1.4 floorplan | no placement, outer strips 11,873 LUTs against 10,880 sites |
| 44 | patch and shifter in the inner strips | legaliser stalled |
| 45 | patch in its engine's strip (commit 6bdac45) | seeds 3 and 4 at 49.2 and 51.3 MHz, seeds 1 and 2 stopped at 4 h |
| 46 | error reports registered at the buffer end | seed 4 at 64.8 MHz, the sum's carry chain |
| 47 | sum in three stages, outer strips to columns 28 and 99 | every seed meets every check, pipe_clk 99.8 to 104.7 MHz |
