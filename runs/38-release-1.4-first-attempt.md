# Run 38: release 1.4, first attempt from a clean checkout

`make -j6 -k release` ran in a fresh clone of commit 7aa6e5f with an empty
build folder and HOME and `SIM_JOBS=4`, beside `.ci/run` of the same commit,
the planted top-level faults and out-of-context runs. The constraint file,
the pin and bank plan, the clocks, the strips floorplan and the seeds are
those of release 1.3.

## Failure

`sim-full` failed one of its 43 runs:

```
FAIL bringup (exit 0, see build/tb_top/sim-full/bringup.log)
    ERROR 197100000: bring-up: register 0004 read 00000004, expected 00000003
```

Commit 0c3504f raised the build number in REG_VERSION to 4, and the bring-up
scenario still expected 3. The register bench had been changed with it, the
scenario had not, because it lives in the test-mode file, which the search
for the old value missed. Commit 5e276e1 expects 4, and run 39 repeats the
whole release from a clean clone of it. The netlist of the two runs is the
same, since only a testbench changed.

## What passed

- `sim-full`: 42 of 43. `full_min` and `full_max` read every hit entry over
  SPI and matched the model exactly (pipe A 4 and 10 entries, pipe B 4 and 10),
  and the entries' packets equal the pipes' processed counters k = 9 and 10
  (6,565 and 6,614 in `full_min`, 447 and 461 in `full_max`). The worst
  latency of a 1,518-byte frame is 19.501 us in `full_max` and 19.526 us in
  `worst_latency` against the budget of 19.614 us, as in run 36, because the
  counters take no pipe cycle.
- Coverage: 97.9 % of 3,164 lines over 230 runs of 6 testbench builds. The
  counter unit and the egress are covered in full.
- The smoke test of the synthesized netlist.

## Seeds

| Seed | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | HeAP | verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | stalled in a legalisation after iteration 16, stopped after 128 min (`runs/39`) | stopped |
| 2 | 102.28 | 154.56 | 185.46 | 97.11 | 0.140 ns | 6.24 of 8.0 ns | 3,174 s | pass |
| 3 | 105.46 | 141.46 | 182.82 | 94.86 | 0.273 ns | 5.94 of 8.0 ns | 1,886 s | pass |
| 4 | 106.69 | 150.47 | 187.20 | 97.06 | 0.090 ns | 6.60 of 8.0 ns | 2,322 s | pass |

Every passing seed met every check of the verdict: 1,658 crossings, 94 buses
through two flops (50 Gray, 44 listed), the floorplan with the 32 counter
RAMs as the only pipe cells outside the middle half, and the packed
bitstream. The router took 1,545 to 1,701 s a seed.

## Sizes

`make sizes` on this netlist (LUT4 + 2 x CCU2C by instance) against run 36:
the eight ports 9,965 (12,432), the register unit 2,356 (2,331), the counter
units 499 and 492 (new), the rest of pipe A 9,351 (9,360) and of pipe B 9,404
(9,361), the whole image 43,902 (45,317). The image takes 151 DP16KD.
