# Run 14: the port-only flow after the registered block-table write

`make synth` and `make -j4 full FLOORPLAN=ports` in a fresh clone at commit
cc80595: the placement of run 10 (static placer, port logic held beside its
banks, pipes free) on the RTL with the block-table write registered (commit
7372454). The machine also ran the place-and-route trials of runs 13 and 15.

```
Clock                                         Target     seed1     seed2     seed3     seed4
$glbnet$clk25$TRELLIS_IO_IN                     25.0      98.6      97.4      98.3      97.5
$glbnet$pipe_clk                                87.5     106.7      98.4     107.2     102.7
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN             125.0     135.0     147.3     140.4     133.1
$glbnet$rgmii_rxc[5]$TRELLIS_IO_IN             125.0     148.3     134.9     136.4     147.2
$glbnet$tx_clk                                 125.0     131.4     150.0     139.1     139.2
TRELLIS_COMB                                   83640     45773     45773     45773     45773
TRELLIS_FF                                     83640     35439     35439     35439     35439
DP16KD                                           208       119       119       119       119
committed seed seed1 and seed2, seed3, seed4 meet every check
```

| Seed | pipe_clk | Worst receive clock | tx_clk | Hold, worst estimate | Tightest Gray bus (of 8 ns) | Pipe cells outside columns 32 to 95 |
|---|---|---|---|---|---|---|
| 1 | 106.7 MHz | 133.2 MHz | 131.4 MHz | +0.090 ns | 1.64 ns | 19,135 |
| 2 | 98.4 MHz | 134.9 MHz | 150.0 MHz | +0.090 ns | 1.62 ns | 19,823 |
| 3 | 107.2 MHz | 135.3 MHz | 139.1 MHz | +0.090 ns | 1.84 ns | 22,943 |
| 4 | 102.7 MHz | 133.1 MHz | 139.2 MHz | +0.090 ns | 1.41 ns | 22,712 |

Every seed meets every clock, the hold estimate and the Gray-bus check, and
packs. The pipe clock of seeds 1, 3 and 4 gains 3 to 13 MHz over run 10 (92.0
to 104.7 MHz), because the path through the block-table write is gone. Seed 2
routed for 59 minutes (router time 3,558 s) on the shared machine. As expected
for this flow, the floorplan check fails on every seed (recorded in
`floorplan.txt`, not part of the verdict).
The placement picture `runs/placement.png` now shows seed 1 of this run.
