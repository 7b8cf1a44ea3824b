// RGMII transmit MAC: preamble, padding, FCS and inter-frame gap, for FIFO and test frames.
module rgmii_tx
  import csid_pkg::*;
(
  input  logic       clk,
  input  logic       reset,           // synchronous to clk
  input  logic       token_ready,     // a start token is waiting
  output logic       token_take,
  input  logic       fifo_ready,
  input  logic       fifo_valid,
  input  logic       fifo_more,
  input  tx_word_t   fifo_word,
  output logic       fifo_pop,
  input  logic       test_ready,      // a test frame is waiting
  output logic       test_take,       // a test frame started with test_byte the cycle before
  output logic       test_next,       // test_byte taken in this cycle
  input  logic [7:0] test_byte,
  input  logic       test_last,       // test_byte is the last before the FCS
  output logic       check_error,     // a popped word failed its parity check
  output logic [3:0] txd_rise,
  output logic [3:0] txd_fall,
  output logic       tx_ctl_rise,
  output logic       tx_ctl_fall
);

  localparam int GAP_BYTES = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ (32'hEDB8_8320 & {32{value[0] ^ data[i]}});
    return value;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    GAP
  } state_t;

  state_t      state;
  logic [3:0]  count;           // preamble, FCS and gap bytes
  logic [63:0] shift;
  logic [2:0]  lanes_left;      // bytes of the word after the current one
  logic        lane_last;       // lanes_left is 0
  logic        word_eop;
  logic        word_err;
  logic [5:0]  frame_bytes;     // saturates at 63, only the 60-byte minimum matters
  logic [31:0] crc;
  logic        bad;             // FCS goes out inverted
  logic        discard;         // underrun, drop the rest of the frame's words
  logic        testing;         // frame from the test source
  logic        test_turn;       // a waiting test frame goes before the FIFO
  logic        byte_last;       // shift[63:56] is the last test byte
  logic [7:0]  out_byte;
  logic        out_enable;

  logic start_ok, fifo_first, start, load, abort, cut, test_go;

  // FRAMING VOTE
  // Every framing decision takes sop, eop and empty as two of three of the word
  // and its copies, so that one flipped bit can neither lose nor add a frame.
  tx_copy_t framing;

  assign framing = (fifo_word.copy1 & fifo_word.copy2) |
                   (fifo_word.copy1 & {fifo_word.sop, fifo_word.eop, fifo_word.empty}) |
                   (fifo_word.copy2 & {fifo_word.sop, fifo_word.eop, fifo_word.empty});

  // Start conditions are registered for timing. They are one cycle old when
  // used, which is safe because only this block pops the head word.
  always_ff @(posedge clk)
    start_ok <= !discard && token_ready && fifo_valid && framing.sop && (fifo_more || framing.eop) &&
                !(test_ready && test_turn);

  assign fifo_first = start_ok && fifo_valid && fifo_ready;
  assign start      = state == IDLE && fifo_first && !reset;
  assign load       = state == DATA && lane_last && !word_eop && fifo_valid && !abort;
  assign abort      = reset || !fifo_ready;

  // A test frame depends on the tx domain alone, so only a tx reset cuts it.
  assign cut     = reset || (!testing && !fifo_ready);
  assign test_go = state == IDLE && test_ready && !reset && !fifo_first;

  // TEST SOURCE STROBES
  // Both strobes are flops, because the source is placed apart from the MAC.
  // The source sees a take one cycle late, which the preamble covers.
  // test_next is the DATA condition of the following cycle, so the source
  // still moves on in the cycle in which its byte is taken.
  always_ff @(posedge clk) begin
    test_take <= test_go;
    test_next <= testing && !reset && !byte_last &&
                 ((state == PREAMBLE && count == 4'd7) || (state == DATA && !test_last));
  end

  // POP
  // Idle pops drop words of an underrun frame and any word out of place.
  always_comb begin
    fifo_pop = 1'b0;
    if (start || load) fifo_pop = 1'b1;
    else if (state != PREAMBLE && state != DATA && fifo_valid && (discard || (state == IDLE && !framing.sop)))
      fifo_pop = 1'b1;
  end

  assign token_take = start;

  // PARITY CHECK
  // The fold of the head word and the pop are registered apart and joined a cycle
  // later, when the word is already in the shift register. A failing word of the
  // frame in flight still reaches bad before the FCS, because the eop word spends
  // at least one cycle in DATA.
  logic fold_bad;
  logic popped;
  logic frame_popped;
  logic frame_failing;

  always_ff @(posedge clk) begin
    fold_bad     <= |parity_fold(128'(fifo_word[71:0]));
    popped       <= fifo_pop;
    frame_popped <= start || load;
  end

  assign check_error   = popped && fold_bad;
  assign frame_failing = frame_popped && fold_bad;

  // FRAME
  always_ff @(posedge clk) begin
    out_enable <= 1'b0;
    out_byte   <= 8'h00;

    if (!fifo_ready) discard <= 1'b0;
    else if (discard && fifo_pop && framing.eop) discard <= 1'b0;

    case (state)
      // The frame registers load in every IDLE cycle, chosen by fifo_first
      // alone, since they matter only once a frame starts. This keeps start
      // and test_go off their enables. A test frame sets word_eop, which
      // keeps load low, so the FIFO is left alone.
      IDLE: begin
        count       <= '0;
        bad         <= 1'b0;
        frame_bytes <= '0;
        crc         <= '1;
        testing     <= !fifo_first;
        shift       <= fifo_word.data;
        lanes_left  <= framing.eop ? 3'd7 - framing.empty : 3'd7;
        lane_last   <= framing.eop && framing.empty == 3'd7;
        word_eop    <= framing.eop;
        word_err    <= fifo_word.err;
        byte_last   <= test_last;
        if (!fifo_first) begin
          shift[63:56] <= test_byte;
          word_eop     <= 1'b1;
        end

        if (start) begin
          state     <= PREAMBLE;
          test_turn <= 1'b1;
        end else if (test_go) begin
          state     <= PREAMBLE;
          test_turn <= 1'b0;
        end
      end

      PREAMBLE: begin
        out_enable <= 1'b1;
        out_byte   <= count == 4'd7 ? 8'hD5 : 8'h55;
        count      <= count + 1'b1;
        if (cut) begin
          // no SFD yet, so the PHY sees no frame
          out_enable <= 1'b0;
          state      <= GAP;
          count      <= '0;
        end else if (count == 4'd7) begin
          state <= DATA;
        end
      end

      DATA: begin
        out_enable <= 1'b1;
        out_byte   <= shift[63:56];
        crc        <= crc_byte(crc, shift[63:56]);
        shift      <= {shift[55:0], 8'h00};
        lanes_left <= lanes_left - 1'b1;
        lane_last  <= lanes_left == 3'd1;
        count      <= '0;
        if (frame_bytes != '1) frame_bytes <= frame_bytes + 1'b1;

        if (cut) begin
          state <= FCS;
          bad   <= 1'b1;
        end else if (testing) begin
          shift[63:56] <= test_byte;
          byte_last    <= test_last;
          if (byte_last) state <= FCS;
        end else if (lane_last) begin
          if (word_eop) begin
            if (frame_bytes < 6'(MIN_FRAME - 1)) state <= PAD;
            else                                 state <= FCS;
            bad   <= bad || word_err;
          end else if (load) begin
            shift      <= fifo_word.data;
            lanes_left <= framing.eop ? 3'd7 - framing.empty : 3'd7;
            lane_last  <= framing.eop && framing.empty == 3'd7;
            word_eop   <= framing.eop;
            word_err   <= fifo_word.err;
          end else begin
            // underrun
            state   <= FCS;
            bad     <= 1'b1;
            discard <= 1'b1;
          end
        end
      end

      PAD: begin
        out_enable  <= 1'b1;
        crc         <= crc_byte(crc, 8'h00);
        frame_bytes <= frame_bytes + 1'b1;
        if (cut) begin
          state <= FCS;
          bad   <= 1'b1;
        end else if (frame_bytes == 6'(MIN_FRAME - 1)) begin
          state <= FCS;
        end
      end

      FCS: begin
        out_enable <= 1'b1;
        out_byte   <= bad ? crc[7:0] : ~crc[7:0];
        crc        <= {8'h00, crc[31:8]};
        count      <= count + 1'b1;
        if (count == 4'd3) begin
          state <= GAP;
          count <= '0;
        end
      end

      GAP: begin
        count <= count + 1'b1;
        if (count == 4'(GAP_BYTES - 2)) state <= IDLE;
      end

      default: state <= IDLE;
    endcase

    // A frame pop is followed by PREAMBLE or DATA, never IDLE, so this cannot
    // mark the next frame.
    if (frame_failing) bad <= 1'b1;

    if (reset) begin
      discard   <= 1'b0;
      test_turn <= 1'b0;
      case (state)
        PREAMBLE, DATA, PAD, FCS, GAP: ;
        default: state <= IDLE;
      endcase
    end
  end

  // ODDRX1F DATA
  // TX_ER is never asserted, an aborted frame is marked by its FCS alone.
  assign txd_rise    = out_byte[3:0];
  assign txd_fall    = out_byte[7:4];
  assign tx_ctl_rise = out_enable;
  assign tx_ctl_fall = out_enable;

endmodule
