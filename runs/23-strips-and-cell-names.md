# Run 23: the middle half in four strips, and pipe cells under port names

Netlist: the synthesis of run 18 (flattened before mapping, 32,465 LUT4,
commit 0e77dee for the flow). Machine shared by up to 13 nextpnr runs.

## Where the middle-half placements stood

A placed netlist of run 19 (seed 22, whole middle half) showed the cause of
the congestion more plainly than its router2 map: LUT sites by blocks of 8
columns and 12 rows were full (the block's whole capacity, 704 of 768 with
its block-RAM row) over columns 32 to 55 from row 24 to row 72, while
columns 64 to 87 held 35 to 60 %. Pipe A's engine and patch, pipe B's patch
and shifter and both buffers' logic all lay in the left half. The heap
placer's log shows the cost of its legaliser: each pass moved the spread
solution of about 350,000 (wire length) to a legal one of 500,000 to
715,000, and the refinement ended at 367,000 against 262,000 for the static
placer of the release flow.

## FLOORPLAN=strips, seeds 1 to 6

Each pipe's units follow its data flow across four strips of 16 columns:
pipe A's port buffers, arbiter and walker in columns 32 to 47, its match in
48 to 63, its engine in 64 to 79 and its patch, shifter and egress in 80 to
95; pipe B the other way. The register, statistics and reset logic is held
to the front-port side.

```
floorplan: 15920 cells in strip_1
floorplan: 14376 cells in strip_2
floorplan: 13969 cells in strip_3
floorplan: 16212 cells in strip_4
```

| Seed | pipe_clk estimate | LUT sites taken, columns 32-39 ... 88-95 | Router |
|---|---|---|---|
| 1 | 62.6 MHz | 97 76 69 58 74 48 84 91 % | routed in 2,724 s |
| 2 | 65.4 MHz | 96 78 73 52 76 45 86 88 % | 20,371 arcs left after 4,307 s |
| 3 | 62.4 MHz | 97 77 64 61 62 59 80 96 % | routed in 3,670 s |
| 4 | 65.9 MHz | 94 78 68 56 69 52 81 94 % | stopped, 170,639 arcs left after 3,082 s |
| 5 | 62.5 MHz | 98 75 67 59 73 48 93 81 % | 28,863 arcs left after 4,142 s |
| 6 | 63.6 MHz | 95 78 71 58 79 41 84 90 % | stopped, 77,498 arcs left after 3,785 s |

Seeds 1 and 3 are the first middle-half seeds to route since run 15, in
under an hour of routing. Both met every clock but the pipe clock:

```
seed 1: pipe_clk 85.84 MHz (FAIL at 87.50), tx_clk 147.65, rx 144.03 to 166.31, clk25 100.42 MHz
seed 3: pipe_clk 84.88 MHz (FAIL at 87.50), tx_clk 153.37, rx 143.82 to 159.69, clk25 100.19 MHz
globals: 11 routed, pass (both seeds)
```

Seeds 7 to 12 ran with the same flow from 02:07 and were stopped at 02:53
with 33,000 to 129,000 arcs left after 1,400 to 1,600 s, once the cause
below was found.

## The longest path: walker logic beside the front ports

The pipe-clock path of both seeds starts and ends in pipe B's walker at
column 80 to 85, but runs through five LUTs at columns 30 and 31:

```
routing  3.37  5.64 Net pipe_b.walker.second_tag_..._Z[3] (84,29) -> (31,15)
         Sink g_port[0].tx.fifo.sync_read_gray.rst_n_LUT4_C_1_Z_..._LUT4_Z_1.D
...
routing  2.58 11.65 Net g_port[0].tx.fifo.sync_read_gray.rst_n_..._LUT4_C_Z (31,13) -> (80,6)
         Sink pipe_b.walker.slm1_container_TRELLIS_FF_Q_78.CE
```

The cells at column 31 are walker logic (their source attribute is
`rtl/walker/header_walker.sv`), but synthesis flattened the design before
mapping and then named each unnamed cell after a net that reached it. These
took the name of the pipe reset as the transmit FIFO of port 0 sees it, so
the floorplan held them in the front-port region. Counted by source
attribute on a placed netlist of seed 1 (placement only, same flow): 195
flops and 20 carry cells from pipe sources carried port or statistics
names, and cells named after a pipe came from the statistics unit (1,036
flops, 1,008 carry cells), the receive FIFOs (94 flops) and the top level
(1 flop), besides 239 `bus_stage` flops that the pipe units instantiate.
So about 2,100 statistics and FIFO cells were held in the middle as pipe
cells, and 215 pipe cells were held beside the banks. The floorplan check,
which goes by name, passed seeds 1 and 3 (`floorplan: pass`) although these
cells lay outside the middle.

Two changes follow (commits 67cdadd and f9868c3):

- Synthesis reads the design with its hierarchy
  (`read_slang --best-effort-hierarchy`), maps each module on its own
  (`synth_ecp5 -noflatten`) and flattens after mapping. Every cell's name then
  starts with its instance path: no cell from a pipe source has another name.
  Nothing is shared across module boundaries any more, so the netlist grows
  from 32,465 to 35,273 LUT4 (the pipes hold 29,836 LUT sites of it).
- `flow/check_floorplan.py` fails any cell whose source is in `rtl/pipe`,
  `walker`, `match`, `engine` or `shifter` and whose name is not a pipe's. It
  rejects the routed seed 1 above (215 such cells) and a hand-written case
  (`tests/cases/pins/floorplan_pipe_source_misnamed`).

With the walker's logic now named as the walker's, the walker moves into the
strip of its match, which leaves the strips at 65, 72, 72 and 65 % of their
LUT sites from pipe logic (run 24).

## Trials that were dropped

- The annealing placer (`make full PLACE=sa`, seeds 1 to 4 of the whole middle
  and 1 to 2 of the strips) starts from a random placement. After 50
  iterations (about 25 minutes) the whole-middle seeds stood at a wire length
  of 4.6 million against 0.37 million for the heap placer, falling by about
  1 % an iteration; the strip seeds had not finished their initial placement
  (75,000 of 80,833 cells) after 15 minutes. All six were stopped.
- A density-smoothing step before routing (a pre-route script that moved
  logic LUTs with their flops from tiles whose 5-by-5 neighbourhood was over
  86 % full to tiles under 74 %) moved 1,895 LUTs of the run-19 seed-22
  placement in 13 minutes and left the densest neighbourhood at 100 %: the
  middle of that placement was about 80 % full on average, so there was no
  room to smooth into. The script was not kept.
