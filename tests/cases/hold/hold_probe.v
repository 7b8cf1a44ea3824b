// Two flops, one of them on a clock delayed through eight LUTs, to probe nextpnr's hold analysis.
module hold_probe (
  input  clk,
  input  d,
  output q
);
  wire [8:0] chain;
  assign chain[0] = clk;

  genvar i;
  for (i = 0; i < 8; i = i + 1) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
  end

  // With LATE_CAPTURE the capturing flop sees the delayed edge, which is a real hold hazard.
  // Without it the launching flop sees the delayed edge, which is safe for hold.
`ifdef LATE_CAPTURE
  wire launch_clk  = clk;
  wire capture_clk = chain[8];
`else
  wire launch_clk  = chain[8];
  wire capture_clk = clk;
`endif

  reg launch, capture;
  always @(posedge launch_clk) launch <= d;
  always @(posedge capture_clk) capture <= launch;
  assign q = capture;
endmodule
