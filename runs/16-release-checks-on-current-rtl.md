# Run 16: full-length runs and netlist smoke test on the RTL of run 14

`make sim-full SIM_JOBS=10` at commit b944c56 (the RTL of run 14: shared bus
input stage and registered block-table write) repeated the full-length runs of
run 07. It took 9 minutes and passed 20 of 20, with the same figures:

| Run | Frames | Lost | Latency, first DA bit in to out | RFC 1242, last bit in to first bit out |
|---|---|---|---|---|
| full_min | 24,000 (3,000 a port) | 0 | at most 1.761 us | at most 1.253 us |
| full_mixed | 3,200 | 0 | at most 16.441 us | at most 15.933 us |
| full_max (1,518 bytes) | 1,200 (150 a port) | 0 | at most 17.793 us | at most 5.589 us |

```
latency: 1200 frames of 1,518 bytes or more, at most 17.793 us against the 20 us bound
RESULT line_max PASS
20 passed, 0 failed
```

`make smoke-netlist` on the synthesized netlist of the same RTL (after commit
c34ef0d restored its Verilator recipe) built in 5 min 24 s and passed:

```
SMOKE PASS: no unknown control output from 62000 ns after reset to 85100 ns, ID c51d0008
```

Verilator has no unknown state, so this run shows the netlist working, not the
absence of unknowns; the four-state check is the Icarus run on the elaborated
RTL.
