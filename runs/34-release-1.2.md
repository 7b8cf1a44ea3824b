# Run 34: release 1.2 from a clean checkout

`make -j6 release` ran in a fresh clone of commit 6f746f9 with an empty build
folder and HOME, beside `.ci/run` of commit 1be743f (19 of 19 stages in
16 min 55 s) and the whole top-level fault table (`make mutants-top`). The RTL
carries the receive delay per port, the port test mode, the statistics round
of 146 slots and the fixes of faults F1 to F4. The constraint file, the pin
and bank plan, the clocks, the strips floorplan and the seeds are those of
release 1.1.

## Sizes

`make sizes` on the netlist of this run against release 1.1 (run 30, the same
netlist as runs 31 and 32), LUT4 + 2 x CCU2C by instance:

| Instance | Release 1.1 | 6f746f9 | Growth |
|---|---|---|---|
| receive port (each of 8, port 1 shown) | 710 | 857 | +147 |
| transmit port (each of 8, port 1 shown) | 479 | 696 | +217 |
| all eight ports | 9,513 | 12,401 | +2,888 |
| register unit, with the stepper | 1,524 | 2,339 | +815 |
| statistics | 2,571 | 2,996 | +425 |
| pipe A arbiter (B the same) | 623 | 759 | +136 |
| pipe A port buffers, four | 3,540 | 3,656 | +116 |
| pipe A walker, engine, patch, shifter, match, egress, registers | 9,310 | 9,329 | +19 |
| pipe B the same | 9,344 | 9,323 | -21 |
| whole image | 40,766 | 45,389 | +4,623 |

The test mode and the receive delay grow only the ports, the register unit
and the statistics unit. The arbiter and the port buffers grow by the fixes of
F3 (the late flag of each head, four 32-bit subtractions) and F1 and F4 (the
loss detector and the skip state), whose RTL changed. The rest of each pipe
moves by synthesis scatter only (locator match +21 and -12, RTL unchanged).
The plan gave about 300 LUT4 a port and 2,500 in all outside the pipe strips.
The ports take about 360 each.

`make ooc` (seed 1, both clocks of a two-clock unit at the one target):

| Unit | Target | Release 1.1 TRELLIS_COMB | Fmax | 6f746f9 TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|
| rx_port | 167 MHz | 627 | rx 169.8, pipe 260.0 | 827 | rx 175.1, pipe 265.4 |
| tx_port | 167 MHz | 492 | tx 193.8, pipe 222.3 | 709 | tx 178.4, pipe 232.0 |
| reg_unit | 117 MHz | 1,729 | clk 105.0, pipe 323.9 | 2,509 | clk 69.4, pipe 325.6 |
| statistics | 117 MHz | 3,078 | 134.4 | 3,614 | 134.4 |
| port_buffer | 117 MHz | 857 | 153.3 | 890 | 150.4 |
| pipe_arbiter | 117 MHz | 701 | 217.4 | 853 | 165.1 |

