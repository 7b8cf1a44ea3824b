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
| `make mutants-top` | the same for `mutants/top.tsv`, faults against seven top-level scenarios (outside CI) |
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
| Gray-bus routed delay | under one destination period | 40 buses on every seed, longest 1.64 ns of 8 ns | commit 42550c0, run 27 |
| Clock crossings | every crossing listed, synchronized and bounded in the routed delays | 1,152 crossings on every seed in 18 classes, each within its LUT allowance and bound, no gate on a reset path (per-class figures in `runs/27`) | commit 42550c0, run 27, read by the check of commit 2979372 |
| Committed seed and one other | every clock | seed 1 and seeds 2, 3, 4 all met, all packed | commit 13d1f73, run 24 |
| Other seeds of the release flow | | seeds 31 to 40 also met every clock and check | commit 13d1f73, run 24 |
| Port-only floorplan (`FLOORPLAN=ports`) | every clock | seeds 1 to 3 met every check (pipe_clk 107.1 to 114.3 MHz); seed 4 missed tx_clk, 124.58 MHz | commit 67cdadd, run 24 |
| Full-length runs with the model's traffic, no loss | no loss, latency under 20 us | 24,000 minimum, 2 x 3,200 mixed (exceptions dropped, then forwarded) and 1,200 maximum frames from the model, every frame and counter checked, latency on every frame by its tag, no loss, worst latency of a 1,518-byte ingress frame 19.493 us (largest SRH deleted); directed worst case 19.52 us against the corrected budget of 19.61 us | `make sim-full` on the working tree of commit 8230815, 23 of 23 |
| `make release` from a clean checkout | passes | passes: seeds 1 to 4, full-length runs, netlist smoke test, coverage 97.4 %, 88 min | commit eb5ff03, run 25 |
| Top-level testbench, short set | pass | 45 passed, 0 failed | commit 8230815 (working tree), `make sim` |
| Pipe testbench, with the receive stage's own testbench | pass | 47 passed, 0 failed | commit b754831, `make pipe` |
| Unit testbenches (walker, shifter, match, engine) | pass | 4 passed, 0 failed | commit 13d1f73, `.ci/run` |
| MAC, register and statistics testbenches | pass | 14 of 14, 16 of 16 | commits b754831 and cda4c12 |
| Model tests | pass | 110 passed | commit b754831 with the generator of 8230815 |
| CI time | 20 min | 7 min 42 s on an idle machine (commit afb4bd0), 15 min 42 s beside 13 nextpnr runs (commit 13d1f73), 18 min 18 s beside 7 nextpnr runs and a release run (commit eb5ff03), 17 of 17 stages | `.ci/run` |
| Line coverage, all testbenches | 90 % | 97.4 % (2,578 of 2,647 lines at commit ef13f5f) | commit ef13f5f, `make coverage`; 97.4 % again at commit eb5ff03, run 25 |
| Line coverage, top-level testbench alone | 90 % | 95.0 % (2,486 of 2,618 lines, 42 runs) | commit e5ff3b4, `make -C tb/top coverage` |
| Four-state smoke test, elaborated RTL | no unknown control output | passes, ID reads back | commit 13d1f73, `.ci/run` |
| Smoke test on the synthesized netlist | passes | passes in Verilator (two-state), ID reads back | commit 67cdadd (the netlist of run 24), `make smoke-netlist`; commit eb5ff03, run 25 |
| Planted faults | every fault caught | M02 to M07 caught (M07 in the crossing table), M01 shown equivalent; T01 to T06 caught by the six newest top-level scenarios, T08 to T10 by `flash_refusals`, `table_after_reset` and `pull_early`, T07 shown equivalent | M02 to M06 at commit eb5ff03, `.ci/run`, M07 by `mutants/run.sh` on commit 2979372's tree (M01 shown at commit 7091320); T01 to T06 at commit 3e01cdb, run 21; T07 to T10 by `mutants/run.sh` on the tree of commit cda4c12 |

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
4. The crossing check (`flow/check_crossings.py`) is part of every seed's
   verdict since commit 2979372. It finds crossings by the clocks of the cells at
   both ends, classes them by structure and reads the routed delay of every net
   arc from `net_delays.tsv`, which nextpnr writes after routing. Three limits
   remain. The flash MISO pin is sampled without a synchronizer and is matched
   by its pin name against the flash budget, not by structure. The bounds
   start at the source's output pin and leave clock-to-output and clock skew
   to the margin of each bound, and nextpnr gives the global clock network no
   delay (item 5). The held-data bounds assume that the request leaves its
   flop no earlier than the data, which `reg_bridge` does by design but the
   check cannot see.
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
   build. Faults T08 to T10, added with the checks of the jump sector in
   `flash_refusals`, of the first pipe access after a scrub in
   `table_after_reset` and of the receive-error count in `pull_early`, were
   each caught by `mutants/run.sh` on a table of these rows (commit cda4c12),
   and T07 is equivalent (`mutants/equivalent.tsv`). The whole table has not
   been run since run 21. The rows T07 to T10 were written in the draw
   script's format by hand, because the script draws only unit and pin
   checks.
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
11. The statistics carry past 2^32 is shown only from counts written into the
    counter RAM by the statistics testbench (test `carry`, commit cda4c12). It
    has not been run at a legal event rate (about 540 million cycles).
12. A frame cut before its grant by a receive-clock loss, a receive reset, a
    sop word inside it or an overlong run counts as a receive error since
    commit 3e03572. The pipe testbench checks each of these cuts (commits
    3e5c703 and b754831), `pull_early` expects one receive error and
    `pull_granted` none (commit cda4c12), and the MAC testbench checks that
    the receive port hands the port buffer an open frame and a cut of at
    least three cycles. The model has a port outage event with its own tests,
    but no case file can carry one yet, so no testbench takes this expectation
    from the model. An overlong frame is counted both as a receive error and
    by the status of its end word, as a received frame if that word is good,
    and its byte count wraps above 255 words (2,040 bytes).
13. The free-space check of the arbiter asks for 193 free TX FIFO words rather
    than 192, because it is registered. This is one word more conservative
    than the specification.
14. The model takes every frame longer than the cut-through threshold as
    granted early. Cases with aligned long frames are staggered so that this
    holds, and a frame that turns out granted late would be reported as a
    mismatch. The full-length runs do not depend on this: every frame over
    1,280 bytes in them is good and its payload length agrees with its size,
    so its output is the same whenever it is granted
    (`model/tests/test_long_runs.py` reruns each generator with cut-through
    off).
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
20. The full-length runs carry the model's traffic but no receive errors,
    pulled clocks or resets, which stay with the short scenarios. The
    directed worst case (`worst_latency`) measured 19.52 us against the
    19.47 us that the latency budget gave. The derivation missed two cycles of
    descriptor delay and ten of the token wait and is corrected to 19.61 us
    (`doc/latency.rst`). The 20 us target is unchanged. The run relies on
    seed 106 for same-cycle eligibility with the last port youngest, and fails
    otherwise. Small cases other than `r8_worst_latency` are untagged and pair
    only frames that leave as they came in.
