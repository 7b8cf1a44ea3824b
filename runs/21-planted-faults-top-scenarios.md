# Run 21: planted faults against the top-level scenarios

The scenarios `flash_refusals`, `reload_during_erase`, `table_after_reset`,
`mdio`, `watchdog` and `watchdog_kicks` passed but had never been seen to fail.
One fault for each was chosen by hand in the logic that the scenario exercises
and listed in `mutants/top.tsv`, with the check `top-<scenario>`. For each row,
`mutants/run.sh mutants/top.tsv` copies the tracked tree to
`build/mutants_top/<id>`, plants the fault, builds both testbench binaries in
the copy with `make -C tb/top -j2 build` and then runs that one scenario with
`make -C tb/top scenario SCENARIO=<name>`. Anything but PASS counts as caught,
and a copy that does not build fails the run. The scrubber fault needed a new
operator, `constant-minus-one`. It is not in the list that `draw` picks from, so
later draws of the CI table are unchanged.

The copy without a fault passed all six scenarios with the same target first
(build 111 s, scenarios 8 to 29 s). Then `make mutants-top` at commit 3e01cdb,
with the new table and target in the working tree, caught all six in 12 min
0 s:

| Fault | Line | Fault planted | Scenario | Result |
|---|---|---|---|---|
| T01 | rtl/regs/reg_flash.sv:68 | unlisted opcodes allowed (`default: allowed = 1'b1`) | flash_refusals | caught, C7, 60 and 01 not refused and reached the flash |
| T02 | rtl/regs/reg_flash.sv:307 | reload pulse without a status poll (`&&` to `\|\|`) | reload_during_erase | caught, RELOAD_N fell 166,840 ns before the erase ended |
| T03 | rtl/match/locator_match.sv:179 | scrub stops at entry 4094 (`12'hFFF` to `12'hFFE`) | table_after_reset | caught, entry 4095 still holds its value from before the reset |
| T04 | rtl/regs/reg_mdio.sv:70 | read data taken from bit 49 (`7'd48` to `7'd49`) | mdio | caught, reads 25c3 and 34d2 instead of a5c3 and b4d2 |
| T05 | rtl/regs/reg_unit.sv:342 | expiry never requests a reload (`1'b1` to `1'b0`) | watchdog | caught, the watchdog never drove RELOAD_N |
| T06 | rtl/regs/reg_unit.sv:339 | only a wrong key kicks (`==` to `!=`) | watchdog_kicks | caught, RELOAD_N fell at 144 us while kicked |

```
T03: caught by top-table_after_reset, build 103 s, scenario 13 s
T06: caught by top-watchdog_kicks, build 114 s, scenario 31 s
mutants: 6 caught, 0 not caught, 0 not built
```

None of the six is equivalent, so `mutants/equivalent.tsv` is unchanged. Each
build took 93 to 114 s and each scenario 4 to 31 s, while six nextpnr runs and a
coverage run shared the 15 cores. `make mutants` on the unchanged CI table
still passed in 1 min 1 s (M02 to M06 caught, M01 equivalent).

Two weak spots showed. `flash_refusals` never addresses the jump sector. A
copy with `JUMP_BASE` set to `FLASH_BYTES` in `reg_flash.sv`, which leaves the
jump sector open, passed `flash_refusals`, and failed the `flash` test of the
register unit testbench (`flash 20 at fff000 not refused`). The scenario table
in doc/verification.rst no longer claims the jump sector for it. In
`table_after_reset`, T03 is caught only because the first access to meet
`table_ready` was a data write (2 accesses refused, 1 of them a table
command). Had it been the table command, that command would have stored zero
in entry 4095 itself and hidden a scrub that stops short. This follows from
the scenario's code and was not shown by a run.

A copy with `&&` to `||` in the kick condition was caught by `watchdog_kicks`
as well (`the watchdog never fired after the kicks stopped`). A wrong key
written to the production image is tried only in the register unit
testbench. The full CI and `make sim` were not run on the working tree.
