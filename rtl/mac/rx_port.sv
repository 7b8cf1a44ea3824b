// Receive port: RGMII receive MAC, receive FIFO, receive-clock monitor and test checker.
module rx_port
  import csid_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_arst_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  input  logic        rx_enable,       // register domain, quasi-static
  input  logic        test_mode,       // register domain, quasi-static
  input  logic        drop_mode,
  input  logic [10:0] test_length,     // register domain, held
  input  logic        test_start,      // register domain, toggle

  input  logic        pipe_clk,
  input  logic        pipe_rst_n,
  input  logic        monitor_rst_n,
  output logic        rx_lost,
  output logic        fifo_ready,
  output logic        fifo_valid,
  input  logic        fifo_read,
  output rx_word_t    fifo_word,
  output logic        test_good,       // one-cycle pulses
  output logic        test_bad,
  output logic        test_drop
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

  // The test events and the test length follow only the card reset, because a
  // run goes on through an rx reset or a clock loss of its port.
  logic card_rst_n;

  reset_sync card_reset (
    .clk    (rx_clk),
    .arst_n (monitor_rst_n),
    .rst_n  (card_rst_n)
  );

  // RECEIVE MAC
  logic        enable;
  logic [1:0]  mode;
  logic [10:0] length;
  logic        accept;
  logic        test_level;
  logic        drop_level;
  logic        write_ready;
  logic [4:0]  write_free;
  logic        write;
  rx_word_t    write_word;
  logic        check_start;
  logic        plain_start;
  logic        drop_frame;
  logic [7:0]  line_byte;
  logic        line_dv;
  logic        line_er;
  logic        line_error;
  logic        line_fcs_good;

  // The enable and the test bits are quasi-static levels and the MAC ignores
  // them in reset, so their synchronizers have no reset and the rx reset net
  // stays inside the port.
  sync_bits #(.WIDTH(1)) sync_enable (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (rx_enable),
    .q     (enable)
  );

  sync_bits #(.WIDTH(2)) sync_mode (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     ({test_mode, drop_mode}),
    .q     (mode)
  );

  // TEST LENGTH
  // The length crosses as held data. The register unit moves the start toggle
  // one register cycle after it writes the length, so the length has settled
  // when the synchronized toggle loads it.
  logic start_sync;
  logic start_seen;

  sync_bits #(.WIDTH(1)) sync_start (
    .clk   (rx_clk),
    .rst_n (card_rst_n),
    .d     (test_start),
    .q     (start_sync)
  );

  always_ff @(posedge rx_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      start_seen <= 1'b0;
      length     <= '0;
    end else begin
      start_seen <= start_sync;
      if (start_sync != start_seen) length <= test_length;
    end
  end

  // One sample for the MAC and the checker, so that a frame at the SFD goes
  // to exactly one of the FIFO, the checker and the drop.
  always_ff @(posedge rx_clk) begin
    accept     <= enable && !mode[1] && !mode[0];
    test_level <= mode[1];
    drop_level <= mode[0];
  end

  rgmii_rx mac (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .rxd_rise      (rxd_rise),
    .rxd_fall      (rxd_fall),
    .rx_ctl_rise   (rx_ctl_rise),
    .rx_ctl_fall   (rx_ctl_fall),
    .enable        (accept),
    .test          (test_level),
    .drop          (drop_level),
    .fifo_ready    (write_ready),
    .fifo_free     (write_free),
    .fifo_write    (write),
    .fifo_word     (write_word),
    .check_start   (check_start),
    .plain_start   (plain_start),
    .drop_frame    (drop_frame),
    .line_byte     (line_byte),
    .line_dv       (line_dv),
    .line_er       (line_er),
    .line_error    (line_error),
    .line_fcs_good (line_fcs_good)
  );

  // TEST CHECKER
  logic        check_good;
  logic        check_bad;

  test_checker check (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .length        (length),
    .start         (check_start),
    .plain_start   (plain_start),
    .line_byte     (line_byte),
    .line_dv       (line_dv),
    .line_er       (line_er),
    .line_error    (line_error),
    .line_fcs_good (line_fcs_good),
    .good          (check_good),
    .bad           (check_bad)
  );

  // TEST EVENTS TO PIPE_CLK
  // Each event steps a two-bit Gray count, reset only with the monitor, so
  // that an rx reset or a clock loss never makes a count step on its own.
  // Events of one port are at least three rx cycles apart (24 ns), more
  // than the routed skew bound of a Gray bus, and the pipe side takes one
  // step per cycle, so it never falls more than one step behind.
  logic [2:0] event_fire;
  logic [1:0] event_count [3];
  logic [5:0] event_sync;
  logic [1:0] event_seen [3];
  logic [2:0] event_pulse;

  assign event_fire = {check_good, check_bad, drop_frame};

  always_ff @(posedge rx_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      for (int k = 0; k < 3; k++) event_count[k] <= '0;
    end else begin
      for (int k = 0; k < 3; k++) if (event_fire[k]) event_count[k] <= {event_count[k][0], !event_count[k][1]};
    end
  end

  sync_bits #(.WIDTH(6)) sync_event_gray (
    .clk   (pipe_clk),
    .rst_n (monitor_rst_n),
    .d     ({event_count[2], event_count[1], event_count[0]}),
    .q     (event_sync)
  );

  always_ff @(posedge pipe_clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      for (int k = 0; k < 3; k++) event_seen[k] <= '0;
      event_pulse <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        event_pulse[k] <= event_sync[2*k +: 2] != event_seen[k];
        if (event_sync[2*k +: 2] != event_seen[k]) event_seen[k] <= {event_seen[k][0], !event_seen[k][1]};
      end
    end
  end

  assign {test_good, test_bad, test_drop} = event_pulse;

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
