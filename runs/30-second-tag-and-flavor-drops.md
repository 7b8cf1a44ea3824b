# Run 30: second VLAN tag and drops per flavor, sizes and seeds 1 to 4

The walker now takes an outer tag of 0x8100 or 0x88A8 and an inner 0x8100,
the engine and the patch take every position from the tag count, and each
pipe counts the frames that it drops under NEXT-C-SID and under
REPLACE-C-SID, decoded in the statistics unit from one outcome per frame
(commit 75df4a2). This record holds the unit sizes before and after, the
faults that the new tests found, and `make -j4 full` on the final RTL.

## Sizes

`make sizes` (cells by instance of the synthesized image) and `make ooc
UNIT=<unit> FREQ=117` (seed 1), each in a copy of the tree with its own build
folder, with the release synthesis settings. The figures before are those of
run 29.

The first build (commit 75df4a2) compared the frame length with
`l3_offset + 46` for the padding limit in the engine and the patch, which
maps to carry chains:

| Instance | Release 1.0 | 75df4a2 | Growth |
|---|---|---|---|
| pipe_a walker + engine + patch | 5,226 | 5,274 | +48 |
| pipe_b walker + engine + patch | 5,175 | 5,294 | +119 |
| stats | 2,490 | 2,571 | +81 |

Pipe B missed the bar of 117 by 2. Its patch instance had been 50 smaller
than pipe A's in release 1.0 with the same RTL, so most of the gap was
synthesis scatter, but the bar is read from the figures. Commit 06c342e
tests the padding limit as a case on the tag count with three constant
compares, which stay in soft logic, and derives the patch's tag count from
`l3_offset` for the late DA window as well:

The table gives the netlist of the seeds below (commit 8042d24), which adds
the tag count of a runt's record to the walker (2 LUT4 more than at 06c342e,
where the sums were 53 and 107):

| Instance | Release 1.0 | 8042d24 | Growth | Bar |
|---|---|---|---|---|
| pipe_a.walker | 1,175 | 1,198 | +23 | |
| pipe_a.engine | 2,506 | 2,521 | +15 | |
| pipe_a.patch | 1,545 | 1,562 | +17 | |
| pipe A tag stack | | | +55 | 117 |
| pipe_b.walker | 1,175 | 1,198 | +23 | |
| pipe_b.engine | 2,505 | 2,519 | +14 | |
| pipe_b.patch | 1,495 | 1,567 | +72 | |
| pipe B tag stack | | | +109 | 117 |
| stats | 2,490 | 2,571 | +81 | 249 |
| pipe_a.matcher (not changed) | 3,107 | 3,096 | -11 | |
| pipe_b.matcher (not changed) | 3,119 | 3,120 | +1 | |

All figures are LUT4 + 2 x CCU2C. Every other instance is the same as in
release 1.0.

Out of context:

| Unit | Release 1.0 | Now | Growth | Fmax now |
|---|---|---|---|---|
| header_walker, TRELLIS_COMB | 1,201 | 1,221 | +20 | 176.80 MHz |
| csid_engine, TRELLIS_COMB | 3,317 | 3,338 | +21 | 147.34 MHz |
| header_patch, TRELLIS_COMB | 2,080 | 2,075 | -5 | 126.90 MHz |
| tag stack, TRELLIS_COMB | | | +36 (bar 120) | |
| statistics, TRELLIS_COMB | 2,973 | 3,078 | +105 (bar 297) | 134.35 MHz |

The patch figure nets out the counter decode that moved to the statistics
unit. A patch built with the outcome but without the tag stack (the tag count
held at zero) is 1,527 LUT4 + 2 x CCU2C and 2,071 TRELLIS_COMB, so the tag
stack alone adds 8 and 4 to the patch, and 45 TRELLIS_COMB to the three units.
The walker is from commit 8042d24, the engine and patch from 06c342e, whose
engine and patch are final, and the statistics unit from 75df4a2.

## Faults found by the new tests

- The walker testbench, whose expectations come from the model and not from
  the RTL, sent runts that end inside the outer tag. The record said no tag where the model
  says one, because the one-tag lane flag is set only in the third data beat.
  Commit 8042d24 takes the record's tag count from the tag flags. Such runts
  cannot reach the walker in the image, since the port buffer rewinds length
  errors.
