// Reset with asynchronous assertion and release synchronized to clk.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  // The device powers the chain up at zero, in reset, which simulation must
  // copy because the request can be asserted from time zero without an edge.
  initial chain = '0;

  // Keep every instance apart, so that synthesis never merges the synchronizers of
  // different ports into one flop whose fan-out then spans the die.
  (* keep *)
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule
