# Run 35: release 1.3 trial on seeds 1 to 4

`make -j4 full` ran on a copy of the working tree taken while the release 1.3
changes were still being integrated. It had the climbing stepper, the bridge's
time-out at the pipe card reset, the counting fix, the held test length (then
loaded on the start toggle only) and the transmit change of commit 6ccd83e,
whose out-of-context figure was the only one known at the time. The run took
138 minutes beside the simulations of the same changes. Pins, constraints,
clocks, the strips floorplan and the seeds are those of release 1.2.

The question was whether moving the test source off the path from the TX FIFO
to the ODDRX1F gives back the transmit margin in the full device. In run 34
the worst tx_clk path was the same seven-LUT chain on every seed (the tx reset
inverter, the MAC's start, the token take, the source's advance and last
logic, the LSR of the source byte), three quarters of it routing:

```
run 34 seed 4: tx.sync_reset.q -> mac_reset -> mac.start -> token_take -> mac.test_take
               -> source.advance -> source.last -> source.data LSR   7.72 ns (1.94 logic, 5.78 routing)
```

## Result

Every seed passed every check of the verdict (timing, hold, globals, Gray,
crossings with the new rule for buses, floorplan).

| Seed | pipe_clk | tx_clk (run 34) | slowest rx_clk | clk25 | Hold estimate | Verdict |
|---|---|---|---|---|---|---|
| 1 | 105.65 | 156.91 (137.55) | 159.08 | 97.30 | 0.277 ns | pass |
| 2 | 107.91 | 147.51 (144.15) | 167.42 | 97.73 | 0.277 ns | pass |
| 3 | 100.62 | 155.28 (134.44) | 169.43 | 95.29 | 0.273 ns | pass |
| 4 | 106.97 | 155.74 (129.50) | 163.48 | 99.45 | 0.277 ns | pass |

The transmit clock is back above the 137.5 MHz bar on every seed (147.5 to
156.9 MHz, release 1.1 had 148.8 to 152.9), so no second or third attempt was
needed in the full device. The register clock rose from 64.6 to 70.2 MHz to
95.3 to 99.5 MHz, because the stepper now makes its LOADN or climb choice from
the registered port in service instead of on the round-robin path.

The crossing check with its rule for buses found 94 buses through two-flop
synchronizers on each seed: 50 Gray buses judged by `check_gray` and 44
listed in `doc/clocks.rst` as independent bits. Against run 34 the delay
controls fall from 120 to 80 crossings (DIRECTION is tied off), the test length
into each rx domain moves from 88 two-flop crossings to held data (3.54 to
3.78 ns against 15.3 ns), and the pipe to rx reset crossings reach 5.37 to
6.45 ns of 8.0 ns (6.70 to 6.87 ns in run 34). The image took 51,717
TRELLIS_COMB, 39,568 FF and 119 DP16KD after packing.

## Not shown by this run

The copy predates the load toggle of the test length (commit 4246b52 moves it
on every accepted REG_TEST_SOURCE write), the removal of the unused DIRECTION
port and the final model and testbench files, so its figures are not those of
the release. Run 36 builds the release from a clean checkout.
