# C-SID endpoint image

This is the FPGA image of an eight-port SRv6 compressed-SID endpoint card on a
Lattice LFE5U-85F, speed grade 8, CABGA381. Four front ports and four host
ports run gigabit RGMII. Two 64-bit pipes at 87.5 MHz walk the Ethernet, VLAN
and IPv6 extension chain, match the destination against this node's locators,
apply the NEXT-C-SID and REPLACE-C-SID flavors of the End behavior and delete
an exhausted SRH. A management CPU configures the image over SPI, and a
watchdog and a keyed reload fall back to a golden image in flash.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, units, C-SID rules, exceptions, resets |
| `doc/interface.rst` | pins in short, SPI protocol and timing, register map, collisions |
| `doc/pins.rst` | the frozen pin and bank plan |
| `doc/clocks.rst` | clocks, resets and the list of clock crossings |
| `doc/floorplan.rst` | regions, block-RAM sites and the floorplan check |
| `doc/budgets.rst` | RGMII, flash and MDIO timing budgets |
| `doc/latency.rst` | the latency budget to the cycle |
| `doc/design_review.rst` | review cases, fixes and the tests that cover them |
| `doc/verification.rst` | model, cases and testbenches |
| `doc/mac.rst`, `doc/pipe.rst`, `doc/walker.rst`, `doc/shifter.rst`, `doc/match.rst`, `doc/engine.rst` | unit notes |

## Building and testing

The tools are yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 13 and Python 3 with pytest. The placement picture of the
full-size flow needs ImageMagick (`apt-get install imagemagick`).

| Command | What it does |
|---|---|
| `make ci` | the CI set, which `.ci/run` calls |
| `make lint` | Verilator `-Wall` and yosys `read_slang` on the whole RTL |
| `make model-test` | the model's own tests |
| `make unit` | unit testbenches of the walker, shifter, match and engine against the model |
| `make pipe` | one pipe at the beat level against the model, every case on both pipes |
| `make mac`, `make regs` | unit testbenches of the MAC ports, the register unit and the statistics unit |
| `make sim` | the top-level testbench on short frames, errors, pulled clocks, resets and drift |
| `make smoke` | the four-state Icarus smoke test on the elaborated RTL |
| `make synth`, `make pack` | synthesis with a utilisation report, and packing for the device |
| `make mutants` | plants every fault of `mutants/table.tsv` and fails unless each is caught |
| `make mutants-top` | the same for `mutants/top.tsv`, one fault for each of six top-level scenarios (outside CI) |
| `make release` | everything below, from a clean checkout, for a release |
| `make -j4 full` | place and route on seeds 1 to 4, timing, hold, Gray-bus and floorplan checks, bitstreams; `FLOORPLAN=strips` (default, the pipes in the middle half), `ports`, `middle` or `halves`, and `PLACE=sa` for the annealing placer on a region flow (`doc/floorplan.rst`) |
| `make sim-full` | full-length runs at line rate |
| `make smoke-netlist` | the smoke test on the synthesized netlist |
| `make coverage` | line coverage of the RTL by every testbench, at least 90 % |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit out of context |

