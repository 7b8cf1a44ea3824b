# Run 27: seeds 1 to 4 with every reset request taken from one flop

`make -j4 full` (FLOORPLAN=strips, seeds 1 to 4) with an empty build folder,
on the RTL of commit 42550c0 and the flow of commit 155e235. Synthesis and the
four seeds took 67 minutes together (17:45 to 18:52 UTC) on the otherwise
shared 15-core machine.

Commit 42550c0 removes the gates between the reset requests and the release
chains. Run 26 had found the pipe, statistics and tx requests ORed with PLL
LOCK, and each rx request ANDed with rx_lost, in front of the asynchronous
inputs. LOCK now sets the request flops asynchronously, and each rx port joins
its request and rx_lost in two pipe_clk flops. Commit 155e235 adds
`flow/net_delays.py`, which nextpnr runs after routing to write the routed
delay of every net arc (`net_delays.tsv`), the delay source of the crossing
check.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| pipe_clk | 87.5 | 100.7 | 105.2 | 98.6 | 93.8 |
| tx_clk | 125.0 | 149.6 | 157.0 | 141.3 | 149.9 |
| clk25 | 25.0 | 94.1 | 96.2 | 93.6 | 92.6 |
| rx clocks, lowest | 125.0 | 165.2 | 183.6 | 171.1 | 168.4 |

```
committed seed seed1 and seed2, seed3, seed4 meet every check
hold (nextpnr): no violation reported
pipe cells: 58201 (1152 on pipe carry chains under other names), outside columns 32 to 95: 0
```

The packed netlist has 46,628 TRELLIS_COMB (46,534 in run 26), 36,570 flops
(28 more, the new request flops) and the same 119 block RAMs. The hold
estimate's worst slack was 0.277 ns on seeds 1 to 3 and 0.090 ns on seed 4,
as in run 26. The 40 Gray buses were within 1.64 ns of their 8 ns bound.

## Crossing check

The check of the following commit, which reads `net_delays.tsv`, was run by
hand on the four routed netlists; the verdict files above were written before
it joined the verdict. The first version failed every seed on one finding:

```
FAIL: unlisted crossing pins -> reg, unsynchronized, 0 LUTs: flash_miso$tr_io (pins) -> registers.flash.in_byte_TRELLIS_FF_Q_6.M (reg)
```

The flash bridge samples MISO straight into its shift register, because the
flash moves MISO on an SCK edge that the register clock made. Run 26
had taken the shift register for a synchronizer. The table now has an
interface-budget class for the named pin, bound by the flash budget's 10 ns
pin-to-register figure less the input buffer (9.0 ns), and the check fails any
gate (a LUT that depends on more than one input) on an asynchronous reset
path. Every LUT left on a reset path is an inverter from an active-low reset.
After that, every seed read `crossings: pass, 1152 crossings`. Longest routed
delay per class, in ns:

| From | To | Method | Count | LUTs | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|---|
| rx[i] | pipe | two flops | 64 | 0 | 0.98 | 0.82 | 0.95 | 1.67 | 8.0 |
| pipe | rx[i] | two flops | 56 | 0 | 1.08 | 1.42 | 1.10 | 1.23 | 8.0 |
| pipe | tx | two flops | 160 | 0 | 0.96 | 1.24 | 1.01 | 1.01 | 8.0 |
| tx | pipe | two flops | 96 | 0 | 0.98 | 1.22 | 1.06 | 1.01 | 8.0 |
| reg | rx[i] | two flops | 8 | 0 | 3.56 | 3.53 | 4.01 | 3.32 | 8.0 |
| reg | pipe | two flops | 2 | 0 | 0.73 | 0.53 | 0.72 | 0.53 | 11.4 |
| pipe | reg | two flops | 15 | 0 | 3.82 | 3.55 | 3.54 | 3.44 | 11.4 |
| tx | reg | two flops | 1 | 0 | 0.58 | 0.83 | 0.52 | 0.52 | 8.0 |
| pins | reg | two flops | 8 | 1 | 4.43 | 4.96 | 5.15 | 4.70 | 40.0 |
| reg | pipe | held data | 50 | 2 | 2.08 | 2.13 | 1.55 | 1.71 | 22.2 |
| pipe | reg | held data | 33 | 2 | 2.58 | 2.82 | 2.57 | 2.05 | 79.3 |
| rx[i] | pipe | RAM read | 576 | 0 | 0.12 | 0.12 | 0.12 | 0.12 | 11.4 |
| pipe | tx | RAM read | 16 | 0 | 0.00 | 0.00 | 0.00 | 0.00 | 8.0 |
| pins | reg | interface budget | 1 | 0 | 3.06 | 3.51 | 3.44 | 4.56 | 9.0 |
| reg | pipe | asynchronous reset | 24 | 1 | 1.29 | 2.00 | 2.75 | 2.70 | 11.4 |
| reg | tx | asynchronous reset | 2 | 0 | 0.46 | 0.45 | 0.29 | 0.46 | 8.0 |
| pipe | rx[i] | asynchronous reset | 32 | 1 | 5.56 | 5.51 | 5.50 | 4.81 | 8.0 |
| PLL LOCK | reg | asynchronous reset | 8 | 1 | 7.05 | 6.17 | 6.49 | 5.49 | 40.0 |

The TX FIFO block RAMs cross inside the RAM and have no routed net, hence 0.00.
The reset-request crossings into rx and from LOCK into pipe and tx, which run
26 found through gates, no longer exist: those requests now pass through the
register-domain request flops and the two pipe_clk flops of each rx port.
