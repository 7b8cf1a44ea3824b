# Run 03: a region floorplan with the static placer

Seed 2 of run 02 missed tx_clk and one receive clock on routing, with the
port logic spread away from its bank. This run tried the regions of
`flow/floorplan.py` on the same netlist and seed: ports 0 to 3 in columns 1 to
27, ports 4 to 7 in columns 99 to 125, pipe A in columns 28 to 80 and pipe B in
columns 46 to 98 (the middle half of the die, with each pipe's port buffers on
its ingress side).

The static placer spread the cells (overlap down to COMB 9.8 %, FF 4.8 %) and
then stayed in strict legalisation of 52,502 cells for more than 20 minutes
without progress, so it was stopped.

```
Info: overlap: COMB=9.8%, FF=4.8%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 52502 cells...
```

No timing figure came out of this run. The floorplan is not used by the flow,
and the release runs (run 04) are unconstrained. Whether the regions legalise
with the heap or simulated-annealing placer was not tried.