The test command of CI is `make ci`. Stages rerun when the content of their
inputs changes. `build/` may be a link to a cache folder. `.ci/run` in a fresh
clone at commit 6089d5a passed all 17 stages in 16 min 54 s on the 15-core
machine, idle but for the last minutes of stopped runs at its start, and at
commit 13d1f73 in 15 min 42 s beside 13 nextpnr runs. It
installs pytest from apt where the system Python refuses pip (checked at
commit f594755 with the distribution's Python and an empty HOME).

## Status

Figures name the commit and the run record under `runs/` that produced them.
Every full-size result up to run 17 came from a bitstream in which pipe_clk,
tx_clk and clk25 had no routing (known issue 18), and every result up to run
23 from a netlist whose cell names did not follow the hierarchy (known issue
19). The release-flow figures below are from run 24, on the netlist of commit
67cdadd with the floorplan of commit 13d1f73 (`FLOORPLAN=strips`).

| Item | Target | Result | Source |
|---|---|---|---|
| Whole image at full size | every unit, real I/O | 46,686 TRELLIS_COMB, 36,542 FF, 119 DP16KD, 11 global clocks, 2 PLLs, 115 I/O | commit 13d1f73, run 24 |
| Pipes in the middle half (review case R10) | every pipe cell in columns 32 to 95, every clock, two seeds | met on all 14 seeds run (1 to 4 and 31 to 40): 0 of 58,243 pipe cells outside, every clock and check met | commit 13d1f73, run 24 |
| pipe_clk | 87.5 MHz | 97.0, 107.8, 105.6, 104.4 MHz on seeds 1 to 4; 91.9 to 103.4 MHz on seeds 31 to 40 | commit 13d1f73, run 24 |
| tx_clk | 125 MHz | 141.0 to 157.1 MHz | commit 13d1f73, run 24 |
| rx clocks 0 to 7 | 125 MHz | 170.3 MHz or more on every seed | commit 13d1f73, run 24 |
| clk25 | 25 MHz | 95.9 to 105.2 MHz | commit 13d1f73, run 24 |
| Every global net routed | 11 of 11 | 11 of 11 on every seed | commit 13d1f73, run 24 |
| Hold | met | no violation reported by nextpnr on seeds 1 to 4; worst estimate +0.090 ns | commit 3e03572, run 26 (read by the check of 8d55295) |
| Gray-bus routed delay | under one destination period | 40 buses on every seed, longest 1.85 ns of 8 ns | commit 13d1f73, run 24 |
| Committed seed and one other | every clock | seed 1 and seeds 2, 3, 4 all met, all packed | commit 13d1f73, run 24 |
| Other seeds of the release flow | | seeds 31 to 40 also met every clock and check | commit 13d1f73, run 24 |
| Port-only floorplan (`FLOORPLAN=ports`) | every clock | seeds 1 to 3 met every check (pipe_clk 107.1 to 114.3 MHz); seed 4 missed tx_clk, 124.58 MHz | commit 67cdadd, run 24 |
| Full-length runs, no loss | no loss, latency under 20 us | 24,000 minimum, 3,200 mixed and 1,200 maximum frames, no loss, worst 1,518-byte latency 17.80 us | commit 8845561, run 22 (runs 07 and 16 before); 20 of 20 again, worst 17.801 us, at commit eb5ff03, run 25 |
| `make release` from a clean checkout | passes | passes: seeds 1 to 4, full-length runs, netlist smoke test, coverage 97.4 %, 88 min | commit eb5ff03, run 25 |
| Top-level testbench, short set | pass | 44 passed, 0 failed | commit 13d1f73, `.ci/run` |
| Pipe testbench, with the receive stage's own testbench | pass | 41 passed, 0 failed | commit 13d1f73, `.ci/run` |
| Unit testbenches (walker, shifter, match, engine) | pass | 4 passed, 0 failed | commit 13d1f73, `.ci/run` |
| MAC, register and statistics testbenches | pass | 14 of 14, 15 of 15 | commit 13d1f73, `.ci/run` |
| Model tests | pass | 83 passed | commit 13d1f73, `.ci/run` |
| CI time | 20 min | 7 min 42 s on an idle machine (commit afb4bd0), 15 min 42 s beside 13 nextpnr runs (commit 13d1f73), 18 min 18 s beside 7 nextpnr runs and a release run (commit eb5ff03), 17 of 17 stages | `.ci/run` |
| Line coverage, all testbenches | 90 % | 97.4 % (2,578 of 2,647 lines at commit ef13f5f) | commit ef13f5f, `make coverage`; 97.4 % again at commit eb5ff03, run 25 |
| Line coverage, top-level testbench alone | 90 % | 95.0 % (2,486 of 2,618 lines, 42 runs) | commit e5ff3b4, `make -C tb/top coverage` |
| Four-state smoke test, elaborated RTL | no unknown control output | passes, ID reads back | commit 13d1f73, `.ci/run` |
| Smoke test on the synthesized netlist | passes | passes in Verilator (two-state), ID reads back | commit 67cdadd (the netlist of run 24), `make smoke-netlist`; commit eb5ff03, run 25 |
| Planted faults | every fault caught | M02 to M06 caught, M01 shown equivalent; T01 to T06 caught by the six newest top-level scenarios | commit eb5ff03, `.ci/run` (M01 shown at commit 7091320); commit 3e01cdb with the table of c4936dc, run 21 |

Out-of-context figures of each unit, seed 1, from `make ooc` at commit
acc6199 (synthesis with `-nowidelut -cmp2softlogic`, static placer, both
clocks of a two-clock unit at the one target):

| Unit | Clock target | Fmax |
|---|---|---|
| rx_port | 167 MHz | rx_clk 170.5, pipe_clk 240.1 MHz |
| tx_port | 167 MHz | tx_clk 193.8, pipe_clk 222.3 MHz |
| port_buffer | 117 MHz | 157.8 MHz |
| pipe_arbiter | 117 MHz | 217.4 MHz |
| pipe_egress | 117 MHz | 142.8 MHz |
| header_walker | 117 MHz | 166.4 MHz |
| deletion_shifter | 117 MHz | 191.0 MHz |
| locator_match | 117 MHz | 149.2 MHz (heap placer; the static placer does not converge on it) |
| csid_engine | 117 MHz | 147.1 MHz |
| header_patch | 117 MHz | 124.7 MHz |
| statistics | 117 MHz | 137.7 MHz |
| reg_unit | 117 MHz | pipe_clk 323.9 MHz; its 25 MHz clock reaches 105.0 MHz against 33 MHz |

## Known issues

Each entry is a missed target, a failing or missing test, an unbuilt part or a
known weakness, with its reason.

1. `make -j4 release` passed as one run from a clean checkout of commit
   eb5ff03 (run 25, 88 minutes), on a machine shared with other runs.
   The netlist smoke test runs in Verilator, which has no unknown state,
   because Icarus had not finished compiling the netlist after 28 minutes
   (run 09). The four-state check runs on the elaborated RTL only.
2. R10 of the design review (pipes in the middle half) is met since run
   24, by `FLOORPLAN=strips`, which holds each pipe's units to four strips
   of 16 columns along its data flow. The heap placer's legaliser still piles
   each strip's logic against its outer edge (up to 91 % of the LUT sites in
   columns 32 to 39 against 45 to 63 % in 72 to 79). In run 24 all fourteen
   seeds (1 to 4 and 31 to 40) met every clock, with the pipe clock between
   91.9 and 107.8 MHz (5 to 23 % above 87.5 MHz).
   The margin rests on the strips, not on spare room: the middle half is
   about seven tenths full of pipe logic. The earlier floorplans of the
   whole middle half (runs 11 to 20) did not route; they gathered both pipes'
   logic in the left half of the middle (run 23) and held cells by names that
   did not follow the hierarchy (item 19).
