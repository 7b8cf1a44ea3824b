// Receive port: RGMII receive MAC, receive FIFO and receive-clock monitor.
module rx_port
  import csid_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rx_arst_n,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rx_ctl_rise,
  input  logic       rx_ctl_fall,
  input  logic       rx_enable,       // register domain, quasi-static

  input  logic       pipe_clk,
  input  logic       pipe_rst_n,
  input  logic       monitor_rst_n,
  output logic       rx_lost,
  output logic       fifo_ready,
  output logic       fifo_valid,
  input  logic       fifo_read,
  output rx_word_t   fifo_word
);

  // CLOCK MONITOR
  rx_clock_monitor monitor (
    .rx_clk        (rx_clk),
    .pipe_clk      (pipe_clk),
    .monitor_rst_n (monitor_rst_n),
    .rx_lost       (rx_lost)
  );

  // RESETS
  // The rx domain is reset asynchronously because its clock may be absent
  // while rx_lost holds it.
  logic       rx_rst_n;
  logic       pipe_side_rst_n;
  logic [1:0] rx_hold_n;

  // The register-domain request and rx_lost are joined in two pipe_clk flops, so the
  // rx reset chain takes its asynchronous input from one flop and never from a gate.
  always_ff @(posedge pipe_clk or negedge rx_arst_n) begin
    if (!rx_arst_n) rx_hold_n <= '0;
    else            rx_hold_n <= {rx_hold_n[0] && !rx_lost, 1'b1};
  end

  reset_sync rx_reset (
    .clk    (rx_clk),
    .arst_n (rx_hold_n[1]),
    .rst_n  (rx_rst_n)
  );

  always_ff @(posedge pipe_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) pipe_side_rst_n <= 1'b0;
    else             pipe_side_rst_n <= !rx_lost;
  end

  // RECEIVE MAC
  logic       enable;
  logic       write_ready;
  logic [4:0] write_free;
  logic       write;
  rx_word_t   write_word;

  // The enable is a quasi-static level and the MAC ignores it in reset, so its
  // synchronizer has no reset and the rx reset net stays inside the port.
  sync_bits #(.WIDTH(1)) sync_enable (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (rx_enable),
    .q     (enable)
  );

  rgmii_rx mac (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n),
    .rxd_rise    (rxd_rise),
    .rxd_fall    (rxd_fall),
    .rx_ctl_rise (rx_ctl_rise),
    .rx_ctl_fall (rx_ctl_fall),
    .enable      (enable),
    .fifo_ready  (write_ready),
    .fifo_free   (write_free),
    .fifo_write  (write),
    .fifo_word   (write_word)
  );

  // RECEIVE FIFO
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH      ($bits(rx_word_t)),
    .ADDR_WIDTH (4),
    .RAM_STYLE  ("distributed")
  ) fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_en    (write),
    .wr_data  (write_word),
    .wr_ready (write_ready),
    .wr_full  (),
    .wr_free  (write_free),
    .wr_clear (),
    .rd_clk   (pipe_clk),
    .rd_rst_n (pipe_side_rst_n),
    .rd_pop   (fifo_read),
    .rd_ready (fifo_ready),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_word),
    .rd_more  (),
    .rd_clear ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
