// Local copy of the injection register and the shared decode for the port buffers.
module buffer_inject
  import csid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  inject_t     inject,
  input  logic [31:0] cycle_count,
  output inject_t     inject_local,
  output logic [71:0] inject_mask,
  output logic [6:0]  cycle_check       // header check bits of cycle_count as an age
);

  // BUFFER MASK
  // Data, framing and parity bits of the buffer word, or one or two header
  // bits, which share the same RAM bit positions.
  logic [71:0] mask;

  always_comb begin
    mask = '0;
    if (inject.point == POINT_BUFFER)
      case (inject.kind)
        KIND_DATA:        mask[7'(inject.bit_number)] = 1'b1;
        KIND_SOP:         mask[71] = 1'b1;
        KIND_EOP:         mask[70] = 1'b1;
        KIND_EMPTY:       mask[67] = 1'b1;
        KIND_ERR:         mask[66] = 1'b1;
        KIND_PARITY_ODD:  mask[65] = 1'b1;
        KIND_PARITY_EVEN: mask[64] = 1'b1;
        default: ;
      endcase
    else if (inject.point == POINT_HEADER && (inject.kind == KIND_HEADER_ONE || inject.kind == KIND_HEADER_TWO)) begin
      mask[7'(inject.bit_number)] = 1'b1;
      if (inject.kind == KIND_HEADER_TWO)
        mask[7'(inject.bit_number) + 7'd1] = 1'b1;
    end
  end

  // LOCAL REGISTERS
  // The register unit sits at the far end of the middle half, so every
  // injecting unit at this end takes the register one cycle late from here.
  // The age's check bits are made for the count of the next cycle, so that
  // they stay aligned with cycle_count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_local <= '0;
      inject_mask  <= '0;
      cycle_check  <= '0;
    end else begin
      inject_local <= inject;
      inject_mask  <= mask;
      cycle_check  <= header_check({cycle_count + 32'd1, 11'd0});
    end
  end

endmodule
