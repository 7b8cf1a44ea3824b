// Behavioural model of the ECP5 DELAYF adjustable input delay for simulation.
`timescale 1ns / 1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output reg CFLAG
);

  // Assumed figures, not datasheet values: 25 ps per tap in USER_DEFINED mode and
  // 1 ns for the factory modes that centre data on SCLK. A MOVE rising edge takes one
  // step, up with DIRECTION low and down with it high. CFLAG is set while the tap sits
  // at the end of the range that the last step moved towards. A step with DIRECTION
  // unknown leaves the tap unknown, and the output follows as X.
  localparam real TAP_NS = 0.025;
  localparam LAST_TAP = 127;

  integer tap;
  real    delay_ns;

  initial begin
    Z     = 1'b0;
    CFLAG = 1'b0;
    tap   = DEL_VALUE;
  end

  always @(negedge LOADN or posedge MOVE)
    if (LOADN !== 1'b1) begin
      tap   <= DEL_VALUE;
      CFLAG <= 1'b0;
    end else if (DIRECTION === 1'b0) begin
      tap   <= tap < LAST_TAP ? tap + 1 : LAST_TAP;
      CFLAG <= (tap >= LAST_TAP - 1);
    end else if (DIRECTION === 1'b1) begin
      tap   <= tap > 0 ? tap - 1 : 0;
      CFLAG <= (tap <= 1);
    end else begin
      tap   <= 'bx;
      CFLAG <= 1'bx;
    end

  always @(A)
    if (CFLAG === 1'bx)
      Z <= 1'bx;
    else begin
      delay_ns = (DEL_MODE == "USER_DEFINED") ? tap * TAP_NS : 1.0;
      fork
        arrive(A, delay_ns);
      join_none
    end

  // Transport delay: every change of A arrives, however close to the one before.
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
