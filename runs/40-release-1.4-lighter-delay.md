# Run 40: release 1.4 with the lighter count-record delay

`make -j6 -k release` ran in a fresh clone of commit 19b838c with an empty
build folder and HOME and `SIM_JOBS=4`, beside `.ci/run` of the same commit
for its first ten minutes. The only change against run 39 is the count
record's delay in `pipe.sv` (`runs/39`): the entry and length wait in one
register and only the valid bit walks the shifter's latency, 29 flops a pipe
in place of 120.

## Results

| Stage | Result |
|---|---|
| `sim-full` | 43 of 43 |
| `coverage` | 97.9 % of the RTL's lines, at least 90 % needed |
| `smoke-netlist` | pass, no unknown control output after reset |
| `full` | seeds 2 to 4 met every clock and every check of the verdict; seed 1 missed the pipe clock, 85.80 MHz |

| Seed | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | HeAP | verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 85.80 (fails) | | | | | | 3,094 s | fail |
| 2 | 99.92 | 151.81 | 163.40 | 92.96 | 0.140 ns | 6.72 of 8.0 ns | 2,960 s | pass |
| 3 | 106.76 | 151.08 | 166.25 | 98.88 | 0.140 ns | 5.27 of 8.0 ns | 653 s | pass |
| 4 | 104.52 | 148.94 | 194.51 | 95.41 | 0.090 ns | 6.35 of 8.0 ns | 1,925 s | pass |

Targets are 87.5, 125, 125 and 25 MHz. Seed 1 routed, but its pipe clock
reached 85.80 MHz against 87.5. Its critical path is 1.12 ns of logic and
10.54 ns of routing, from pipe A's arbiter grant flop at (40,84) to a read
address LUT of pipe A's first port buffer at (41,5), across the height of the
die, a placement that the long legalisation left. Make ended with "Target
'release' not remade because of errors" after 5,721 s. HeAP is the heap placer's time on a
machine that also ran the simulations of the release. Seed 3 placed in 653 s
against 1,886 s in run 39, and seed 1 left the heap placer after 3,094 s, with
legalisations of about 380 s each from iteration 10 on, where runs 38 and 39
had stalled for good.Its placement estimate of the pipe clock
was 63.22 MHz, against 74 to 77 MHz for the seeds that later routed above
99 MHz in runs 37 and 39. Every passing seed has 1,658 crossings, 94 buses
through two flops (50 Gray, 44 listed), 11 routed global networks, the 32
counter RAMs as the only pipe cells outside the middle half, and a packed
bitstream. The image takes 50,415 TRELLIS_COMB, 40,898 FF and 151 DP16KD.

`.ci/run` of commit 19b838c passed all 20 stages in 9 min 53 s beside this
run.
