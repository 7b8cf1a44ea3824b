# Run 11: why the middle-half floorplans stalled, and the fix

Single-seed runs on the netlist of commit e5ff3b4 (the RTL of run 10), each
`nextpnr-ecp5` by hand with a trial floorplan script, before the floorplan was
committed. All used `--placer-heap-cell-placement-timeout 0` where the heap
placer ran (see below).

## The stall

| Attempt | Placer | Floorplan | Outcome |
|---|---|---|---|
| 11a (3 runs) | heap | ports in columns 1-31 and 96-125, pipes in columns 32-95 (one region, or pipe A in the top half and pipe B in the bottom half) | first heap iteration not finished after 13 to 20 minutes (the unconstrained design takes 19 s), stopped |
| 11b (3 runs) | heap | as 11a, with the 100 pipe RAMs bound to sites | the same, stopped |

`perf` on a stalled run showed the time in one function with many `malloc`
and `free` calls, the pattern of the legaliser trying cluster placements. The
packer ties cells into clusters (a LUT and the flop it feeds, carry chains,
LUT RAM and its write port), and cell names follow nets, so some clusters held
cells of two disjoint regions. The legaliser looks for a site inside both and
retries forever with the attempt limit switched off. With the limit on, it
gives up: the `Unable to find legal placement for cell 'g_port[0].tx...' after
10001 attempts` of run 08 is the same fault (10,000 is what is left of the
limit, cells squared in an `int`, after it overflows).

## With the ties resolved

The trial script found the ties from the nets and gave each tied group one
region (3,808 cells moved).

| Attempt | Placer | Floorplan | pipe_clk estimate | Outcome |
|---|---|---|---|---|
| 11c, seed 1 | heap | one pipes region, RAMs bound | 68.7 MHz | routed in 23 min: every clock met, pipe_clk 95.6 MHz, tx_clk 168.6 MHz, rx 135.4 to 157.4 MHz, hold +0.224 ns, 40 Gray buses (tightest 2.17 ns); **51 pipe cells in columns 30, 31, 96 and 98** |
| 11c, seed 2 | heap | as above | 72.4 MHz | 120,712 arcs left after 36 min of routing, stopped |
| 11d, seed 1 | heap | pipe A top half, pipe B bottom half, RAMs bound | 73.3 MHz | 151,956 arcs left after 34 min of routing, stopped |
| 11e, seed 1 | static | RAMs bound, no logic region for the pipes | 73.2 MHz | pipe_clk 88.1 MHz, 15,864 pipe cells outside the middle half |
| 11f, seed 1 | heap | ports only (the release floorplan of run 10) | - | every clock met, pipe_clk 95.5 MHz, the heap placer's baseline |

```
11c seed 1:
Info: Max frequency for clock                   '$glbnet$pipe_clk': 95.63 MHz (PASS at 87.50 MHz)
pipe cells: 57485, outside columns 32 to 95: 51
FAIL: pipe_a.engine.previous_index_LUT4_B_Z_..._LUT4_Z at column 31, outside columns 32 to 95
Info: HeAP Placer Time: 882.24s
Info: SA placement time 749.83s
Info: Router1 time 1409.24s
```

The 51 stray cells are plain LUTs. The refinement after the heap placer swaps
two cells and checks the region of the cell it moves, not of the one it
displaces, so a cell without a region at column 31 could swap a pipe cell out
of the middle. The committed floorplan (commit f28b47d) puts every slice cell
in one of three disjoint regions, which makes such a swap impossible.

## The path that limited run 10

On all four seeds of run 10 and in 11e the longest pipe_clk path ran from the
locator match's bus address through the decode, the LUT RAM write enable of
the block table and its read into the slice fields (9.5 to 11.35 ns of
11.43 ns). Commit 7372454 registers the decoded write, which takes that path
apart.
