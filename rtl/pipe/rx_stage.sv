// Register stage between a receive FIFO and its port buffer.
module rx_stage
  import csid_pkg::*;
(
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
  output rx_word_t rx_word
);

  // The FIFO lies beside its bank and the port buffer mid-die. Every signal
  // between them starts at a flop, so no path crosses that distance twice in
  // a cycle. The pop is held high while an entry is free, and a word moves in
  // each cycle in which the FIFO shows one with it.
  (* ram_style = "logic" *)
  rx_word_t   entry [2];   // flops, because LUT RAM takes the scarcer LUT sites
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

  always_ff @(posedge clk)
    if (take) entry[head ^ count[0]] <= fifo_word;

  assign rx_valid = count != 2'd0;
  assign rx_word  = entry[head];

endmodule
