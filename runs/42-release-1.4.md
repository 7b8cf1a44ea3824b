# Run 42: release 1.4 as one run

`make -j6 -k release` ran in a fresh clone of commit ed881e1 with an empty
build folder and HOME and `SIM_JOBS=4`, beside the last half hour of the
trial run 41 on the same RTL. It ended with exit status 0 after 3,797 s.

## Results

| Stage | Result |
|---|---|
| `sim-full` | 43 of 43, `bringup` (766 s) and `calibrate_full` (1,911 s) among them |
| `coverage` | 97.9 % of the RTL's lines, at least 90 % needed |
| `smoke-netlist` | pass, no unknown control output after reset, ID c51d0008 |
| `full` | seeds 1 to 4 met every clock and every check of the verdict |

| Seed | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | HeAP | verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 109.53 | 162.31 | 179.50 | 92.66 | 0.140 ns | 6.17 of 8.0 ns | 222 s | pass |
| 2 | 102.62 | 144.68 | 173.43 | 96.03 | 0.140 ns | 5.38 of 8.0 ns | 356 s | pass |
| 3 | 104.72 | 153.82 | 183.49 | 100.69 | 0.090 ns | 5.33 of 8.0 ns | 314 s | pass |
| 4 | 105.30 | 153.99 | 162.23 | 93.85 | 0.090 ns | 5.80 of 8.0 ns | 823 s | pass |

Targets are 87.5, 125, 125 and 25 MHz. The summary ends with "committed seed
seed1 and seed2, seed3, seed4 meet every check". The synthesized netlist has
the cell counts of run 41's (its source lines moved with the assertions), and
nextpnr gave every seed the timing of run 41. Each seed has 1,658 crossings
in 23 classes, 94 buses through two flops (50 Gray, 44 listed; the tightest Gray bus
arrives in 2.67 ns against 8 ns), 11 routed global networks, the 32 counter
RAMs as the only pipe cells outside the middle half, and a packed bitstream.
The image takes 49,937 TRELLIS_COMB, 39,334 FF and 151 DP16KD.

`full_min` and `full_max` matched every hit entry with the model over SPI,
with update records at least 10 cycles apart, and the worst latency stayed
at 19.501 us (19.526 us in `worst_latency`). `runs/placement.png` is seed 1.

## Seed 1 over the attempts

| Run | Change | HeAP | pipe_clk |
|---|---|---|---|
| 38, 39 | counter unit in the egress strip | stalled after iteration 16, stopped | |
| 40 | 91 flops fewer in each egress strip (commit 19b838c) | 3,094 s | 85.80 MHz, fails |
| 42 | no synthesis bypass at the port-buffer and walker RAMs (commit ed881e1) | 222 s | 109.53 MHz |

## Crossings

Longest routed delay per class in ns against the bound of the crossing
table in `doc/clocks.rst`:

| From | To | Method | Count | LUTs | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|---|
| rx[i] | pipe | two flops | 112 | 0 | 1.05 | 1.04 | 1.44 | 1.95 | 8.0 |
| pipe | rx[i] | two flops | 56 | 0 | 1.48 | 1.29 | 1.48 | 2.27 | 8.0 |
| pipe | tx | two flops | 160 | 0 | 1.52 | 1.23 | 1.98 | 1.91 | 8.0 |
| tx | pipe | two flops | 96 | 0 | 1.23 | 1.24 | 1.33 | 1.56 | 8.0 |
| reg | rx[i] | two flops | 32 | 0 | 3.84 | 4.71 | 3.88 | 3.90 | 8.0 |
| reg | tx | two flops | 16 | 0 | 3.40 | 3.88 | 2.99 | 3.18 | 8.0 |
| reg | pipe | two flops | 2 | 0 | 0.97 | 0.52 | 0.54 | 0.71 | 11.4 |
| pipe | reg | two flops | 17 | 0 | 4.10 | 4.05 | 3.62 | 4.02 | 11.4 |
| tx | reg | two flops | 9 | 0 | 2.81 | 3.02 | 2.81 | 2.98 | 8.0 |
| DELAYF | reg | two flops | 8 | 0 | 4.22 | 4.44 | 4.22 | 4.29 | 40.0 |
| pins | reg | two flops | 8 | 1 | 4.83 | 4.88 | 4.98 | 5.36 | 40.0 |
| reg | pipe | held data | 50 | 2 | 1.78 | 2.07 | 1.95 | 1.73 | 22.2 |
| reg | tx | held data | 216 | 1 | 3.73 | 3.80 | 3.74 | 3.73 | 15.3 |
| reg | rx[i] | held data | 88 | 0 | 3.55 | 3.53 | 3.52 | 3.71 | 15.3 |
| pipe | reg | held data | 33 | 0 | 1.14 | 1.25 | 1.49 | 1.43 | 79.3 |
| rx[i] | pipe | RAM read | 576 | 0 | 0.12 | 0.12 | 0.12 | 0.12 | 11.4 |
| pipe | tx | RAM read | 16 | 0 | 0.00 | 0.00 | 0.00 | 0.00 | 8.0 |
| pins | reg | interface budget | 1 | 0 | 3.44 | 3.62 | 3.43 | 3.38 | 9.0 |
| reg | pipe | asynchronous reset | 24 | 1 | 1.30 | 1.61 | 1.10 | 1.31 | 11.4 |
| reg | tx | asynchronous reset | 2 | 0 | 0.46 | 0.95 | 0.69 | 1.19 | 8.0 |
| pipe | rx[i] | asynchronous reset | 48 | 1 | 6.17 | 5.38 | 5.33 | 5.80 | 8.0 |
| PLL LOCK | reg | asynchronous reset | 8 | 1 | 6.45 | 5.75 | 6.11 | 6.94 | 40.0 |
| reg | DELAYF | delay control | 80 | 0 | 4.51 | 4.58 | 4.48 | 4.47 | 20.0 |