3. Hold is judged by nextpnr's own analysis, which reported no violation on
   seeds 1 to 4 of run 26, and `flow/check_timing.py` fails a seed on any
   reported violation. nextpnr prints no slack, so the hold figure in the
   status table is the estimate of the same script (zero skew, largest hold
   time of the speed grade). `make hold-probe` shows that nextpnr 0.11.1
   takes the delay between fabric-related clocks with the wrong sign
   (`doc/clocks.rst`). The image has no fabric-derived clock, and neither
   check covers the skew of the primary clock network.
4. Only the Gray-coded buses (40) are bound-checked in the verdict.
   `flow/check_crossings.py` finds every crossing of the routed netlist by
   the clocks of the cells at both ends and classes it by structure against
   the table in `doc/clocks.rst`, but it is in no make target and has no
   self-test yet. On seeds 1 to 4 of run 26 it fails with 104 findings:
   nextpnr's report has no delay for the LOCK, reset-request and bus
   read-data crossings, and the reset requests pass through one to three
   LUTs before the asynchronous inputs, which is a glitch hazard not yet
   removed from the RTL. The held-data bound is not yet derived.
5. The receive data delay (DELAYG, 56 taps) rests on an assumed RXC insertion
   delay of 1.6 ns and an assumed 25 ps tap, marked in `doc/budgets.rst`.
   nextpnr models the global clock network without delay, so the flow cannot
   check it.
6. The flash layout and boot order in `doc/interface.rst` (golden image at
   0x400000, next-boot address packed with `ecppack --bootaddr`) follow the
   ECP5 sysCONFIG Usage Guide as recalled, not as read here, because the
   guide was not found in the reference search. The PROGRAMN pulse width and
   the slowest erase time are assumed figures.
7. The six top-level scenarios added last (`flash_refusals`,
   `reload_during_erase`, `table_after_reset`, `mdio`, `watchdog`,
   `watchdog_kicks`) each caught a planted fault (`make mutants-top`, run
   21), but that set is not part of CI, because each fault needs its own
   build. `flash_refusals` never addresses the jump sector, whose protection
   only the register-unit testbench checks, and `table_after_reset` would miss
   a scrub that stops one entry short if its first access after the scrub
   were the table command rather than a data write.
