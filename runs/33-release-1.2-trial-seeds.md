# Run 33: first place and route of the release 1.2 RTL

A copy of the working tree at about 07:00 (the receive delay, the port test
mode, the statistics round of 146 slots and the four fixes of release 1.1
faults, before the last bridge change and the sequence restart of the test
source) went through `make -j4 full` in a folder of its own, to see early
whether the image still closes on the frozen pins, clocks and strips
floorplan. The machine carried eight other jobs at the same time, so the run
took about 100 minutes for seeds 1, 3 and 4 and longer for seed 2.

## Result

Every clock met on seeds 1, 3 and 4. The DELAYF cells were packed into the
IOLOGIC sites of the DELAYG cells they replace:

```
Info: IOLOGIC component g_port[7].io.g_rx[4].delay connected to PIO Bel X126/Y47/PIOB
setup $glbnet$pipe_clk: 107.54 MHz against 87.50 MHz, met
setup $glbnet$tx_clk: 138.22 MHz against 125.00 MHz, met
hold (nextpnr): no violation reported
```

| Seed | pipe_clk | tx_clk | clk25 | Hold estimate | Verdict |
|---|---|---|---|---|---|
| 1 | 107.54 | 138.22 | 66.34 | 0.090 ns | fail, crossings |
| 3 | 107.07 | 145.45 | 69.83 | 0.090 ns | fail, crossings |
| 4 | 102.94 | 139.39 | 64.14 | 0.277 ns | fail, crossings |

Seed 2 was still routing when this record was written. Release 1.1 had
pipe_clk 105.2 to 106.6 MHz and tx_clk 148.8 to 152.9 MHz on the same seeds
(run 32). The transmit clock lost about 10 MHz to the test source, and keeps
more than 10 % over 125 MHz.

## Cause and fix

Each seed failed only the crossing check, on 33 crossings of the register
bridge's read data and time-out flag:

```
FAIL: unlisted crossing pipe -> reg, unsynchronized, 2 LUTs: registers.bridge.bus_rdata_... -> registers.bridge.rdata_TRELLIS_FF_Q.DI (reg)
```

The bridge fix of this release answered an access to a pipe that still owes
an answer at once, with 0xFFFFFFFF loaded into the same flops that take the
pipe's read data. Synthesis then folded the enable into the data path, so the
flops lost the enable from the response synchronizer by which the check tells
held data. The bridge now loads its answer flops only under that enable and
applies the time-out after them (commit d4cba69). A routed probe of the
register unit with one port of each kind passes the crossing check with the
new bridge, with the 33 crossings classed as held data and no LUT:

```
pipe      reg       held data               33    0  0.968 ns  79.3 ns  pass
crossings: pass, 258 crossings
```

The new classes passed on every seed (seed 1 shown):

| From | To | Method | Count | LUTs | Longest | Bound |
|---|---|---|---|---|---|---|
| reg | DELAYF | delay control | 120 | 0 | 5.46 ns | 20.0 ns |
| DELAYF | reg | two flops | 8 | 0 | 4.45 ns | 40.0 ns |
| reg | tx | two flops | 16 | 0 | 3.63 ns | 8.0 ns |
| reg | tx | held data | 216 | 1 | 3.63 ns | 15.3 ns |
| rx[i] | pipe | two flops | 112 | 0 | 1.08 ns | 8.0 ns |
| reg | rx[i] | two flops | 112 | 0 | 4.38 ns | 8.0 ns |

The floorplan and global-routing checks did not run, because the verdict
stops at the first failing check. They run again in the release run.