- The statistics test `clear_read` reads the last counter during a clear
  sweep. That counter was cleared 124 cycles after the clear write, against
  the 123 that the interface stated. The sweep starts two cycles after the
  write (input register and registered request), and the read takes one
  cycle of the round, so the bound from the write is 2 + 121 + 1 = 124. The
  interface now states the start and both bounds, and the testbench derives
  them. Release 1.0 stated 119 for 118 counters where the same arithmetic
  gives 120.
- The planted fault M09 had been listed as equivalent on the belief that it
  flips lane2's reset value. Its anchor is the clear at every descriptor, and
  the walker testbench catches it.

## Tests

| Command | Result | Tree |
|---|---|---|
| `make -C tb/unit all` | 4 passed, 0 failed | 8042d24 |
| `make -C tb/regs all` | 19 passed, 0 failed (8 statistics tests) | bff6691 |
| `make -C tb/pipe all` | 61 passed, 0 failed | 4a6d89d |
| `make -C tb/top sim` | 53 passed, 0 failed, 8 min 50 s | bff6691 with the testbench of 6fc0c98 |
| `make -C tb/top sim-full` | 30 passed, 0 failed, 20 min 29 s | the same |
| `make mutants` | M02 to M12 caught, M01 equivalent, 3 min 40 s | b0822dd |

Full-length runs, worst latency of a frame of 1,518 bytes or more on the
receive pins, split by its VLAN tags:

| Run | Sent / checked | Worst | No tag | One tag | Two tags |
|---|---|---|---|---|---|
| full_min | 24,000 / 21,618 | none of that size | | | |
| full_mixed_drop | 3,200 / 2,641 | 18.285 us (556 frames) | 15.162 (140) | 18.285 (300) | 14.830 (116) |
| full_mixed_forward | 3,200 / 3,200 | 15.932 us (644 frames) | 15.932 (197) | 15.284 (308) | 15.285 (139) |
| full_max | 1,200 / 1,188 | 19.493 us (1,188 frames) | 19.493 (532) | 19.470 (656) | none |
| worst_latency | 8 / 8 | 19.525 us against 19.614 us | 19.525 (8) | | |

`full_max` carries no doubly tagged frames, so the doubly tagged maximum
frames are timed only in the mixed runs, at up to 15.285 us.

## Seeds 1 to 4

`make -j4 full` (FLOORPLAN=strips, seeds 1 to 4) on the RTL of commit 8042d24,
started at 23:21 UTC with the previous folder's netlist stale, so synthesis
ran again. It took 109 minutes, beside the release run of run 31 for most of
that time. Two earlier starts (on 75df4a2 and 06c342e) were stopped when the
RTL changed, before any seed finished.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| pipe_clk | 87.5 | 105.2 | 105.6 | 106.6 | 105.8 |
| tx_clk | 125.0 | 149.9 | 152.9 | 148.8 | 152.6 |
| clk25 | 25.0 | 103.9 | 97.7 | 99.2 | 99.5 |
| rx clocks, lowest | 125.0 | 183.7 | 166.0 | 165.5 | 173.4 |

```
committed seed seed1 and seed2, seed3, seed4 meet every check
hold (nextpnr): no violation reported
crossings: pass, 1152 crossings
pipe cells: 58367 (1152 on pipe carry chains under other names), outside columns 32 to 95: 0
```

The packed netlist has 46,879 TRELLIS_COMB (46,628 in release 1.0), 36,614
flops (44 more) and the same 119 block RAMs, 11 global clocks and 115 I/O.
The hold estimate's worst slack is 0.090 ns on seeds 1 and 3, 0.273 ns on
seed 2 and 0.277 ns on seed 4. The 40 Gray buses are within 1.65 ns of their
8 ns bound. Every crossing class is within its LUT allowance and bound, with
the same 1,152 crossings as in release 1.0 (per class in the README). The
pipe clock is 0.4 to 12 MHz faster than in release 1.0 on every seed, for no
cause that was looked into.

## Not run

The seeds 31 to 40 of run 24 and `make mutants-top` were not rerun. The
doubly tagged maximum frames are not in `full_max` (README, known issue 16).
