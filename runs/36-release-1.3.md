# Run 36: release 1.3 from a clean checkout

`make -j6 -k release` ran in a fresh clone of commit 3017efd with an empty
build folder and HOME, beside `.ci/run` (first of commit 3017efd, then of
commit fb0434e), the planted top-level faults of release 1.3 and the
out-of-context runs below. `-k` kept the other stages going after one failed,
so that a single failure would not leave seeds unrouted as in run 34. The
constraint file, the pin and bank plan, the clocks, the strips floorplan and
the seeds are those of release 1.2.

## Failures on the way

- `.ci/run` of commit 3017efd failed its register-header stage: `reg_header.py`
  could not parse `PRBS_FIRST = prbs_step('1)`, the PRBS seed state that moved
  into the package. Commit fb0434e skips a package constant that a package
  function computes, and `.ci/run` of that commit passed all 19 stages in
  25 min 13 s beside this run.
- The release target's coverage stage failed with "rtl/csid_pkg.sv has
  procedural code but no coverage data", because Verilator inlines the
  package's PRBS function into its callers and places no line point in it.
  Every coverage run had passed (top 64, pipe 80, unit 4, MAC 23, registers
  44). Commit 621d6d6 treats a package without a process of its own as
  having nothing to measure, and the script of that commit gives 97.6 % on
  this run's data. Every other stage of the release passed, and make ended
  with "Target 'release' not remade because of errors" for this one.

After commit 3017efd only testbench refactoring (commit 628cd31,
`tb_reg_bridge`, run by `.ci/run` of commit fb0434e), the two check scripts
above and documents changed, so the RTL, model and cases of the release are
those of this run.

## Sizes

`make sizes` on the netlist of this run against release 1.2 (run 34),
LUT4 + 2 x CCU2C by instance:

| Instance | Run 34 | Run 36 | Change |
|---|---|---|---|
| receive port (port 1) | 857 | 863 | +6 |
| transmit port (port 1) | 696 | 691 | -5 |
| all eight ports | 12,401 | 12,432 | +31 |
| register unit, with the stepper | 2,339 | 2,331 | -8 |
| statistics | 2,996 | 2,996 | 0 |
| arbiter (each pipe) | 759 | 759 | 0 |
| port buffers, four (each pipe) | 3,656 | 3,608 | -48 |
| pipe A rest | 9,363 | 9,360 | -3 |
| pipe B rest | 9,357 | 9,361 | +4 |
| whole image | 45,389 | 45,317 | -72 |

The plan expected the stepper to shrink by its direction logic and its
downward compare. The register unit loses only 8, because the receive hold-off
(eight flops and their enable terms), the registered rx enable and the load
toggle of the test length take most of it back. Each port buffer loses 12 to
the simpler counting of a `len_err` end. The receive port gains the eleven
held length flops a port and loses the eleven synchronizer pairs. The pipe
units outside the buffers move by synthesis scatter only. After packing the
image takes 51,754 TRELLIS_COMB, 39,584 FF and 119 DP16KD (51,830, 39,575 and
119 in run 34).

`make ooc` on the RTL of commit 3017efd (seed 1, both clocks of a two-clock
unit at the one target):

| Unit | Target | Run 34 TRELLIS_COMB | Fmax | 3017efd TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|
| rx_port | 167 MHz | 827 | rx 175.1, pipe 265.4 | 877 | rx 163.1, pipe 249.5 |
| tx_port | 167 MHz | 709 | tx 178.4, pipe 232.0 | 721 | tx 194.0, pipe 210.1 |
| reg_unit | 117 MHz | 2,509 | clk 69.4, pipe 325.6 | 2,454 | clk 96.1, pipe 349.3 |
| statistics | 117 MHz | 3,614 | 134.4 | 3,614 | 134.4 |
| port_buffer | 117 MHz | 890 | 150.4 | 871 | 153.4 |
| pipe_arbiter | 117 MHz | 853 | 165.1 | 853 | 165.1 |

rx_port misses its 167 MHz on seed 1. Seeds 2 to 4 of the same netlist give
169.9, 163.6 and 177.1 MHz. The longest path runs from the FIFO's synchronized
read pointer through the full compare into the MAC's FIFO word, logic that
release 1.3 does not touch, and the receive clocks of the full device reach
162.9 MHz or more below. The register clock's 96.1 MHz is against 25 MHz
(`make ooc` gives it the 117 MHz target and so reports it as failed).

## Seeds

Seed 1:

```
setup $glbnet$pipe_clk: 103.37 MHz against 87.50 MHz, met
setup $glbnet$tx_clk: 156.74 MHz against 125.00 MHz, met
hold (nextpnr): no violation reported
buses through two flops: 94, 50 Gray, 44 listed
crossings: pass, 1656 crossings
pipe cells: 58815 (1184 on pipe carry chains under other names), outside columns 32 to 95: 0
```

