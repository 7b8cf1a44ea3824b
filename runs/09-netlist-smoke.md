# Run 09: the smoke test on the synthesized netlist

The smoke test (`tb/top/smoke_tb.sv`) releases the card reset, waits out the
power-on count and the PLL lock filters, reads the ID register over SPI and
checks every control output on each clk25 edge. It ran on the netlist of
run 06 (commit 386acd9), written by yosys from the synthesized JSON, with
yosys's installed ECP5 simulation library.

| Simulator | Outcome |
|---|---|
| Icarus 13, four-state | `ivl` still compiling the 47 MB netlist after 28 minutes, stopped |
| Verilator 5.046, two-state, `--output-split 20000 -CFLAGS -O0`, 8 build jobs | built in 5 min 48 s, ran 85 us in 17 s |

```
SMOKE PASS: no unknown control output from 62000 ns after reset to 85100 ns, ID c51d0008
- Verilator: $finish at 85us; walltime 17.347 s; speed 4.906 us/s
```

The netlist reads the ID back correctly, so the synthesized image comes out of
reset and answers on its register bus. Verilator has no unknown state, so the
unknown check is meaningful only in the four-state run of the elaborated RTL
in Icarus, which passes (`make smoke`). `make smoke-netlist` now uses
Verilator with the options above.
