# Run 17: the middle-half floorplan with the receive stage, and three unrouted clocks

`make full FLOORPLAN=middle` on the netlist of commit acc6199, which adds the
registered receive stage between each receive FIFO and its port buffer and
maps comparisons against constants into LUTs (`-cmp2softlogic`). Seeds 1 to 8
were started together and seeds 9 to 13 a little later, thirteen nextpnr
processes on 15 cores at about 1.2 GB each.

```
TRELLIS_COMB:   43943/  83640    52%      (45,773 in run 14)
CCU2C 2607                                 (3,166 before -cmp2softlogic)
```

The repair step of `flow/floorplan_repair.py` now also prints how many LUT
sites are taken in each band of eight columns. The pipes' cells pile up at the
edges of their region while the centre stays at about two thirds:

| Seed | pipe_clk estimate | Repair | LUT sites taken, columns 32-39 ... 88-95 | Router when stopped |
|---|---|---|---|---|
| 1 | 78.8 MHz | 7 moved in | - | 175,195 arcs left after 721 s |
| 2 | 76.2 MHz | 15 moved in | - | 142,727 after 3,048 s |
| 3 | 77.6 MHz | 20 moved in | 82 81 74 73 71 74 89 96 % | 198,987 after 643 s |
| 4 | 63.8 MHz | 67 moved in, 1 left | 98 99 96 80 51 56 67 81 % | 71,405 after 2,285 s |
| 5 | 74.7 MHz | 9 moved in | - | 111,572 after 3,425 s |
| 6 | 74.1 MHz | 64 moved in | 99 99 97 84 53 59 66 87 % | 64,088 after 2,580 s |
| 7 | 65.7 MHz | 11 moved in | - | 97,995 after 3,231 s |
| 8 | 73.4 MHz | 41 moved in | 99 99 98 86 48 60 69 84 % | 205,619 after 522 s |
| 9 | 80.8 MHz | 13 moved in | 82 78 75 73 66 69 89 97 % | 174,946 after 1,267 s |
| 10 | 74.1 MHz | 30 moved in | 85 79 71 75 63 81 91 99 % | 139,651 after 1,505 s |
| 11 | 79.6 MHz | 9 moved in | 99 73 67 75 55 64 84 99 % | 188,767 after 544 s |
| 12 | 86.4 MHz | 10 moved in | 88 71 67 64 68 62 95 99 % | 171,225 after 2,537 s |
| 13 | 74.1 MHz | 10 moved in | 81 76 74 77 67 64 86 97 % | 58,763 after 2,169 s |

(The occupancy line was added while the run was under way, so seeds that had
passed the repair step by then have none.) Seeds 1, 3, 8 and 11 were stopped
first, because their router batches had grown to 46 to 119 s with more arcs
left than at the start; the others were stopped when the fault below was
found. No seed finished. The pile-up does not by itself decide routability:
seeds 4 and 6, piled at the left edge, routed fastest.

A trial floorplan that split each pipe into an ingress region (port buffers
and arbiter, on the ingress half) and a core region (the rest, pipe A in the
upper half of the rows and pipe B in the lower half) overlapping it stalled in
the heap placer's first iteration on all four seeds; three were stopped after
21 minutes and the fourth after about 30 minutes, in its third iteration.

## Three clocks were never routed

Counting the wire segments of each net in the routed netlist of run 15 seed 3
showed the two pipe resets as the longest nets (14,860 and 14,387 segments),
and showed `$glbnet$pipe_clk`, `$glbnet$tx_clk` and `$glbnet$clk25` with no
routing at all:

```
Info:     routing clock net $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN using global 7
(no line for pipe_clk, tx_clk or clk25)
```

nextpnr 0.11 routes only global networks 0 to 7 to block-RAM and PLL inputs,
and it served its own buffers of the receive clocks first, which took networks
0 to 7. The other three clocks found none, and the general router skips every
net marked global, so they stayed unrouted while nextpnr reported success.
The new `flow/check_globals.py` fails on every seed of run 14 (the release
flow) and on run 15 seed 3 with the same three nets:

```
FAIL: $glbnet$clk25$TRELLIS_IO_IN is a global net without routing
FAIL: $glbnet$pipe_clk is a global net without routing
FAIL: $glbnet$tx_clk is a global net without routing
```

So every full-size result before run 18 comes from a bitstream without these
clocks, with their timing taken as ideal. The fix, in `csid_top`, gives each
receive clock a DCCA of its own, so that nextpnr adds only the three other
buffers and serves them first (`doc/clocks.rst`). The check is part of every
seed's verdict and has a self-test with three bad inputs.
