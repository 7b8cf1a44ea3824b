# Run 31: release 1.1 from a clean checkout

`make -j6 release` in a fresh clone of commit 6fc0c98 (its `build/` a plain
empty folder, an empty HOME), started at 23:36 UTC beside the `make -j4 full`
of run 30 and the top-level runs of the new tests. The release target is
`full` (FLOORPLAN=strips, seeds 1 to 4), `sim-full`, `smoke-netlist` and
`coverage`. The run ended with `rc 0 after 6275 s` (105 minutes, against 73
for release 1.0 on a quieter machine).

The synthesized netlist is byte for byte that of run 30 (`cmp` of the two
`csid_top.json`), and every seed's timing and crossing reports are the same
as in run 30.

| Target | Result |
|---|---|
| `full`, seed 1 (committed) | pass, pipe_clk 105.2 MHz |
| `full`, seed 2 | pass, pipe_clk 105.6 MHz |
| `full`, seed 3 | pass, pipe_clk 106.6 MHz |
| `full`, seed 4 | pass, pipe_clk 105.8 MHz |
| `sim-full` | 30 passed, 0 failed |
| `smoke-netlist` | `SMOKE PASS: no unknown control output from 62000 ns after reset to 85100 ns, ID c51d0008` |
| `coverage` | `PASS: total line coverage 97.4%, at least 90.0%` |

```
committed seed seed1 and seed2, seed3, seed4 meet every check
hold (nextpnr): no violation reported
crossings: pass, 1152 crossings
```

Clocks, hold, Gray buses, floorplan and crossings per seed are in `runs/30`.
The placement picture `runs/placement.png` is seed 1 of this run.

## Before and after

| Item | Release 1.0 (run 28) | Release 1.1 (run 31) |
|---|---|---|
| TRELLIS_COMB after packing | 46,628 | 46,879 |
| Flip-flops | 36,570 | 36,614 |
| Block RAM, global clocks, I/O | 119, 11, 115 | 119, 11, 115 |
| pipe_clk, seeds 1 to 4 (MHz) | 100.7, 105.2, 98.6, 93.8 | 105.2, 105.6, 106.6, 105.8 |
| tx_clk (MHz) | 141.3 to 157.0 | 148.8 to 152.9 |
| Lowest rx clock (MHz) | 165.2 | 165.5 |
| clk25 (MHz) | 92.6 to 96.2 | 97.7 to 103.9 |
| Hold estimate, worst | 0.090 ns | 0.090 ns |
| Gray buses, longest | 1.64 ns | 1.65 ns |
| Crossings | 1,152 in 18 classes | 1,152 in 18 classes |
| Pipe cells outside the middle half | 0 of 58,201 | 0 of 58,367 |
| Case and full-length runs | 23 of 23 | 30 of 30 |
| Line coverage | 97.4 % | 97.4 % |

## Full-length runs

| Run | Frames offered | Frames checked | Lost | Worst latency, 1,518-byte ingress | Wall time |
|---|---|---|---|---|---|
| `full_min` (60 bytes) | 24,000 | 21,618 | 0 | none of that size, 1.767 us for any frame | 230 s |
| `full_mixed_drop` | 3,200 | 2,641 | 0 | 18.285 us (1,526 bytes in, 94 out, rewritten) | 249 s |
| `full_mixed_forward` | 3,200 | 3,200 | 0 | 15.932 us (1,518 bytes in, 64 out after PSP) | 260 s |
| `full_max` | 1,200 | 1,188 | 0 | 19.493 us (1,518 bytes in, largest SRH deleted) | 209 s |
| `worst_latency` | 8 | 8 | 0 | 19.525 us (port 7), 19.521 us (port 3) | |

```
latency: 116 of them with 2 VLAN tags, at most 14.830 us
latency: 139 of them with 2 VLAN tags, at most 15.285 us
worst case, port 7: 1518 bytes in, first DA bit in to first DA bit out 19.525 us against the budget of 19.614 us
```

The first two lines are from `full_mixed_drop` and `full_mixed_forward`. In
both mixed runs about a fifth of the frames carry two tags, and every frame
was paired with its ingress frame by its tag and timed. All 192 counters,
the flavor drop counters included, were read against the model.

## Not run

The seeds 31 to 40 of run 24 and `make mutants-top` were not rerun.
`full_max` carries no doubly tagged frames.
