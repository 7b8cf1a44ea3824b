// Behavioural model of the ECP5 IDDRX1F for simulation.
`timescale 1ns / 1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  // Setup and hold come from the speed-grade 8 timing database. The image
  // uses the cell only on the receive pins, so it also carries two figures of
  // the RGMII receive budget: the assumed RXC insertion of the primary network
  // and the pad-to-IOLOGIC routing of the data. Neither is a real delay in the
  // model. Each sample is taken INSERTION_NS after the SCLK edge from a short
  // history of D, and judged a full edge later, when its hold time has passed.
  // Moving the clock in the model would add two events per edge on every
  // receive clock, which slows the top-level testbench for no other gain.
  localparam real SETUP_NS     = 0.305;
  localparam real HOLD_NS      = 0.197;
  localparam real INSERTION_NS = 1.6;
  localparam real ROUTING_NS   = 0.15;
  localparam      HISTORY      = 8;

  realtime   rise_time;
  realtime   fall_time;
  reg [31:0] noise;
  integer    violations;                   // periods with a sample replaced by noise

  // Latest changes of D
  realtime   changes [0:HISTORY-1];
  reg        values [0:HISTORY-1];
  integer    newest;
  integer    k;

  // Configuration clears the cell, as GSR does in the device.
  initial begin
    rise_time = -100.0;
    fall_time = -100.0;
    Q0 = 1'b0;
    Q1 = 1'b0;
    noise = 32'h6A09_E667;
    violations = 0;
    newest = 0;
    for (k = 0; k < HISTORY; k = k + 1) begin
      changes[k] = -1000.0;
      values[k] = 1'b0;
    end
  end

  always @(D) begin
    newest = (newest + 1) % HISTORY;
    changes[newest] = $realtime;
    values[newest] = D;
  end

  // Value of D at the cell at the capture instant, and bit 1 set when D moved
  // inside the setup and hold window or the history does not reach back to it.
  function [1:0] sample(input realtime edge_time);
    realtime instant;
    realtime latest;
    integer  i;
    begin
      instant = edge_time + INSERTION_NS - ROUTING_NS;
      if (changes[newest] <= instant - SETUP_NS)
        sample = {1'b0, values[newest]};
      else begin
        sample = {changes[(newest + 1) % HISTORY] > instant - SETUP_NS, 1'b0};
        latest = -2000.0;
        for (i = 0; i < HISTORY; i = i + 1) begin
          if (changes[i] > instant - SETUP_NS && changes[i] <= instant + HOLD_NS)
            sample[1] = 1'b1;
          if (changes[i] <= instant && changes[i] > latest) begin
            latest = changes[i];
            sample[0] = values[i];
          end
        end
      end
    end
  endfunction

  // CAPTURE
  // Both samples of one SCLK period leave together on the next rising edge.
  // A violated sample leaves as noise from a free-running LFSR.
  reg [1:0] rise_judged;
  reg [1:0] fall_judged;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      // verilator lint_off BLKSEQ
      rise_judged = sample(rise_time);
      fall_judged = sample(fall_time);
      // verilator lint_on BLKSEQ
      Q0 <= rise_judged[1] ? noise[0] : rise_judged[0];
      Q1 <= fall_judged[1] ? noise[1] : fall_judged[0];
      if (rise_judged[1] || fall_judged[1])
        violations <= violations + 1;
      noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      rise_time <= $realtime;
    end
  end

  always @(negedge SCLK)
    fall_time <= $realtime;

endmodule
