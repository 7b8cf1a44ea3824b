// Simulation model of the ECP5 DELAYF input delay with the step rules of the vendor library.
`timescale 1ns / 1ps

module DELAYF #(
  parameter      DEL_MODE    = "USER_DEFINED",
  parameter      DEL_VALUE   = 0,
  parameter      LAG         = 1,    // 1: a step takes the DIRECTION latched at the fall before
  parameter real MIN_MOVE_NS = 0.0   // shorter MOVE high pulses are ignored
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output reg CFLAG
);

  // 25 ps a tap in USER_DEFINED mode. The 1 ns of the factory modes is an assumed figure.
  localparam real TAP_NS   = 0.025;
  localparam      LAST_TAP = 127;

  integer  tap;
  reg      tap_known;
  reg      direction_latch;           // 0 adds delay
  reg      last_move;
  realtime move_rose;
  integer  lag;
  real     min_move_ns;
  integer  plusarg;

  function automatic flag_at(input integer at, input reg latch);
    flag_at = (at == LAST_TAP && latch === 1'b0) || (at == 0 && latch === 1'b1);
  endfunction

  // SETTINGS
  initial begin
    lag         = LAG;
    min_move_ns = MIN_MOVE_NS;
    if ($value$plusargs("delayf_lag=%d", plusarg))
      lag = plusarg;
    if ($value$plusargs("delayf_min_move_ns=%d", plusarg))
      min_move_ns = plusarg;

    tap             = DEL_VALUE;
    tap_known       = 1'b1;
    direction_latch = 1'b0;
    last_move       = 1'b0;
    move_rose       = 0.0;
    Z               = 1'b0;
    CFLAG           = flag_at(DEL_VALUE, 1'b0);
  end

  // LOADN, MOVE AND THE DIRECTION LATCH
  // Only a clean fall from 1 to 0 is a step. A MOVE that is unknown while the cell listens
  // may or may not have stepped it, so the tap becomes unknown, and so does a step whose
  // direction is unknown.
  always @(LOADN or MOVE) begin : control
    reg direction_used;

    if (MOVE === 1'b1 && last_move !== 1'b1)
      move_rose = $realtime;

    if (LOADN === 1'b0) begin
      tap             = DEL_VALUE;
      tap_known       = 1'b1;
      direction_latch = 1'b0;
      CFLAG           = flag_at(tap, direction_latch);
    end else if (LOADN !== 1'b1) begin
      tap_known = 1'b0;
      CFLAG     = 1'bx;
    end else if (CFLAG === 1'b1) begin
      // MOVE is gated off while the flag is set
    end else if (MOVE === 1'b0 && last_move === 1'b1) begin
      if ($realtime - move_rose >= min_move_ns) begin
        if (lag != 0) begin
          direction_used  = direction_latch;
          direction_latch = DIRECTION;
        end else begin
          direction_latch = DIRECTION;
          direction_used  = direction_latch;
        end

        if (direction_used === 1'b0) begin
          if (tap < LAST_TAP) tap = tap + 1;
        end else if (direction_used === 1'b1) begin
          if (tap > 0) tap = tap - 1;
        end else
          tap_known = 1'b0;
        CFLAG = tap_known ? flag_at(tap, direction_latch) : 1'bx;
      end
    end else if (MOVE !== 1'b0 && MOVE !== 1'b1) begin
      tap_known = 1'b0;
      CFLAG     = 1'bx;
    end

    last_move = MOVE;
  end

  // DATA PATH
  always @(A)
    if (!tap_known)
      Z <= 1'bx;
    else
      fork
        arrive(A, (DEL_MODE == "USER_DEFINED") ? tap * TAP_NS : 1.0);
      join_none

  // Every change of A arrives, however close to the one before, so the delay is a transport
  // delay. A zero wait is skipped because the top-level bench aborts on a #0 at run time.
  task automatic arrive(input value, input real wait_ns);
    begin
      /* verilator lint_off ZERODLY */
      if (wait_ns > 0.0)
        #(wait_ns);
      /* verilator lint_on ZERODLY */
      Z = value;
    end
  endtask

endmodule
