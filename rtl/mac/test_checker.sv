// Receive checker of the port test mode, one verdict per test frame.
module test_checker
  import csid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] length,          // held, bytes with FCS
  input  logic        start,
  input  logic        plain_start,     // SFD with the test bit clear
  input  logic [7:0]  line_byte,
  input  logic        line_dv,
  input  logic        line_er,
  input  logic        line_error,
  input  logic        line_fcs_good,
  output logic        good,            // one-cycle pulses
  output logic        bad
);

  // FRAME
  logic        active;
  logic        finish;
  logic        in_frame;
  logic [10:0] position;        // bytes of the frame before line_byte, saturating
  logic [10:0] frame_length;
  logic        payload;
  logic [3:0]  mismatch;        // payload compares of the last four bytes
  logic [30:0] prbs;
  logic        type_error;
  logic        payload_error;
  logic        error_seen;
  logic [15:0] sequence_number;
  logic        sequence_seen;
  logic        sequence_match;
  logic        sequence_zero;   // frame 0 opens a new run
  logic        length_match;
  logic        fcs_match;

  // EXPECTED SEQUENCE
  logic [15:0] expected;
  logic        known;
  logic        verdict;

  assign in_frame = start || active;
  assign verdict  = fcs_match && length_match && !type_error && sequence_seen &&
                    (!known || sequence_match || sequence_zero) && !payload_error && !error_seen;

  // POSITION
  always_ff @(posedge clk) begin
    if (!in_frame)                      position <= '0;
    else if (line_dv && position != '1) position <= position + 1'b1;
  end

  // PAYLOAD SEQUENCE
  // Without a reset the constant load maps onto the flops' set and reset
  // inputs, so the register needs no LUTs apart from its eight new bits.
  always_ff @(posedge clk) begin
    if (in_frame && line_dv && position == 11'd15) prbs <= PRBS_FIRST;
    else if (in_frame && line_dv && payload)         prbs <= prbs_step(prbs);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      finish          <= 1'b0;
      frame_length    <= '0;
      payload         <= 1'b0;
      mismatch        <= '0;
      type_error      <= 1'b0;
      payload_error   <= 1'b0;
      error_seen      <= 1'b0;
      sequence_number <= '0;
      sequence_seen   <= 1'b0;
      sequence_match  <= 1'b0;
      sequence_zero   <= 1'b0;
      length_match    <= 1'b0;
      fcs_match       <= 1'b0;
      expected        <= '0;
      known           <= 1'b0;
      good            <= 1'b0;
      bad             <= 1'b0;
    end else begin
      finish <= 1'b0;
      good   <= 1'b0;
      bad    <= 1'b0;

      sequence_match <= sequence_number == expected;

      if (start) begin
        active        <= 1'b1;
        frame_length  <= length;
        payload       <= 1'b0;
        type_error    <= 1'b0;
        payload_error <= 1'b0;
        error_seen    <= line_error;
        sequence_seen <= 1'b0;
      end

      // bytes
      if (in_frame && line_dv) begin
        if (line_er) error_seen <= 1'b1;

        case (position)
          11'd12: if (line_byte != TEST_ETHERTYPE[15:8]) type_error <= 1'b1;
          11'd13: if (line_byte != TEST_ETHERTYPE[7:0]) type_error <= 1'b1;
          11'd14: begin
            sequence_number[15:8] <= line_byte;
            sequence_zero         <= line_byte == '0;
          end
          11'd15: begin
            sequence_number[7:0] <= line_byte;
            sequence_zero        <= sequence_zero && line_byte == '0;
            sequence_seen        <= 1'b1;
          end
          default: ;
        endcase

        // A compare counts once four more bytes have come, so the FCS
        // never counts and no end position is needed.
        mismatch <= {mismatch[2:0], payload && line_byte != prbs[7:0]};
        if (mismatch[3]) payload_error <= 1'b1;
        if (position == 11'd15) payload <= 1'b1;
      end

      // end of frame, the CRC and the position are final here
      if (in_frame && !line_dv) begin
        active       <= 1'b0;
        payload      <= 1'b0;
        mismatch     <= '0;
        finish       <= 1'b1;
        length_match <= position == frame_length;
        fcs_match    <= line_fcs_good;
      end

      // Only the first frame after the test bit was set skips the sequence
      // check, even when its own FCS is bad.
      if (finish) begin
        good  <= verdict;
        bad   <= !verdict;
        known <= 1'b1;
        if (fcs_match && !type_error && sequence_seen) expected <= sequence_number + 1'b1;
      end else if (plain_start) begin
        // the next test frame is the first after the test bit was set
        known <= 1'b0;
      end
    end
  end

endmodule
