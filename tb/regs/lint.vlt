`verilator_config
lint_off -rule UNUSEDPARAM -file "*csid_pkg.sv"
lint_off -rule ZERODLY -file "*tb_*.sv"
lint_off -rule DECLFILENAME -file "*tb_reg_unit.sv"
// Transfer tasks read back words that a test does not look at.
lint_off -rule UNUSEDSIGNAL -file "*tb_reg_unit.sv"
// The cells take DIRECTION from the stepper only if it has that port.
lint_off -rule UNDRIVEN -file "*tb_delay_stepper.sv" -match "*delay_direction*"