`make ooc` gives the register unit's 25 MHz clock the 117 MHz target as well,
so it reports that clock as failed and exits with an error, as it did before.
Its figure of 69.4 MHz is against 25 MHz (33 MHz with a third's margin); the
stepper alone reaches 69.6 MHz.

## Seeds

Seed 2:

```
setup $glbnet$pipe_clk: 109.52 MHz against 87.50 MHz, met
setup $glbnet$tx_clk: 144.15 MHz against 125.00 MHz, met
crossings: pass, 1688 crossings
globals: 11 routed, pass
pipe cells: 58910 (1184 on pipe carry chains under other names), outside columns 32 to 95: 0
```

| Seed | pipe_clk | tx_clk | slowest rx_clk | clk25 | Hold estimate | Gray longest | Verdict |
|---|---|---|---|---|---|---|---|
| 1 | 108.97 | 137.55 | 166.28 | 67.15 | 0.090 ns | 2.19 ns | pass |
| 2 | 109.52 | 144.15 | 171.64 | 67.11 | 0.277 ns | 1.65 ns | pass |
| 3 | 102.20 | 134.44 | 160.72 | 64.64 | 0.277 ns | 1.64 ns | pass |
| 4 | 107.34 | 129.50 | 168.38 | 70.17 | 0.090 ns | 1.78 ns | pass |

nextpnr reported no hold violation on any seed. The release target stopped
starting new jobs when `sim-full` failed (below), so the verdicts of seeds 2
to 4, whose routing was complete, and of seed 1 were taken afterwards with the
commands of the Makefile's verdict rule on the same routed files, and their
bitstreams were packed by it. The image takes 51,830 TRELLIS_COMB, 39,575 FF
and 119 DP16KD after packing (46,879 in release 1.1). The transmit clock lost
5 to 20 MHz to the test source against release 1.1 (148.8 to 152.9 MHz) and
keeps 3.6 % over 125 MHz on seed 4. The placement picture `runs/placement.png` is seed 1.

Clock crossings, longest routed delay in ns per class:

| From | To | Method | Count | LUTs | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|---|
| rx[i] | pipe | two flops | 112 | 0 | 3.52 | 1.20 | 1.04 | 1.24 | 8.0 |
| pipe | rx[i] | two flops | 56 | 0 | 3.10 | 1.25 | 1.24 | 1.39 | 8.0 |
| pipe | tx | two flops | 160 | 0 | 1.46 | 1.39 | 1.65 | 1.17 | 8.0 |
| tx | pipe | two flops | 96 | 0 | 1.74 | 1.27 | 1.68 | 1.19 | 8.0 |
| reg | rx[i] | two flops | 112 | 0 | 3.91 | 4.47 | 4.26 | 4.37 | 8.0 |
| reg | tx | two flops | 16 | 0 | 3.44 | 3.35 | 3.18 | 3.30 | 8.0 |
| reg | pipe | two flops | 2 | 0 | 0.56 | 0.54 | 0.53 | 0.72 | 11.4 |
| pipe | reg | two flops | 15 | 0 | 4.31 | 3.90 | 4.24 | 3.48 | 11.4 |
| tx | reg | two flops | 9 | 0 | 3.02 | 3.04 | 3.03 | 3.08 | 8.0 |
| DELAYF | reg | two flops | 8 | 0 | 4.22 | 4.36 | 4.43 | 4.45 | 40.0 |
| pins | reg | two flops | 8 | 1 | 4.66 | 4.58 | 4.50 | 5.03 | 40.0 |
| reg | pipe | held data | 50 | 2 | 1.69 | 2.17 | 1.76 | 1.68 | 22.2 |
| reg | tx | held data | 216 | 1 | 3.69 | 3.67 | 3.63 | 3.75 | 15.3 |
| pipe | reg | held data | 33 | 0 | 1.26 | 1.34 | 1.20 | 1.20 | 79.3 |
| rx[i] | pipe | RAM read | 576 | 0 | 0.12 | 0.12 | 0.12 | 0.12 | 11.4 |
| pipe | tx | RAM read | 16 | 0 | 0.00 | 0.00 | 0.00 | 0.00 | 8.0 |
| pins | reg | interface budget | 1 | 0 | 3.16 | 2.97 | 3.18 | 3.10 | 9.0 |
| reg | pipe | asynchronous reset | 24 | 1 | 1.34 | 1.41 | 1.19 | 1.16 | 11.4 |
| reg | tx | asynchronous reset | 2 | 0 | 0.66 | 1.17 | 0.46 | 0.98 | 8.0 |
| pipe | rx[i] | asynchronous reset | 48 | 1 | 6.73 | 6.75 | 6.70 | 6.87 | 8.0 |
| PLL LOCK | reg | asynchronous reset | 8 | 1 | 6.90 | 5.85 | 6.73 | 5.42 | 40.0 |
| reg | DELAYF | delay control | 120 | 0 | 5.22 | 5.37 | 5.52 | 5.67 | 20.0 |

The new classes are the delay controls (reg to DELAYF, 120 crossings, 15 a
port), CFLAG back to the register domain, the test bit, start toggle and held
length and count into the tx domain, and the test events (rx to pipe, 6 a
port). The pipe to rx reset class rose from 32 to 48 crossings with the reset
of the test-event counters, and its longest delay from 5.51 to 6.87 ns of the
8.0 ns bound.

## Simulation, netlist smoke test and coverage

- `sim-full`: 37 of 38 passed. `full_min` (21,618 frames), `full_mixed_drop`,
  `full_mixed_forward` and `full_max` lose no frame. The worst 1,518-byte
  latency is 19.493 us in `full_max` (untagged, largest SRH deleted), and its
  161 doubly tagged maximum frames take at most 17.676 us. `worst_latency`
  gives 19.523, 19.520, 19.521 and 19.522 us on seeds 105 to 108, each with
  the last port served last, against 19.614 us. `calibrate_front_full` chose
  tap 22 (eye centre 22.5) and `calibrate_host_full` tap 96 (centre 95.5),
  each confirmed by 1,000 good frames of 1,000.
- `bringup` failed: the runner stops every run after 30 minutes of wall
  time (exit 124), and the bring-up run, which calibrates all eight ports,
  had reached the fourth port. The run takes about 45 minutes. Commit
  d5020a8 gives `sim-full` a limit of two hours a run, and the run was
  repeated from a clean clone of that commit (below).
- The smoke test of the synthesized netlist passed (ID reads C51D0008).
- Line coverage of all testbenches: 97.5 %.

`bringup` from a clean clone of commit d5020a8 (the runner change only, after
the documentation commits 1beb011 and 2c3239c) passed in 2,273 s of wall time.
It calibrated the eight ports against data offsets of 0, +1, 0, -0.5, +0.5, 0,
-1 and 0 ns and chose taps 56, 22, 56, 76, 36, 56, 96 and 56, each inside its
passing run and confirmed by 4 frames of 4:

```
NOTE  20112688000: port 1: tap 22 chosen from the run of taps 0 to 44, confirmation 4 good and 0 bad
NOTE  40428408000: port 6: tap 96 chosen from the run of taps 68 to 124, confirmation 4 good and 0 bad
RESULT bringup PASS
```

## Top-level faults

`make mutants-top` on the tree of commit 1be743f: 18 caught, 0 not caught,
0 not built (T07 is listed as equivalent). The builds took 229 to 349 s each
with three side by side, and `calibrate_front` took 225 and 351 s to catch
T15 and T16.

```
T11: caught by top-bridge_window, build 247 s, scenario 6 s
T15: caught by top-calibrate_front, build 285 s, scenario 351 s
T19: caught by top-test_transmit, build 289 s, scenario 35 s
mutants: 18 caught, 0 not caught, 0 not built
```
