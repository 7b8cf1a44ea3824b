# Run 32: release 1.1 at its landing commit

`make -j6 release` in a fresh clone of commit cbd7da6 (its `build/` a plain
empty folder, an empty HOME), started at 02:10 UTC on an otherwise idle
machine. Commit cbd7da6 is run 31's commit 6fc0c98 with the run records, the
README, the notes, the side-by-side planted-fault script and the CI stage
order on top. The Makefile change reruns synthesis, so this run checks that
the landing commit rebuilds every result from its own files. The run ended
with `rc 0 after 6610 s` (110 minutes).

The synthesized netlist is byte for byte that of runs 30 and 31 (`cmp` of the
`csid_top.json` files). Every seed's timing and crossing
reports and every full-length run's frame counts and latencies are the same
as in run 31 (`diff` of the reports and of the runs' summary lines).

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

The figures per seed and per full-length run are in `runs/30` and `runs/31`.
The run took longer than release 1.0's 73 minutes with four nextpnr
processes alone for most of it, which was not looked into.

## Not run

The seeds 31 to 40 of run 24 and `make mutants-top` were not rerun.
