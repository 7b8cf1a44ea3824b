# Run 41: port-buffer and delay-line RAMs without the synthesis bypass

Trial of `make -j4 full` (seeds 1 to 4, strips floorplan, heap placer) on the
netlist of commit ed881e1's RTL, synthesized from the working tree before that
commit; the RTL then changed only inside `ifndef SYNTHESIS` and in comments
(the cell counts of the release run's netlist are the same).

## Cause

Seed 1 of run 40 missed the pipe clock (85.80 MHz). Its critical path ran
from pipe A's arbiter grant at (40,84) through the read logic of port
buffer 0 at row 5, to a LUT at (39,57) and back to row 6:

```
routing  3.93  4.33 Net pipe_a.grant[0] (40,84) -> (41,5)
routing  2.86  8.63 Net pipe_a.buffers[0].buffer.read_enable_LUT4_Z_D[1] (40,4) -> (39,57)
routing  2.84 11.65 Net pipe_a.buffers[0].buffer.read_enable (39,57) -> (40,6)
         Sink pipe_a.buffers[0].buffer.memory.0.0_DOB0_TRELLIS_FF_Q.CE
1.12 ns logic, 10.54 ns routing
```

The sink is a fabric flop after the RAM's data output. In run 40's netlist
each port buffer had 146 flops and 191 LUTs named after its RAM's data pins
(`memory.0.0_DIA0_TRELLIS_FF_Q`, `..._DOB0_TRELLIS_FF_Q`) and each walker 152
flops and 77 LUTs. Yosys's memory mapping builds them to keep the old word on
a read of the word written in the same cycle, which the DP16KD does not
promise across its two ports: it delays each write one cycle and bypasses
reads of the delayed word. Neither memory uses such a read: the port buffer's
only one is an underrun, whose beat is replaced by the close beat, and the
walker's read address trails its write address by 41. The memories now carry
`no_rw_check`, as the format table and the counter RAM already did, and an
assertion in each fails a simulation that uses such a read.

## Size

`flow/instance_sizes.py`, run 40's netlist against this one:

| Instance | LUT4 + 2 x CCU2C | TRELLIS_FF |
|---|---|---|
| each port buffer | 902 -> 846 | 698 -> 541 |
| each walker | 1,200 -> 1,186 | 1,481 -> 1,327 |
| whole image | 43,902 -> 43,424 | 40,898 -> 39,334 |

Out of context, seed 1 at 117 MHz: `port_buffer` 156.8 MHz (153.4 before),
`header_walker` 162.3 MHz (176.8 before; its critical path is in the tag
decode, not at the RAM).

## Results

| Seed | HeAP | placement estimate | pipe_clk | tx_clk | slowest rx_clk | clk25 | hold estimate | pipe to rx reset | verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 272 s | 81.50 | 109.53 | 162.31 | 179.5 | 92.66 | 0.140 ns | 6.17 of 8.0 ns | pass |
| 2 | 392 s | 81.50 | 102.62 | 144.68 | 173.4 | 96.03 | 0.140 ns | 5.38 of 8.0 ns | pass |
| 3 | 373 s | 77.96 | 104.72 | 153.82 | 183.5 | 100.69 | 0.090 ns | 5.33 of 8.0 ns | pass |
| 4 | 816 s | 81.09 | 105.30 | 153.99 | 162.2 | 93.85 | 0.090 ns | 5.80 of 8.0 ns | pass |

Seed 1 placed in 272 s against 3,094 s in run 40, and its placement
estimate of the pipe clock was 81.50 MHz against 63.22. Routing took 1,494 to
2,686 s. Every seed has 1,658 crossings, 50 Gray buses, 11 routed global
networks, no pipe cell outside columns 32 to 95 besides the 32 counter RAMs,
and 49,937 TRELLIS_COMB, 39,334 FF and 151 DP16KD. Seed 1's critical path
is now in pipe A's header patch (frame length to the final cause).

## Checks seen to fail

- Port buffer: with the write pointer as the streaming read address (CI row
  M22), the pipe bench on `passthrough_mixed` stops with "port_buffer: read
  of word 128 uses the write of the same cycle" (pipe 0) and "read of word
  35" (pipe 1).
- Walker: with the read address reset to the write address in a copy of the
  tree, the walker's unit bench stops at 45 ns with "header_walker: delay
  line reads the word it writes, 0".

## Probe

Counters added to a copy of the port buffer over all 86 runs of the pipe
bench: 38 header reads in a grant cycle, 1,128 heads taken from the commit,
no header read while idle, and no read of the word being written. The
assertion therefore has not met the one read it allows, and the idle header
read is not reached by the pipe bench (README, known issues).

`.ci/run` of commit ed881e1 passed all 20 stages in 8 min 59 s beside this
run, M22 caught by the pipe bench in 95 s.
