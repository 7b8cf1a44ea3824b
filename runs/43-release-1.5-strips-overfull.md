# Run 43: release 1.5, first netlist in the strips floorplan

`make -j4 full` ran on seeds 1 to 4 in a copy of the tree of commit f1cb5be
(the first release 1.5 RTL) with its own build folder. The floorplan was that
of release 1.4.

## Results

| Item | Run 42 (release 1.4) | Run 43 |
|---|---|---|
| LUT4 | 36,850 | 43,698 |
| CCU2C | 3,289 | 3,492 |
| TRELLIS_FF | 39,334 | 41,596 |
| DP16KD | 151 | 161 |
| cells in strip_1 / strip_2 / strip_3 / strip_4 | | 19,455 / 14,196 / 14,205 / 19,434 |

Every seed stopped in its first placement step:

```
Info: Running main analytical placer.
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

## Cause

A strip of the middle half has 10,880 LUT sites. Counting a carry cell or a
LUT RAM as two LUTs, the outer strips held 11,873 and 11,840 LUTs of logic,
against 8,777 and 8,728 on the netlist of run 37. Each outer strip holds one
pipe's four port buffers, arbiter and walker and the other pipe's patch,
shifter, egress, counters and registers. Most of the growth is in the port
buffers: 1,433 LUT4 and two LUTs a carry cell each, against 846 in run 42,
from the reader's own framing, the checks, the header code and the injection.
The block-RAM binding itself held: 134 pipe RAMs bound, 102 of the 108 sites
of the middle half.

## Fix

The port buffer was made smaller (commit e805fad: the injection mask and the
age's check bits made once a pipe, the slot code built from two parts, 1,091
to 929 LUT4 in the buffer alone), which takes about 600 LUTs off each outer
strip and still leaves them over their sites. Runs 44 and 45 move one more
unit of each pipe to an inner strip.
