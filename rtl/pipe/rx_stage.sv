// Register stage between a receive FIFO and its port buffer, with the FIFO word's parity check.
module rx_stage
  import csid_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic     clk,
  input  logic     rst_n,

  // RECEIVE FIFO SIDE
  input  logic     fifo_ready,
  input  logic     fifo_valid,
  input  logic     fifo_lost,
  output logic     fifo_pop,
  input  rx_word_t fifo_word,

  // PORT BUFFER SIDE
  output logic     rx_ready,
  output logic     rx_valid,
  output logic     rx_lost,
  input  logic     rx_read,
  output rx_word_t rx_word,
  output logic     rx_fail,     // rx_word failed its check

  // INJECTION
  /* verilator lint_off UNUSEDSIGNAL */
  input  inject_t  inject,      // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic     inject_done
);

  // The FIFO lies beside its bank and the port buffer mid-die. Every signal
  // between them starts at a flop, so no path crosses that distance twice in
  // a cycle. The pop is held high while an entry is free, and a word moves in
  // each cycle in which the FIFO shows one with it.
  (* ram_style = "logic" *)
  rx_word_t   entry [2];   // flops, because LUT RAM takes the scarcer LUT sites
  logic [1:0] entry_fail;
  logic       head;        // entry of the oldest word
  logic [1:0] count;       // words held, 0 to 2
  logic       take;
  logic       give;
  logic [1:0] count_next;

  assign take       = fifo_pop && fifo_valid;
  assign give       = rx_read && rx_valid;
  assign count_next = count + 2'(take) - 2'(give);

  // A stopped FIFO clears its own output word, so the stage drops what it
  // holds in the same cycle and shows the stop one cycle later, together
  // with the empty stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 2'd0;
      head     <= 1'b0;
      fifo_pop <= 1'b0;
      rx_ready <= 1'b0;
      rx_lost  <= 1'b0;
    end else begin
      rx_ready <= fifo_ready;
      rx_lost  <= fifo_lost;
      if (!fifo_ready) begin
        count    <= 2'd0;
        head     <= 1'b0;
        fifo_pop <= 1'b0;
      end else begin
        count    <= count_next;
        head     <= head ^ give;
        fifo_pop <= count_next != 2'd2;
      end
    end
  end

  // INJECTION
  // The word is chosen by its own sop and eop as read, before any flip. The
  // selection stays blocked from the flip until the register disarms.
  logic       selected;
  logic       done_hold;
  logic       armed;
  logic       started;         // the frame that the index counts in has begun
  logic [7:0] word_count;      // words since the last sop, saturating
  logic [1:0] flip_fold;       // fold bit that the flip moves

  assign armed = inject.armed && inject.point == POINT_RX_FIFO && inject.port == 2'(PORT) && !done_hold;

  always_comb begin
    selected = 1'b0;
    if (take && fifo_ready && armed)
      case (inject.word)
        WORD_FIRST: selected = fifo_word.sop;
        WORD_LAST:  selected = fifo_word.eop;
        WORD_NEXT:  selected = 1'b1;
        default:    selected = fifo_word.sop ? inject.index == 8'd0 : started && word_count == inject.index;
      endcase
  end

  // bits 71 sop, 70 eop, 67 empty[0], 66 fcs_err, 72 and 73 parity
  always_comb
    case (inject.kind)
      KIND_DATA:        flip_fold = inject.bit_number[0] ? 2'b10 : 2'b01;
      KIND_SOP:         flip_fold = 2'b10;
      KIND_EOP:         flip_fold = 2'b01;
      KIND_EMPTY:       flip_fold = 2'b10;
      KIND_ERR:         flip_fold = 2'b01;
      KIND_PARITY_EVEN: flip_fold = 2'b01;
      KIND_PARITY_ODD:  flip_fold = 2'b10;
      default:          flip_fold = 2'b00;
    endcase

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
      done_hold   <= 1'b0;
      started     <= 1'b0;
    end else begin
      inject_done <= selected;
      done_hold   <= selected || (done_hold && inject.armed);
      if (!armed)
        started <= 1'b0;
      else if (take && fifo_ready && fifo_word.sop)
        started <= 1'b1;
    end
  end

  // The count needs no reset, because no word before the first sop can be
  // selected. Without it the sop load uses the flops' own synchronous set.
  always_ff @(posedge clk)
    if (take && fifo_ready)
      word_count <= fifo_word.sop ? 8'd1 : word_count + 8'(word_count != 8'hFF);

  // CHECK AT THE TAKE
  // A flipped bit moves exactly the fold bit of its own position, and the
  // port buffer drops a failing word unread, so the flip is made in the
  // check alone. The stored word keeps the bit as read, which saves a
  // 74-bit decoder in each stage.
  logic [1:0] fold;

  assign fold = parity_fold(128'(fifo_word)) ^ (selected ? flip_fold : 2'b00);

  always_ff @(posedge clk)
    if (take) begin
      entry[head ^ count[0]]      <= fifo_word;
      entry_fail[head ^ count[0]] <= fold != 2'b00;
    end

  assign rx_valid = count != 2'd0;
  assign rx_word  = entry[head];
  assign rx_fail  = entry_fail[head];

endmodule
