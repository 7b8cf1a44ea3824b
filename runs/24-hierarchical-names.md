# Run 24: the netlist with hierarchical names

Netlist: synthesis of commit 67cdadd (`read_slang --best-effort-hierarchy`,
`synth_ecp5 -noflatten`, flattened after mapping). The RTL is that of run 18.
No cell from a pipe source carries another name (checked on the synthesized
netlist and by `flow/check_floorplan.py` on every routed seed).

```
LUT4 35273   TRELLIS_FF 36542   CCU2C 2658   TRELLIS_DPR16X4 658   DP16KD 119
TRELLIS_COMB after packing 46686 (43742 in run 18)
```

The 2,808 more LUT4 than run 18 come from logic that synthesis can no longer
share or drop across module boundaries. By instance name, the receive MACs
grew by about 285 LUTs each, the statistics unit by about 800 and the
register unit by about 540; inside the pipes the LUT sites by unit are port
buffers 3,556, arbiter 623, walker 1,175, match 3,381, engine 3,250, patch
1,960, shifter 627, egress 227 and registers 83 per pipe, 29,836 for both.

`make smoke-netlist` passes on this netlist (Verilator, 6 min 35 s).

## Release flow, FLOORPLAN=ports, seeds 1 to 4

Machine shared with 9 to 12 other nextpnr runs.

```
Clock                                         Target     seed1     seed2     seed3     seed4
$glbnet$clk25$TRELLIS_IO_IN                     25.0      92.6      91.0      89.5      95.3
$glbnet$pipe_clk                                87.5     107.1     114.3     114.2     105.2
$glbnet$tx_clk                                 125.0     141.5     149.2     147.3     124.6
g_port[0..7].rx_clk                            125.0   176.6-199.1 181.9-194.8 169.1-204.2 180.2-199.8
committed seed seed1 and seed2, seed3 meet every check
```

Seeds 1 to 3 pass every check of the verdict: timing, hold (worst estimate
+0.090 ns), 11 global nets routed, 40 Gray buses (longest 2.48 ns of 8 ns,
seed 2). Seed 4 missed tx_clk by 0.42 MHz on a reset path of port 6, from
its transmit reset synchronizer at (112,39) to the MAC at (121,66):

```
clk-to-q  0.40  0.40 Source g_port[6].tx.sync_reset.q_TRELLIS_FF_Q.Q
routing   2.08  2.47 Net g_port[6].tx.tx_side_rst_n (112,39) -> (121,66)
```

Its global nets (11 routed) and Gray buses (longest 2.06 ns) pass when
checked by hand. In this flow 13,224 to 17,472 of the 58,243 pipe cells lie
outside the middle half (seeds 1 to 3).

## FLOORPLAN=strips, walkers beside their matches (commit 67cdadd)

Seeds 21 to 29 and 1 placed the walkers in the strips of their matches. The
inner strips then held 80 % of their flop sites in pipe logic. The heap
placer failed on seed 21 (`ERROR: Unable to find legal placement for all
cells, design is probably at utilisation limit.`) and took up to 600 s an
iteration on the others, which stood at iterations 5 to 15 after 40 to 85
minutes when they were stopped (seeds 22 to 29 and 1 at 03:38, 24 and 25 at
04:25). Commit 13d1f73 puts the walkers back beside their port buffers.

## FLOORPLAN=strips, walkers beside their port buffers (commit 13d1f73)

Seeds 31 to 36 from 03:28, seeds 1 and 37 to 40 from 03:39, on a machine
running 5 to 15 nextpnr processes and, for 16 minutes, CI. Each placed in 15
to 30 minutes.

