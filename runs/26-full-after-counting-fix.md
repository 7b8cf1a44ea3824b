# Run 26: seeds 1 to 4 on the netlist of commit 3e03572

`make -j4 full` (FLOORPLAN=strips, seeds 1 to 4) on a new machine with an
empty build folder, on the netlist of commit 3e03572, which counts a frame
cut before its grant as a receive error. The packed netlist has 46,534
TRELLIS_COMB against 46,686 in run 24, and the same 36,542 flops and 119
block RAMs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| pipe_clk | 87.5 | 100.3 | 107.3 | 103.7 | 98.5 |
| tx_clk | 125.0 | 149.6 | 154.0 | 143.2 | 146.0 |
| clk25 | 25.0 | 96.4 | 96.2 | 96.9 | 97.4 |
| rx clocks, lowest | 125.0 | 176.1 | 172.7 | 189.0 | 186.8 |

The summary read `committed seed seed1 and seed2, seed3, seed4 meet every
check`, with 0 of 58,093 pipe cells outside columns 32 to 95 on each seed
and 40 Gray buses within 2.11 ns of their 8 ns bound.

## Hold from nextpnr

The four logs were read again by `flow/check_timing.py` of commit 8d55295,
which now fails on nextpnr's own hold lines. None of the four logs has a
`Hold/min time violations` line, and each has its timing analysis after
routing:

```
hold estimate: 94487 endpoints, worst slack 0.273 ns at pipe_b.buffers[0].buffer.memory.0.7_DIA8_TRELLIS_FF_Q.LSR
hold (nextpnr): no violation reported
```

The estimate's worst slack was 0.273, 0.277, 0.277 and 0.090 ns on seeds 1
to 4. `make hold-probe` showed that nextpnr 0.11.1 reports a hold violation
when the launching flop has the later clock (safe) and none when the
capturing flop has it (a hazard), so its check is not trusted across
fabric-derived clocks, of which the image has none.

These seeds ran before the verdict had the nextpnr hold check, so their
verdict files were written by the earlier script.

## Crossing check, run by hand

`flow/check_crossings.py` as committed after 8a139d7 was run on the four
routed netlists afterwards. It is not in the verdict. Longest routed delay
per class, in ns, with the same counts on every seed:

| From | To | Method | Count | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|
| rx | pipe | two flops | 64 | 1.69 | 1.38 | 1.40 | 1.45 | 8.0 |
| pipe | rx | two flops | 56 | 1.78 | 1.84 | 1.33 | 1.58 | 8.0 |
| pipe | tx | two flops | 160 | 2.11 | 1.67 | 1.38 | 2.42 | 8.0 |
| tx | pipe | two flops | 96 | 1.90 | 1.65 | 1.39 | 2.33 | 8.0 |
| reg | rx | two flops | 8 | 4.07 | 3.88 | 3.79 | 4.24 | 8.0 |
| reg | pipe | two flops | 51 | 1.25 | 1.34 | 1.39 | 1.55 | 11.4 |
| pipe | reg | two flops | 15 | 3.89 | 3.85 | 3.92 | 3.86 | 11.4 |
| tx | reg | two flops | 1 | 0.91 | 0.91 | 0.94 | 0.76 | 8.0 |
| pins | reg | two flops | 9 | 4.84 | 4.41 | 4.59 | 4.85 | 40 |
| rx | pipe | RAM read | 576 | 2.89 | 2.75 | 2.92 | 2.63 | 11.4 |
| reg | pipe | asynchronous reset | 8 | 1.54 | 0.84 | 0.87 | 1.12 | 11.4 |

Every seed ended `crossings: fail, 104 findings`. The held data (1 into
pipe, 33 into reg), the reset requests into tx and rx and the LOCK inputs
were found but have no routed delay in nextpnr's report, and the reset
requests reach their LSR inputs through one to three LUTs. The TX FIFO
block RAM crossing is inside the DP16KD and shows as no net.