| Seed | pipe_clk | tx_clk (run 34) | slowest rx_clk | clk25 | Hold estimate | Gray longest | Verdict |
|---|---|---|---|---|---|---|---|
| 1 | 103.37 | 156.74 (137.55) | 168.52 | 94.62 | 0.277 ns | 1.76 ns | pass |
| 2 | 106.19 | 155.91 (144.15) | 162.87 | 99.25 | 0.277 ns | 1.71 ns | pass |
| 3 | 110.55 | 158.03 (134.44) | 169.18 | 100.49 | 0.273 ns | 2.07 ns | pass |
| 4 | 102.07 | 157.11 (129.50) | 169.55 | 93.74 | 0.277 ns | 1.83 ns | pass |

Every seed met every clock and every check of its verdict and was packed. The
transmit clock is at 155.9 to 158.0 MHz, at least 24 % over 125 MHz, against
the bar of 137.5 MHz. The placement picture `runs/placement.png` is seed 1.

Changed crossing classes against run 34, longest routed delay in ns:

| From | To | Method | Count | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|---|
| reg | rx[i] | two flops | 32 (112) | 4.44 | 3.75 | 3.90 | 3.53 | 8.0 |
| reg | rx[i] | held data | 88 (new) | 3.68 | 3.48 | 3.75 | 3.66 | 15.3 |
| pipe | rx[i] | asynchronous reset | 48 | 6.15 | 7.10 | 6.63 | 5.72 | 8.0 |
| reg | DELAYF | delay control | 80 (120) | 4.55 | 4.51 | 4.50 | 4.58 | 20.0 |

The test length now crosses as held data, and DIRECTION is tied off, which
removes 40 delay controls. The pipe to rx reset class reaches 7.10 ns of its
8.0 ns bound on seed 2 (6.87 in run 34). The crossing check's new rule found
94 buses through two-flop synchronizers on every seed, 50 judged as Gray buses
and 44 listed in `doc/clocks.rst` as independent bits.

## Simulation, netlist smoke test and coverage

- `sim-full`: 41 of 41 passed, and the release took 116 minutes.
- The full-length runs lose no frame. The worst 1,518-byte latency is
  19.501 us in `full_max` (19.493 in run 34), and its 161 doubly tagged
  maximum frames take at most 17.739 us. `worst_latency` gives 19.526, 19.527,
  19.525 and 19.526 us on seeds 105 to 108 against the budget's 19.614 us
  (19.520 to 19.523 in run 34).
- `calibrate_full` (all eight ports, every fourth tap, 32 frames a tap, 1,000
  to confirm, 3,119 s of wall time) judged every port against the eye centre
  of the models:

```
EYE   port 1: data 1000 ps, insertion 1600 ps, centre 15.8, run 0 to 44 (clipped at 0), tap 16 chosen, margin 745 ps of 749, accepted
EYE   port 2: data 0 ps, insertion 200 ps, centre -0.2, run 0 to 28 (clipped at 0), tap 0 chosen, margin 745 ps of 749, accepted
EYE   port 5: data 0 ps, insertion 3400 ps, centre 127.8, run 100 to 127 (clipped at 127), tap 127 chosen, margin 728 ps of 749, accepted
EYE   port 6: data -1000 ps, insertion 1600 ps, centre 95.8, run 68 to 124, tap 96 chosen, margin 745 ps of 749, accepted
RESULT calibrate PASS
```

  Ports 0 and 4 (no offset) took tap 56, port 3 (+1 ns) tap 16, and port 7,
  whose PHY corrupts every fifth frame, was scanned twice, left disabled at
  tap 56 and reported as not calibrated.
- `bringup` passed in 1,305 s of wall time. It ran the CFLAG check on every
  port, calibrated all eight side by side in 21.89 ms of simulated time and
  placed them at 56, 16, 56, 76, 36, 56, 96 and 56, each accepted by the
  judge and confirmed by 64 frames of 64.
- `calibrate_lag0` and `test_edges_lag0` pass with the DELAYF model without
  the direction latch's lag.
- The smoke test of the synthesized netlist passed (ID reads c51d0008).
- Line coverage of all testbenches: 97.6 % (with the script of commit 621d6d6,
  above).

## Planted faults

`make mutants` (CI table) on the tree of commit 45ab0ae: 14 caught, M01
equivalent. The new rows M13 and M14 (stepper) took 244 s each, and M15 (a
bus listing's width) was caught by `crossings-selftest` in 4 s. The top-level
rows of release 1.3 ran alone, not the whole table:

```
caught T15: caught by top-calibrate, build 719 s, scenario 1422 s
caught T16: caught by top-calibrate, build 693 s, scenario 1417 s
caught T17: caught by top-test_edges, build 769 s, scenario 35 s
caught T20: caught by top-placement, build 765 s, scenario 4 s
```

Rows T01 to T14, T18 and T19 were not rerun for release 1.3.
