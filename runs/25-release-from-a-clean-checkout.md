# Run 25: make release from a clean checkout

`make -j4 release` in a fresh clone of commit eb5ff03 (its `build/` a plain
folder, empty HOME), started at 04:54 on a machine that also ran the seeds of
run 24 and CI. The release target is `full` (FLOORPLAN=strips, seeds 1 to
4), `sim-full`, `smoke-netlist` and `coverage`.

The synthesized netlist is byte for byte the netlist of run 24
(`cmp` of the two `csid_top.json`), and seeds 1 and 2 gave the same
figures as in run 24 (pipe_clk 96.96 and 107.77 MHz), so the flow is
repeatable from the committed files.

| Target | Result |
|---|---|
| `coverage` | `PASS: total line coverage 97.4%, at least 90.0%` |
| `sim-full` | 20 passed, 0 failed, worst 1,518-byte latency 17.801 us against 20 us |
| `smoke-netlist` | `SMOKE PASS: no unknown control output from 62000 ns after reset to 85100 ns, ID c51d0008` |
| `full`, seed 1 | pass, pipe_clk 96.96 MHz |
| `full`, seed 2 | pass, pipe_clk 107.77 MHz |
| `full`, seed 3 | pass, pipe_clk 105.60 MHz |
| `full`, seed 4 | pass, pipe_clk 104.44 MHz |

The run ended with `rc=0` after 5,289 s (88 minutes), the summary reading
`committed seed seed1 and seed2, seed3, seed4 meet every check`, with 0 of
58,243 pipe cells outside columns 32 to 95 on each seed. Its figures are
those of seeds 1 to 4 in run 24.