8. The line coverage of the top-level testbench alone (95.0 %, commit
   e5ff3b4) leaves out the two watchdog scenarios, which run on their own
   build. `match/secded.sv` shows 63.6 % because its constant function runs
   only at elaboration.
9. Case S3 of the review (synchronous assertion of a FIFO reset into a running
   side) is covered by behaviour only. Zero-delay simulation cannot show the
   hazard, and no timing check covers it.
10. Several units use more LUTs than the requirement table estimates (per
    pipe: port buffers, receive stages and arbiter about 4,200 against 2,500, locator match
    about 3,100 against 2,500, engine and patch about 3,700 against 3,500,
    from `make ooc` at commit acc6199; statistics about 3,000 against
    2,500). The whole image, 46,686 LUT sites taken after packing (run 24),
    is below the 52,000 LUT estimate. The image uses 119 block RAMs against the estimated
    128, because the statistics unit needs 3 rather than 12.
11. The statistics carry past 2^32 has not been run at a legal event rate
    (about 540 million cycles).
12. A frame cut by a receive-clock loss or a receive reset before its grant
    counts as a receive error since commit 3e03572, and the pipe testbench
    expects it (commit 3e5c703). The model has no clock-loss event, the MAC
    testbench has no port buffer, and the top-level `pull_early` scenario was
    not changed or rerun for it, so these three do not yet check the count.
    The same commit also counts a word that cannot continue a frame (a new
    sop, an overlong frame) as a receive error, which no test covers.
13. The free-space check of the arbiter asks for 193 free TX FIFO words rather
    than 192, because it is registered. This is one word more conservative
    than the specification.
14. The model takes every frame longer than the cut-through threshold as
    granted early. Cases with aligned long frames are staggered so that this
    holds, and a frame that turns out granted late would be reported as a
    mismatch.
15. A port at 10 or 100 Mb/s is held in receive-clock loss, because a 25 MHz
    RXC never counts as steady. Only gigabit is supported.
16. The second VLAN tag in the walker and the drop counters per C-SID flavor
    are not built. A frame with two tags passes untouched.
17. Icarus cannot read the RTL's SystemVerilog, so the four-state smoke test
    runs on the design as yosys elaborates it (`make elab`). The smoke test of
    the synthesized netlist runs two-state in Verilator (item 1).
18. Up to run 17, nextpnr left pipe_clk, tx_clk and clk25 without any
    routing, while it reported success (`runs/17`, `doc/clocks.rst`). This
    was checked on the four seeds of run 14 and on seed 3 of run 15, and the
    earlier runs had the same eleven clocks and buffers. Their full-size
    figures (timing, hold, Gray-bus delays) therefore assume ideal clocks for
    those three domains, and their bitstreams are not usable. The receive clocks
    now have DCCAs of their own in `csid_top`, `flow/check_globals.py` fails
    any global net without routing, and every seed of run 18 routed all 11.
    The records of the earlier runs stay as they were written.
19. Up to run 23, synthesis flattened the design before mapping, and each
    unnamed cell took its name from whichever net reached it. The floorplans
    and their check find a unit's cells by name: in run 23, 215 cells of pipe
    B's walker carried a transmit FIFO's name and were held beside the front
    ports, and about 2,100 statistics and receive-FIFO cells carried pipe names
    and were held in the middle (`runs/23`). The port-only runs up to run 18
    held the port logic by the same names. Synthesis now names every cell by
    its instance path (commit 67cdadd), at a cost of 2,808 LUT4 (35,273
    against 32,465) because nothing is shared across module boundaries, and
    the floorplan check fails a cell from a pipe source under another name
    (commit f9868c3).
20. The full-length runs of `make sim-full` send frames that the testbench
    makes itself, with empty tables, so every frame passes untouched. No
    full-length run rewrites a C-SID, deletes an SRH or drops an exception
    under load, and latency is measured only on frames that leave as they
    came in, with the 20 us bound applied by egress size. The 1,518-byte
    frame whose SRH is deleted in case `r8_largest_srh` is not measured, and
    no directed case builds the worst case of the latency budget (served
    last of four aligned maximum frames). The model's generators
    `long_min` and `long_mixed` exist but no target runs them.
