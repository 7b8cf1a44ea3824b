# Run 28: release 1.0 from a clean checkout

`make -j6 release` in a fresh clone of commit 5e7f356 (its `build/` a plain
empty folder, an empty HOME), started at 20:26 UTC while `.ci/run` ran in
another clone of the same commit for its first 21 minutes. The release target
is `full` (FLOORPLAN=strips, seeds 1 to 4, with the crossing check in each
seed's verdict), `sim-full`, `smoke-netlist` and `coverage`. The run ended with
`rc 0 after 4386 s` (73 minutes).

The synthesized netlist is byte for byte the netlist of run 27 (`cmp` of the
two `csid_top.json`), and every seed gave the figures of run 27, crossing
reports included.

| Target | Result |
|---|---|
| `full`, seed 1 (committed) | pass, pipe_clk 100.7 MHz |
| `full`, seed 2 | pass, pipe_clk 105.2 MHz |
| `full`, seed 3 | pass, pipe_clk 98.6 MHz |
| `full`, seed 4 | pass, pipe_clk 93.8 MHz |
| `sim-full` | 23 passed, 0 failed |
| `smoke-netlist` | `SMOKE PASS: no unknown control output from 62000 ns after reset to 85100 ns, ID c51d0008` |
| `coverage` | `PASS: total line coverage 97.4%, at least 90.0%` |

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| pipe_clk | 87.5 | 100.7 | 105.2 | 98.6 | 93.8 |
| tx_clk | 125.0 | 149.6 | 157.0 | 141.3 | 149.9 |
| clk25 | 25.0 | 94.1 | 96.2 | 93.6 | 92.6 |
| rx clocks, lowest | 125.0 | 165.2 | 183.6 | 171.1 | 168.4 |

```
committed seed seed1 and seed2, seed3, seed4 meet every check
hold (nextpnr): no violation reported
crossings: pass, 1152 crossings
```

Each seed has 46,628 TRELLIS_COMB, 36,570 flops, 119 DP16KD, 11 global
clocks and 115 I/O, with 0 of 58,201 pipe cells outside columns 32 to 95. The
hold estimate's worst slack is 0.277 ns on seeds 1 to 3 and 0.090 ns on seed
4. The 40 Gray buses are within 1.64 ns of their 8 ns bound. The crossing
figures per class are those of run 27 (`runs/27`), every class within its
bound. The placement picture `runs/placement.png` is seed 1 of this run.

## Full-length runs

| Run | Frames offered | Frames checked | Lost | Worst latency, 1,518-byte ingress | Wall time |
|---|---|---|---|---|---|
| `full_min` (60 bytes) | 24,000 | 21,618 (the rest dropped by the model's exceptions) | 0 | none of that size; 1.77 us for any frame | 182 s |
| `full_mixed_drop` (60 to 1,522 bytes, exceptions dropped) | 3,200 | 2,644 | 0 | 17.332 us (1,526 bytes, rewritten in place) | 209 s |
| `full_mixed_forward` (the same, exceptions forwarded) | 3,200 | 3,200 | 0 | 17.395 us (1,518 bytes in, 64 out after PSP) | 245 s |
| `full_max` | 1,200 | 1,188 | 0 | 19.493 us (1,518 bytes in, largest SRH deleted, 64 out) | 202 s |
| `worst_latency` | 8 | 8 | 0 | 19.525 us (port 7), 19.521 us (port 3) | 133 s |

```
latency: 1188 frames of 1,518 bytes or more on the receive pins, at most 19.493 us against the 20 us bound (port 3 frame 3, 1518 bytes in and 64 out, rewritten)
worst case, port 3: 1518 bytes in, first DA bit in to first DA bit out 19.521 us against the budget of 19.614 us
```

Every figure above is read from this run's logs. Every frame of every full-length run was paired with
its ingress frame by its tag and timed, rewritten and shortened frames
included, and all 192 counters were read against the model.

## Not run

The seeds 31 to 40 of run 24 were not rerun. `make mutants-top` was not run
as a whole; its new rows were shown caught one by one (README, known issue 7).
