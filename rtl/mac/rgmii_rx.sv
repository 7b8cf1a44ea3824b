// RGMII receive MAC: preamble and SFD, FCS and length checks, 64-bit words.
module rgmii_rx
  import csid_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rx_ctl_rise,
  input  logic       rx_ctl_fall,
  input  logic       enable,         // synchronized to clk
  input  logic       test,           // synchronized, sampled with enable
  input  logic       drop,
  input  logic       fifo_ready,
  input  logic [4:0] fifo_free,      // registered, lags this block's last write
  output logic       fifo_write,
  output rx_word_t   fifo_word,

  // CHECKER TAP
  output logic        check_start,   // byte 0 of a test frame is in line_byte
  output logic        plain_start,   // SFD seen with the test bit clear
  output logic        drop_frame,    // frame discarded for the paired port
  output logic [7:0]  line_byte,
  output logic        line_dv,
  output logic        line_er,
  output logic        line_error,    // RX_ER seen in the preamble or the SFD
  output logic        line_fcs_good
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_WIRE    = MIN_FRAME + 4;   // with FCS

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ (32'hEDB8_8320 & {32{value[0] ^ data[i]}});
    return value;
  endfunction

  // INPUT REGISTERS
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_byte <= '0;
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
    end else begin
      rx_byte <= {rxd_fall, rxd_rise};
      rx_dv   <= rx_ctl_rise;
      rx_er   <= rx_ctl_rise ^ rx_ctl_fall;
    end
  end

  // FRAME STATE
  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD
  } state_t;

  state_t      state;
  logic [2:0]  preamble_count;
  logic        error_seen;
  logic [31:0] crc;
  logic [10:0] byte_count;      // bytes after the SFD, FCS included, saturating
  logic [10:0] data_count;      // bytes released from the hold-back
  logic [31:0] hold;            // last four bytes, possibly the FCS
  logic [2:0]  hold_count;
  logic [63:0] word;
  logic [3:0]  lanes;           // bytes in word, 8 when complete
  logic        first_word;
  logic        close_pending;   // overflow, an eop word with rx_err is owed

  logic        release_byte;
  logic        sfd;
  logic [7:0]  released;
  logic        can_write;
  logic        at_limit;

  assign release_byte = state == DATA && rx_dv && hold_count == 3'd4;
  assign sfd          = state == PREAMBLE && rx_dv && rx_byte == 8'hD5;
  assign released     = hold[31:24];
  assign can_write    = fifo_free > 5'(fifo_write);
  assign at_limit     = data_count == 11'(MAX_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= WAIT_IDLE;
      preamble_count <= '0;
      error_seen     <= 1'b0;
      crc            <= '1;
      byte_count     <= '0;
      data_count     <= '0;
      hold           <= '0;
      hold_count     <= '0;
      word           <= '0;
      lanes          <= '0;
      first_word     <= 1'b0;
      close_pending  <= 1'b0;
      fifo_write     <= 1'b0;
    end else begin
      fifo_write <= 1'b0;

      // owed end of an overflowed frame
      if (!fifo_ready) begin
        close_pending <= 1'b0;
      end else if (close_pending && can_write) begin
        close_pending <= 1'b0;
        fifo_write    <= 1'b1;
      end

      case (state)
        WAIT_IDLE: if (!rx_dv) state <= IDLE;

        IDLE: begin
          preamble_count <= 3'd1;
          error_seen     <= rx_er;
          if (rx_dv && rx_byte == 8'h55) state <= PREAMBLE;
          else if (rx_dv)                state <= DISCARD;
        end

        PREAMBLE: begin
          error_seen <= error_seen || rx_er;
          crc        <= '1;
          byte_count <= '0;
          data_count <= '0;
          hold_count <= '0;
          lanes      <= '0;
          first_word <= 1'b1;
          if (!rx_dv) begin
            state <= IDLE;
          end else if (rx_byte == 8'h55) begin
            preamble_count <= preamble_count + 1'b1;
            if (preamble_count == 3'd7) state <= DISCARD;
          end else if (rx_byte == 8'hD5 && enable && fifo_ready && !close_pending) begin
            state <= DATA;
          end else begin
            state <= DISCARD;
          end
        end

        DATA: begin
          if (!fifo_ready) begin
            // FIFO cleared under the frame, drop the rest
            state <= DISCARD;
          end else if (rx_dv) begin
            error_seen <= error_seen || rx_er;
            crc        <= crc_byte(crc, rx_byte);
            hold       <= {hold[23:0], rx_byte};
            if (byte_count != '1)    byte_count <= byte_count + 1'b1;
            if (hold_count != 3'd4)  hold_count <= hold_count + 1'b1;

            if (release_byte) begin
              data_count <= data_count + 1'b1;
              if (at_limit) begin
                // oversize, cut after MAX_FRAME bytes
                state <= DISCARD;
                if (can_write) fifo_write    <= 1'b1;
                else           close_pending <= 1'b1;
              end else if (lanes == 4'd8) begin
                // complete word goes out once more data follows
                word  <= {released, 56'd0};
                lanes <= 4'd1;
                if (can_write) begin
                  fifo_write <= 1'b1;
                  first_word <= 1'b0;
                end else begin
                  state         <= DISCARD;
                  close_pending <= 1'b1;
                end
              end else begin
                word[63 - 8 * lanes[2:0] -: 8] <= released;
                lanes <= lanes + 1'b1;
              end
            end
          end else begin
            // end of frame, the hold-back contains the FCS
            state <= IDLE;
            if (can_write) fifo_write    <= 1'b1;
            else           close_pending <= 1'b1;
          end
        end

        // The CRC also runs here, because test frames are discarded and the
        // checker takes its residue. The byte count stays out, because it
        // lengthens the path to the FIFO word.
        DISCARD: begin
          if (rx_dv) crc <= crc_byte(crc, rx_byte);
          else       state <= IDLE;
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

  // FIFO WORD
  // The word is loaded in every cycle and only fifo_write waits for the free-space
  // compare, because that compare in front of all the word inputs limited rx_clk.
  // Outside DATA the only word that can be written is the owed eop word with rx_err.
  rx_word_t out_word;            // parity field stays zero

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
    end else begin
      out_word        <= '0;
      out_word.sop    <= first_word;
      out_word.eop    <= 1'b1;
      out_word.rx_err <= 1'b1;
      if (state == DATA) begin
        out_word.data    <= word;
        out_word.eop     <= !rx_dv || at_limit;
        out_word.empty   <= lanes == 4'd0 ? 3'd7 : 3'(8 - lanes);
        out_word.fcs_err <= !rx_dv && crc != CRC_RESIDUE;
        out_word.len_err <= rx_dv ? at_limit : byte_count < 11'(MIN_WIRE) || lanes == 4'd0;
        out_word.rx_err  <= rx_dv ? at_limit && (error_seen || rx_er) : error_seen;
      end
    end
  end

  // WORD PARITY
  // The parity is folded from the word register into the FIFO's write data rather
  // than into the register itself, which keeps the tree off the FCS compare.
  always_comb begin
    fifo_word        = out_word;
    fifo_word.parity = parity_fold(128'(out_word));
  end

  // TEST FRAMES AND PAIRED-PORT DROPS
  // The port feeds enable low whenever test or drop is set, so both kinds of
  // frame go to DISCARD at their SFD.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_start <= 1'b0;
      plain_start <= 1'b0;
      drop_frame  <= 1'b0;
    end else begin
      check_start <= sfd && test;
      plain_start <= sfd && !test;
      drop_frame  <= sfd && drop && !test;
    end
  end

  assign line_byte     = rx_byte;
  assign line_dv       = rx_dv;
  assign line_er       = rx_er;
  assign line_error    = error_seen;
  assign line_fcs_good = crc == CRC_RESIDUE;

endmodule
