# Run 05: the port floorplan on the two failing seeds

This run placed and routed the netlist of run 04 (commit 73d83b9, without the
receive-enable change) again on seeds 1 and 4, the two seeds that missed, with
`flow/floorplan.py` as nextpnr's pre-place script. The script keeps each
port's MAC, TX FIFO and receive reset within 36 columns of its bank (6,045
cells on the left, 5,802 on the right) and leaves the pipes and the receive
FIFOs free. Both runs legalised normally and took about 30 minutes.

| Clock (target MHz) | Seed 1, run 04 | Seed 1, floorplan | Seed 4, run 04 | Seed 4, floorplan |
|---|---|---|---|---|
| pipe_clk (87.5) | 98.47 | 91.31 | 97.51 | 90.27 |
| tx_clk (125) | 158.25 | 162.55 | **112.55** | 154.94 |
| rx 0 to 7 (125) | **102.21** to 150.83 | 139.24 to 159.03 | 138.89 to 152.30 | 129.23 to 153.78 |
| clk25 (25) | 104.12 | 107.07 | 103.06 | 108.83 |
| hold, worst estimate | | +0.277 ns | +0.090 ns | +0.256 ns |
| Gray buses, tightest of 8 ns | | 1.64 ns | | 1.81 ns |

Both seeds now meet every clock. The pipe lost 6 to 7 MHz of margin and still
clears 87.5 MHz by 3 MHz or more. The floorplan became part of the release
flow at commit 386acd9. This run was made outside the make flow, with the
flow's nextpnr options and checks, so it does not count as a release run.

`runs/placement.png` shows seed 1 of this run, one pixel block per tile: pipe
A red, pipe B blue, ports 0 to 3 orange (receive light, transmit dark), ports 4
to 7 teal (receive light, transmit dark), statistics green, register unit
purple, other cells grey.