| Seed | pipe_clk estimate | LUT sites taken, columns 32-39 ... 88-95 | Routing time | pipe_clk | Longest Gray bus | Verdict |
|---|---|---|---|---|---|---|
| 1 | 74.7 MHz | 88 74 66 59 76 47 81 80 % | 1,337 s | 96.96 MHz | 1.78 ns | pass |
| 31 | 75.8 MHz | 89 73 58 66 70 53 74 87 % | 1,629 s | 91.89 MHz | 1.81 ns | pass |
| 32 | 77.7 MHz | 81 81 62 63 71 52 87 74 % | 1,525 s | 96.78 MHz | 1.66 ns | pass |
| 33 | 73.4 MHz | 88 74 68 56 78 45 87 75 % | 1,347 s | 93.07 MHz | 1.75 ns | pass |
| 34 | 87.4 MHz | 86 76 66 58 74 49 86 76 % | 1,919 s | 98.90 MHz | 1.74 ns | pass |
| 35 | 73.7 MHz | 79 83 58 67 69 56 84 78 % | 1,739 s | 98.65 MHz | 1.65 ns | pass |
| 36 | 76.9 MHz | 87 76 69 56 75 48 86 75 % | 3,237 s | 93.41 MHz | 1.57 ns | pass |
| 37 | 83.2 MHz | 87 75 57 67 60 63 68 93 % | 2,176 s | 103.36 MHz | 1.58 ns | pass |
| 38 | 80.7 MHz | 78 84 56 69 72 51 88 73 % | 1,910 s | 95.78 MHz | 1.76 ns | pass |
| 39 | 79.1 MHz | 86 76 58 66 66 57 76 87 % | 2,246 s | 96.26 MHz | 1.68 ns | pass |
| 40 | 76.5 MHz | 84 78 62 63 71 51 80 81 % | 1,492 s | 98.53 MHz | 1.85 ns | pass |
| 2 | 88.7 MHz | 87 75 56 67 60 63 67 95 % | 1,796 s | 107.77 MHz | 1.82 ns | pass |
| 3 | 84.1 MHz | 88 74 63 64 73 50 74 87 % | 2,374 s | 105.60 MHz | 1.59 ns | pass |
| 4 | 81.9 MHz | 91 73 67 57 78 45 88 73 % | 2,363 s | 104.44 MHz | 1.70 ns | pass |

Seeds 2 to 4 ran from 04:24, after the others had shown the flow to pass,
so that the default seeds 1 to 4 of `make full` are on record too. All
fourteen seeds met every clock and every check of the verdict. The
placement estimate of the pipe clock is 11 to 32 MHz below the routed
figure on these seeds.

```
Clock                                         Target     seed1    seed31    seed32    seed33    seed34    seed35    seed36    seed37    seed38    seed39    seed40
$glbnet$clk25$TRELLIS_IO_IN                     25.0      98.5      98.5      98.2      99.3      97.1      96.2     100.4      97.8     100.2      95.9      98.0
$glbnet$pipe_clk                                87.5      97.0      91.9      96.8      93.1      98.9      98.6      93.4     103.4      95.8      96.3      98.5
$glbnet$tx_clk                                 125.0     155.2     153.0     146.2     146.8     141.0     148.0     151.0     145.8     143.3     157.1     145.6
g_port[0..7].rx_clk, lowest                   125.0     170.3     173.1     182.4     176.0     176.8     176.1     189.5     183.8     172.5     186.3     179.9

Clock                                         Target     seed1     seed2     seed3     seed4
$glbnet$clk25$TRELLIS_IO_IN                     25.0      98.5     105.2      97.4      97.0
$glbnet$pipe_clk                                87.5      97.0     107.8     105.6     104.4
$glbnet$tx_clk                                 125.0     155.2     145.3     150.6     149.1
g_port[0..7].rx_clk, lowest                   125.0     170.3     171.9     184.7     181.6
```

For each seed: `pipe cells: 58243 (1152 on pipe carry chains under other
names), outside columns 32 to 95: 0`, 64 port-buffer and 16 transmit FIFO
RAMs on their sides, no cell from a pipe source under another name, 11
global nets routed, hold worst estimate +0.090 to +0.277 ns, 40 Gray buses. The longest pipe-clock path
of seed 31 (91.89 MHz) runs inside pipe B's patch at columns 34 to 39, from
the beat index through the frame-length carry chains to the exception cause.

`runs/placement.png` shows seed 1: pipe A red, pipe B blue.
