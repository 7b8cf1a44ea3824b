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
| 1 | 872 s | still routing when stopped | | | | |
| 2 | 988 s | still routing when stopped | | | | |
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
tiles). The run had not finished routing when the session ended, so its
routed figures are not known.
