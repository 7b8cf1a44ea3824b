# Run 45: patch in the strip of its engine

`make -j4 full` ran on seeds 1 to 4 in a copy of the tree of commit e805fad
(port buffer made smaller) with the floorplan rule of commit 6bdac45: each
pipe's header patch goes to the strip of its engine, its shifter stays with
its egress.

| Strip | Cells |
|---|---|
| strip_1 | 15,968 |
| strip_2 | 17,142 |
| strip_3 | 17,123 |
| strip_4 | 16,059 |

| Seed | HeAP | Router1 | pipe_clk | tx_clk | clk25 | verdict |
|---|---|---|---|---|---|---|
| 1 | 872 s | stopped at the 4 h limit, 7,459 wires overused | | | | |
| 2 | 988 s | stopped at the 4 h limit, 6,380 wires overused | | | | |
| 3 | 925 s | 9,270 s | 49.20 (fails) | 142.92 | 99.90 | fail |
| 4 | 666 s | 7,999 s | 51.30 (fails) | 146.43 | 96.36 | fail |

Every seed placed, where runs 43 and 44 did not. Routing took six times as
long as in release 1.4. Both routed seeds fail the pipe clock on the same
path:

```
Info:   clk-to-q  0.40  0.40 Source pipe_a.buffers[0].buffer.read_error_TRELLIS_FF_Q.Q
Info:    routing  1.55  1.94 Net pipe_a.buffer_error[0] (41,39) -> (43,59)
Info:                          Sink pipe_a.walker_error_LUT4_D_Z_LUT4_D_Z_CCU2C_B0_COUT_...
```

The path runs from a port buffer's read error through the pipe's sum of
internal errors, which is glue logic of `pipe.sv` and so goes to the pipe's
far strip, and on into the statistics unit in the front-port region. The
injection mask and the age's check bits of commit e805fad were glue logic of
the same kind.

## Fix

Commits 34c88ed and c7ba29e move all of it into units placed with the port
buffers and register it there: the local copy of the injection register, the
buffer mask, the age's check bits, the injection done, the error pulses to
the register unit and the internal-error sum to the statistics. Run 46 takes
that RTL.

# Run 46: integrity reports registered at the buffer end

Seed 4 alone ran on the tree of commit 084d240 (same floorplan as run 45),
with a pre-route script that lists every connection of 50 tiles or more. Its
placement estimate of the pipe clock was 64.37 MHz, against 47 to 49 MHz in
run 45 (HeAP 2,542 s on a loaded machine). Among data nets the longest
connections left are the existing ones: the reset fan-out from the reset
unit, and the port events from pipe B's buffers to the statistics (125
tiles).

Routing took 10,702 s, and the seed routed at 64.82 MHz on the pipe clock
(tx_clk 147.2, clk25 93.9, every receive clock 185.8 or more), so it fails.
The critical path is still the internal-error sum, now inside
`buffers_integrity`, where it was placed with the buffers:

```
Info:   clk-to-q  0.40  0.40 Source pipe_a.buffers[0].buffer.read_error_TRELLIS_FF_Q.Q
Info:    routing  1.42  1.81 Net pipe_a.buffer_error[0] (41,32) -> (39,56)
  ... eight adders of carry chain, 12 logic levels ...
Info: 15.43 ns total
```

The sum of nine terms (four read errors, the walker error and four flushes'
frame counts) was one combinational expression, which synthesis maps to a
chain of eight carry adders. `flow/slack_report.py` (commit 3cfb8d2) lists
every end point of the routed seed: only the two sums fail, by 4.00 and
3.58 ns, and with their cells taken out of the graph the worst end point
has +0.936 ns (a port buffer's read address, 95.8 MHz).

The occupancy after placement, from the repair script:

```
LUT sites taken by columns: 24-31 49%, 32-39 98%, 40-47 83%, 48-55 75%, 56-63 89%,
64-71 70%, 72-79 96%, 80-87 84%, 88-95 99%, 96-103 17%
```

## Fix

Commit 048b25f registers the sum in three stages (the terms, two pair sums
and the count of single errors, the saturated total). The count reaches the
statistics two cycles later, which moves no counter, and the pipe bench
passes 138 of 138. Commit 9522f40 lets the outer strips' logic reach columns
28 and 99, beside the 98 and 99 % full columns, to shorten the routing (run 47).
