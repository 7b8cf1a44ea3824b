// Integrity registers at the port-buffer end of a pipe: the injection register's copy, the shared decode and the error reports.
module buffer_integrity
  import csid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  inject_t     inject,
  input  logic [31:0] cycle_count,
  output inject_t     inject_local,
  output logic [71:0] inject_mask,
  output logic [6:0]  cycle_check,      // header check bits of cycle_count as an age

  // ERRORS AT THIS END, registered towards the register unit and statistics
  input  logic [3:0]  stage_done,
  input  logic [3:0]  buffer_done,
  input  logic        walker_done,
  input  logic [3:0]  rx_fifo_error,
  input  logic [3:0]  buffer_error,
  input  logic [3:0]  header_corrected,
  input  logic [3:0]  header_double,
  input  logic [7:0]  frames_lost [PIPE_PORTS],
  input  logic        walker_error,
  input  logic [2:0]  walker_port,
  output logic        done_out,
  output logic [3:0]  rx_fifo_error_out,
  output logic [3:0]  buffer_error_out,
  output logic [3:0]  header_corrected_out,
  output logic [3:0]  header_double_out,
  output logic        walker_error_out,
  output logic [2:0]  walker_port_out,
  output logic [8:0]  internal_errors   // failed buffer and walker checks and frames lost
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

  // ERROR REPORTS
  // The units' pulses are registered here before they cross the middle half,
  // one cycle late for every point of this end alike. The count of internal
  // errors takes three registered stages, since its terms come from four
  // buffers spread along the strip: the terms, two pair sums of the flushes'
  // frame counts with the count of single errors, and their saturated total.
  // Two flushes in one cycle could pass the field's 511, so the total
  // saturates there. The statistics unit takes the count as an increment, so
  // the two cycles of delay change no counter.
  logic [4:0] error_terms;
  logic [7:0] lost_terms [PIPE_PORTS];
  logic [8:0] lost_low, lost_high;
  logic [2:0] error_ones;
  logic [10:0] internal_sum;

  assign internal_sum = 11'(lost_low) + 11'(lost_high) + 11'(error_ones);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_terms <= '0;
      lost_terms  <= '{default: '0};
      lost_low    <= '0;
      lost_high   <= '0;
      error_ones  <= '0;
    end else begin
      error_terms <= {walker_error, buffer_error};
      for (int port = 0; port < PIPE_PORTS; port++)
        lost_terms[port] <= header_double[port] ? frames_lost[port] : 8'd0;
      lost_low    <= 9'(lost_terms[0]) + 9'(lost_terms[1]);
      lost_high   <= 9'(lost_terms[2]) + 9'(lost_terms[3]);
      error_ones  <= 3'(error_terms[0]) + 3'(error_terms[1]) + 3'(error_terms[2])
                   + 3'(error_terms[3]) + 3'(error_terms[4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_out             <= 1'b0;
      rx_fifo_error_out    <= '0;
      buffer_error_out     <= '0;
      header_corrected_out <= '0;
      header_double_out    <= '0;
      walker_error_out     <= 1'b0;
      walker_port_out      <= '0;
      internal_errors      <= '0;
    end else begin
      done_out             <= |stage_done || |buffer_done || walker_done;
      rx_fifo_error_out    <= rx_fifo_error;
      buffer_error_out     <= buffer_error;
      header_corrected_out <= header_corrected;
      header_double_out    <= header_double;
      walker_error_out     <= walker_error;
      walker_port_out      <= walker_port;
      internal_errors      <= internal_sum > 11'd511 ? 9'd511 : internal_sum[8:0];
    end
  end

endmodule
