# Run 37: per-SID counters, trial seeds and unit timing

`make -j4 full` ran on seeds 1 to 4 with the strips floorplan on a snapshot of
the working tree taken when the counter RTL first passed lint: commit bf87466
with the counter unit, its data path and the receive MAC change of commit
74b24de, before the egress wrote its update field by field (commit 4f76366)
and the build number changed. The floorplan is that of commit 99e970e. The
machine also ran simulations, out-of-context runs and the planted faults, so
the wall times are long.

## Seeds

| Seed | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | verdict |
|---|---|---|---|---|---|---|
| 1 | 99.86 | 144.18 | 177.40 | 101.69 | 0.090 ns | pass |
| 2 | 107.15 | 151.70 | 175.38 | 96.38 | 0.273 ns | pass |
| 3 | 100.67 | 154.08 | 170.18 | 93.91 | 0.090 ns | pass |
| 4 | 105.73 | 152.84 | 176.83 | 92.04 | 0.090 ns | pass |

Targets are 87.5, 125, 125 and 25 MHz. All four seeds passed every check of
the verdict: 1,658 crossings, 94 buses through two flops (50 Gray, 44
listed), 11 global networks, and the floorplan with 16 counter RAMs of each
pipe outside columns 32 to 95 and no other pipe cell outside. Pipe A's counter
RAMs lie in columns 96, 98, 100 and 102 and pipe B's in 24, 26, 28 and 31, in
all four block-RAM rows. The counter logic lies in the egress strips (median
column 94 for pipe A and 35 for pipe B). The image takes 151 DP16KD, 47,925
LUT4 and 41,082 FF of 83,640 after packing.

The longest pipe_clk path of seed 3 (9.93 ns) runs from the patch's beat index
through the frame-length carry chain and the final cause into the capture
memory's clock enable, not through the counters. The hold estimate's worst
endpoint on seeds 3 and 4 is a transmit FIFO RAM's read address (0.090 ns,
0.273 ns in run 36).

Seed 1 spent 6,028 s in the heap placer (5,860 s of it in legalisation,
with single legalisations of 1,156 s and 1,084 s), against 600 to 1,929 s on
seeds 2 to 4. Each outer strip now holds the counter logic too (about 950
cells a pipe) on top of the patch, shifter, egress and registers, and after
placement the LUT sites of columns 32 to 39 and 88 to 95 were 97 and 98 %
taken on seed 1. Its placement estimate of the pipe clock was 77.18 MHz and
the routed figure 99.86 MHz.

## Units out of context

rx_port, `make ooc UNIT=rx_port FREQ=167 SEED=n`, on the RTL of release 1.3
rerun here and with the receive MAC of commit 74b24de:

| RTL | rx_clk, seeds 1/2/3/4 (MHz) | pipe_clk | TRELLIS_COMB |
|---|---|---|---|
| release 1.3 (run 36, seed 1 only rerun there) | 163.1 / 169.9 / 163.6 / 177.1 | 249.5 | 877 |
| release 1.3 rerun here | 166.03 / 169.87 / 168.98 / 177.09 | 262.05 to 271.59 | 877 |
| commit 74b24de | 212.86 / 219.30 / 220.99 / 226.24 | 221.48 to 248.57 | 694 |

The path before was the free-space compare of the receive FIFO (a 5-bit carry
chain from `fifo_write`) fanning out into the enable of all 71 bits of the
FIFO word, 6.02 ns on seed 1 with 4.17 ns of routing. The word now loads every
cycle from the frame state, and the compare decides only the write, so the
path is 4 LUTs (4.42 to 4.70 ns, 3.30 to 3.45 ns of routing) through the test
checker. A bounded formal comparison of the old and new `rgmii_rx` (yosys and
abc, 40 cycles, and 60 cycles with MAX_FRAME at 20 in both copies) found no
difference in what the FIFO receives, and a copy with a planted fault failed it
at step 5 and step 29. The unbounded proof timed out after 1,500 s, so the two
are shown equal only to that depth. `tb_mac` passed 27 of 27.

counter_unit, 117 MHz target, heap placer (`OOC_PLACER=heap`; the static
placer left the RAM overlap at 50 % and was stopped after about 8 minutes):
174.73, 181.16 and 169.95 MHz on seeds 1 to 3, 388 LUT4, 48 CCU2C, 445 FF and
16 DP16KD.

## Planted faults of the CI table

`mutants/run.sh` with rows M16 to M20 drawn before the run: 19 caught, M01
equivalent as before.

| Row | Fault | Caught by |
|---|---|---|
| M16 | deepest hold compare (stage 3, command) never matches | `clear_offsets` |
| M17 | a clear writes 1 | `clear_offsets`, `wrap`, `after_reset` |
| M18 | the sweep drops every update, swept words too | `clear_all_traffic`, `reset_mid_sweep` |
| M19 | the good end ignores `err` | `counter_psp_early` pipe 0: "entry 000: observed 6 packets 5016 bytes, expected 5 packets 3502 bytes" |
| M20 | the egress's length after the deletion | `counter_psp_early` pipe 0: "entry 000: observed 5 packets 3302 bytes, expected 5 packets 3502 bytes" |
