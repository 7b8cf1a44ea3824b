// Test frame source of the port test mode, byte by byte into the transmit MAC.
module test_source
  import csid_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        reset,          // synchronous to clk
  input  logic        test,           // synchronized test bit
  input  logic        start,          // synchronized start toggle
  input  logic [15:0] count,          // register domain, held while a run lasts
  input  logic [10:0] length,
  output logic        done,           // toggle, equal to start when idle
  output logic        ready,
  input  logic        take,           // the MAC took data as a first byte the cycle before
  input  logic        next,           // the MAC takes data in this cycle
  output logic [7:0]  data,
  output logic        last
);

  typedef enum logic [1:0] {
    STOPPED,
    WAITING,
    SENDING
  } state_t;

  state_t      state;
  logic        start_seen;
  logic [15:0] remaining;
  logic [10:0] frame_length;
  logic [10:0] position;        // index of the byte in data plus 6
  logic        header;          // position below 21
  logic        payload_first;   // position 21
  logic [15:0] sequence_number;
  logic [30:0] prbs;
  logic        advance;

  assign ready   = state == WAITING && test;
  assign advance = take || (state == SENDING && next);

  // RUN CONTROL
  // The length and count are taken when the start toggle moves, because the
  // register side holds them from before that until done. Every run numbers
  // its frames from 0, which the checker takes as a new run.
  // take comes one cycle after the MAC saw ready. The source is still
  // WAITING then, because it leaves WAITING on the test bit only while
  // ready is low.
  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= STOPPED;
      start_seen      <= start;
      done            <= start;
      sequence_number <= '0;
    end else begin
      case (state)
        STOPPED: if (start != start_seen) begin
          start_seen      <= start;
          remaining       <= count;
          frame_length    <= length;
          sequence_number <= '0;
          state           <= WAITING;
        end

        WAITING: begin
          if (take) begin
            state <= SENDING;
          end else if (!test) begin
            state <= STOPPED;
            done  <= start_seen;
          end
        end

        SENDING: if (next && last) begin
          remaining       <= remaining - 1'b1;
          sequence_number <= sequence_number + 1'b1;
          if (remaining == 16'd1) begin
            state <= STOPPED;
            done  <= start_seen;
          end else begin
            state <= WAITING;
          end
        end

        default: state <= STOPPED;
      endcase
    end
  end

  // FRAME BYTES
  // The position runs six ahead of the byte index, so the last data byte of
  // an L-byte frame (index L - 5) follows position L with no subtraction.
  // Every flop here is enabled by advance alone and the frame restart is in
  // its data input, so that the strobes from the MAC pass a single LUT.
  always_ff @(posedge clk) begin
    if (reset) begin
      position      <= 11'd6;
      header        <= 1'b1;
      payload_first <= 1'b0;
      data          <= 8'hFF;
      last          <= 1'b0;
    end else if (advance) begin
      if (last) begin
        position      <= 11'd6;
        header        <= 1'b1;
        payload_first <= 1'b0;
        data          <= 8'hFF;
        last          <= 1'b0;
      end else begin
        position      <= position + 1'b1;
        header        <= position < 11'd20;
        payload_first <= position == 11'd20;
        last          <= position == frame_length;

        if (header) begin
          case (position[4:0])
            5'd11:   data <= 8'h02;
            5'd12, 5'd13, 5'd14, 5'd15:
                     data <= 8'h00;
            5'd16:   data <= 8'(PORT);
            5'd17:   data <= TEST_ETHERTYPE[15:8];
            5'd18:   data <= TEST_ETHERTYPE[7:0];
            5'd19:   data <= sequence_number[15:8];
            5'd20:   data <= sequence_number[7:0];
            default: data <= 8'hFF;
          endcase
        end else if (payload_first) begin
          data <= PRBS_FIRST[7:0];
        end else begin
          data <= prbs_step(prbs)[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) prbs <= payload_first ? PRBS_FIRST : prbs_step(prbs);
  end

endmodule
