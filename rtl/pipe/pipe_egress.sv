// Writes the pipe's frames into the TX FIFOs of its egress ports and paces their start tokens.
module pipe_egress
  import csid_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  beat_t         in_beat,
  input  logic [8:0]    bubbles_left,
  input  count_record_t count_in,
  output count_record_t update,

  output logic [3:0]    tx_wr_en,
  output tx_word_t      tx_word [PIPE_PORTS],
  input  logic [3:0]    tx_ready,
  output logic [3:0]    tx_token,

  output logic [7:0]    release_words [PIPE_PORTS],
  output port_events_t  events [PIPE_PORTS],

  /* verilator lint_off UNUSEDSIGNAL */
  input  inject_t       inject,         // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          inject_done
);

  // The token waits until 10 x (bubbles + TOKEN_MARGIN) < 7 x (8 + bytes
  // written), counted in units of 8/7 ns. The margin of four pipe cycles
  // covers the slower crossing of the FIFO write pointer against the token
  // counter and the transmit MAC's read-ahead.
  localparam int TOKEN_MARGIN = 4;

  // INPUT REGISTER
  beat_t         beat;
  count_record_t count;
  logic [13:0]   bubble_time;     // 10 x (bubbles_left + TOKEN_MARGIN)
  logic [13:0]   bubbles_margin;

  assign bubbles_margin = 14'(bubbles_left) + 14'(TOKEN_MARGIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat        <= '0;
      count       <= '0;
      bubble_time <= '0;
    end else begin
      beat        <= in_beat;
      count       <= count_in;
      bubble_time <= (bubbles_margin << 3) + (bubbles_margin << 1);
    end
  end

  // FRAME STATE
  logic [1:0]  port;
  logic        frame_open;      // descriptor seen, last word not yet written
  logic        accepted;        // the TX FIFO took the first word
  logic        token_sent;
  logic [7:0]  words;
  logic [13:0] credit;          // 7 x (8 + bytes written)

  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t descriptor;      // only egress and dropped are read here
  /* verilator lint_on UNUSEDSIGNAL */
  logic        data_beat;
  logic        accept;
  logic [3:0]  beat_bytes;
  logic [13:0] beat_credit;
  logic        token_now;

  assign descriptor  = beat.data;
  assign data_beat   = beat.valid && !beat.desc && frame_open;
  assign accept      = data_beat && tx_ready[port] && (beat.sop || accepted);
  assign beat_bytes  = beat.eop ? 4'd8 - 4'(beat.empty) : 4'd8;
  assign beat_credit = (14'(beat_bytes) << 3) - 14'(beat_bytes);
  assign token_now   = frame_open && !token_sent &&
                       (accept || (accepted && !data_beat && words != 8'd0)) &&
                       (bubble_time < credit || (accept && beat.eop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port       <= '0;
      frame_open <= 1'b0;
      accepted   <= 1'b0;
      token_sent <= 1'b0;
      words      <= '0;
      credit     <= '0;
    end else if (beat.valid && beat.desc) begin
      port       <= descriptor.egress[1:0];
      frame_open <= !descriptor.dropped;
      accepted   <= 1'b0;
      token_sent <= 1'b0;
      words      <= '0;
      credit     <= 14'd56;
    end else begin
      if (data_beat) begin
        words    <= words + 8'd1;
        credit   <= credit + beat_credit;
        accepted <= accept;
        if (beat.eop)
          frame_open <= 1'b0;
      end
      if (token_now)
        token_sent <= 1'b1;
    end
  end

  // TX FIFO WORD
  // The word's parity is carried over from the beat's, never made again, so a
  // data bit that flips between the shifter and the TX FIFO still fails. Both
  // sums drop valid and desc and take sop, eop, empty and err at their new
  // positions, where each of them changes between odd and even.
  tx_word_t entering;
  logic     moved;

  assign moved = beat.sop ^ beat.eop ^ (^beat.empty) ^ beat.err;

  always_comb begin
    entering.sop         = beat.sop;
    entering.eop         = beat.eop;
    entering.empty       = beat.empty;
    entering.err         = beat.err;
    entering.data        = beat.data;
    entering.parity_odd  = beat.parity[1] ^ beat.valid ^ moved;
    entering.parity_even = beat.parity[0] ^ beat.desc ^ moved;
    entering.copy1       = {beat.sop, beat.eop, beat.empty};
    entering.copy2       = entering.copy1;
  end

  // INJECTION AT THE TX FIFO WRITE
  logic     frame_armed;        // armed when the frame's descriptor came
  logic     word_picked;
  logic     inject_now;
  tx_word_t flip;

  always_comb begin
    case (inject.word)
      WORD_FIRST: word_picked = beat.sop;
      WORD_LAST:  word_picked = beat.eop;
      WORD_NEXT:  word_picked = 1'b1;
      default:    word_picked = frame_armed && words == inject.index;
    endcase
  end

  // inject_done doubles as the guard, because the register clears armed one
  // cycle after it.
  assign inject_now = inject.armed && !inject_done && inject.point == POINT_TX_FIFO
                   && accept && port == inject.port && word_picked;

  always_comb begin
    flip = '0;
    case (inject.kind)
      KIND_DATA:        flip.data[inject.bit_number] = 1'b1;
      KIND_SOP:         flip.sop = 1'b1;
      KIND_EOP:         flip.eop = 1'b1;
      KIND_EMPTY:       flip.empty[0] = 1'b1;
      KIND_ERR:         flip.err = 1'b1;
      KIND_PARITY_EVEN: flip.parity_even = 1'b1;
      KIND_PARITY_ODD:  flip.parity_odd = 1'b1;
      KIND_COPY:
        case (inject.bit_number)
          6'd2:    flip.copy1.sop = 1'b1;
          6'd3:    flip.copy1.eop = 1'b1;
          6'd4:    flip.copy1.empty[0] = 1'b1;
          default: ;
        endcase
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_armed <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_now;
      frame_armed <= (beat.valid && beat.desc) ? inject.armed : frame_armed && inject.armed;
    end
  end

  // TX FIFO WRITE
  tx_word_t word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_wr_en <= '0;
      tx_token <= '0;
      word     <= '0;
    end else begin
      tx_wr_en       <= '0;
      tx_token       <= '0;
      tx_wr_en[port] <= accept;
      tx_token[port] <= token_now;
      word           <= entering ^ (inject_now ? flip : '0);
    end
  end

  always_comb
    for (int index = 0; index < PIPE_PORTS; index++)
      tx_word[index] = word;

  // RESERVATION RELEASE AND EVENTS
  // A frame releases exactly TX_RESERVE words: one per word written and the
  // rest with its last word, or all of them when it was dropped.
  logic [10:0] frame_bytes;

  port_events_t frame_events;

  assign frame_bytes = {words + 8'd1, 3'd0} - 11'(beat.empty);

  always_comb begin
    frame_events          = '0;
    frame_events.tx_frame = !beat.err;
    frame_events.tx_bytes = beat.err ? 11'd0 : frame_bytes;
    frame_events.tx_error = beat.err;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PIPE_PORTS; index++) begin
        release_words[index] <= '0;
        events[index]        <= '0;
      end
    end else begin
      for (int index = 0; index < PIPE_PORTS; index++) begin
        release_words[index] <= '0;
        events[index]        <= '0;
        if (beat.valid && beat.desc && descriptor.dropped) begin
          if (descriptor.egress[1:0] == 2'(index))
            release_words[index] <= 8'(TX_RESERVE);
        end else if (data_beat && port == 2'(index)) begin
          release_words[index] <= beat.eop ? 8'(TX_RESERVE) - words : 8'd1;
          if (beat.eop && accept)
            events[index] <= frame_events;
        end
      end
    end
  end

  // PER-SID COUNT UPDATE
  // A counted frame updates its entry only when its last word enters the TX
  // FIFO without err, exactly when the port's tx_frame event is given.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update <= '0;
    else begin
      update.valid <= count.valid && data_beat && beat.eop && accept && !beat.err;
      update.entry <= count.entry;
      update.bytes <= count.bytes;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && count.valid && !(data_beat && beat.eop))
      $error("pipe_egress: count record for entry %0d without the last beat of an open frame", count.entry);
  end
`endif

endmodule
