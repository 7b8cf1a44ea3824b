// Reset that asserts asynchronously and releases on the clock of its domain.
module reset_release #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic request,          // asynchronous, active high
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  // The device powers the chain up at zero, in reset, which simulation must
  // copy because the request can be asserted from time zero without an edge.
  initial chain = '0;

  always_ff @(posedge clk or posedge request) begin
    if (request) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule
