# Run 39: release 1.4 from a clean checkout

`make -j6 -k release` ran in a fresh clone of commit 5e276e1 with an empty
build folder and HOME and `SIM_JOBS=4`, beside the first attempt (run 38,
whose seed 1 was still placing) and, in its last part, `.ci/run`. The
netlist is that of run 38, and nextpnr gave seeds 2 to 4 the same timing
reports line for line.

## Results

| Stage | Result |
|---|---|
| `sim-full` | 43 of 43, `bringup` (796 s) and `calibrate_full` (1,895 s) among them |
| `coverage` | 97.9 % of the RTL's lines over 6 testbench builds, at least 90 % needed |
| `smoke-netlist` | pass, no unknown control output after reset |
| `full`, seeds 2 to 4 | every clock and every check of the verdict met |
| `full`, seed 1 | the heap placer's legalisation stalled (below); stopped after 83 minutes in it |

| Seed | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | verdict |
|---|---|---|---|---|---|---|---|
| 1 | | | | | | | stopped in placement |
| 2 | 102.28 | 154.56 | 185.46 | 97.11 | 0.140 ns | 6.24 of 8.0 ns | pass |
| 3 | 105.46 | 141.46 | 182.82 | 94.86 | 0.273 ns | 5.94 of 8.0 ns | pass |
| 4 | 106.69 | 150.47 | 187.20 | 97.06 | 0.090 ns | 6.60 of 8.0 ns | pass |

Targets are 87.5, 125, 125 and 25 MHz. Each passing seed has 1,658
crossings, 94 buses through two flops (50 Gray, 44 listed), 11 routed
global networks, the 32 counter RAMs as the only pipe cells outside the
middle half, and a packed bitstream. `full_min` and `full_max` matched every
hit entry with the model over SPI and the sums with k = 9 and 10, and the
worst latency stayed at 19.501 us (19.526 us in `worst_latency`).
`runs/placement.png` is seed 3.

## Seed 1

In both run 38 and run 39 seed 1 reached iteration 16 of the heap placer and
then stayed in one strict legalisation, with no line written to the log. We
stopped both at 03:00, after 128 minutes in it (run 38) and 83 minutes (run
39). The two runs follow the same path (the same wire lengths at every
iteration), so the stall belongs to this netlist and seed. The trial run 37
(an earlier netlist of the same RTL but for two lines) placed seed 1 in
6,028 s, with single legalisations of up to 1,156 s, and it met every check.

The flow switches off the legaliser's attempt limit (`doc/floorplan.rst`,
"Placer"), so a cell that finds no legal site in its region is retried
without end. The egress strips now also hold the counter logic (about 950
cells a pipe, among them carry chains of 20 and 16 cells for the byte and
packet sums), and in run 37 their outer columns were 97 and 98 % full. We
placed the same netlist and seed once more with `--debug-placer` and
`--no-route` on the otherwise idle machine, which followed the same wire
lengths to iteration 14. In the last 300 kB of its log the legaliser placed
the bus request flops of pipe A's register, patch and counter targets 320 to
349 times each and the 120 flops of pipe A's count-record delay (the entry
and length walking the shifter's latency in `pipe.sv`) 44 to 61 times each,
all in pipe A's egress strip, ripping each other up in turn.

Commit 19b838c holds the record's entry and length in one register and
walks only its valid bit through the latency, since records are at least 10
cycles apart. That takes 91 flops a pipe out of the egress strips, and run 40
repeats the release with it.

## Planted top-level faults

`make mutants-top` (`MUTANT_JOBS=3`) ran the whole table once on the RTL of
commit 0c3504f, which the release RTL equals, beside run 38. Its tally step
failed with a syntax error, because `mutants/run.sh` was edited (row kind
`unit-bridge`) while the table ran. Every row had written its result before,
and they read:

| Rows | Result |
|---|---|
| T01 to T06, T08 to T10, T12 to T20 | caught by their scenarios (builds of 290 to 978 s on the loaded machine) |
| T07 | equivalent, as listed |
| T11 | missed by `bridge_window` |

T11 negates the start-state condition of the bridge's pipe side, so that it
leaves the start state before its synchronizer has filled and serves a
request that timed out during the pipe card reset. Since release 1.3 an
access made while the register unit sees that reset times out without
launching, and `bridge_window` makes its accesses only then, so nothing is
left to serve. The bridge bench's `card_reset` test missed it too, because
its access in flight was a read, whose late answer the register side drops.
The test now launches a write on odd leads and fails with "2 writes landed,
only the one before the reset" with T11 planted (commit c59f54c). Row M21 of
the CI table plants the same fault against that bench and is caught.

CI of commit df86795 (`.ci/run`, fresh clone, three nextpnr runs of other
work on the machine) passed all 20 stages in 7 min 7 s, with M01 equivalent
and M02 to M21 caught.
