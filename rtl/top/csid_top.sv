// Top level of the eight-port C-SID endpoint image.
module csid_top
  import csid_pkg::*;
#(
  parameter bit GOLDEN      = 1'b0,
  parameter int WDOG_CYCLES = 50_000_000  // 2.0 s
) (
  input  logic        clk25,
  input  logic        card_reset_n,

  // RGMII
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  // PHY MANAGEMENT
  output logic        mdc_front,
  inout  wire         mdio_front,
  output logic        mdc_host,
  inout  wire         mdio_host,
  output logic        phy_reset_front_n,
  output logic        phy_reset_host_n,
  input  logic        phy_int_front_n,
  input  logic        phy_int_host_n,

  // CPU
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        irq_n,
  output logic        reload_n,

  // CONFIGURATION FLASH
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // CLOCKS AND RESETS
  logic        tx_clk;
  logic        tx_locked;
  logic        pipe_clk;
  logic        pipe_locked;
  logic [15:0] soft_reset;
  logic        reg_rst_n;
  logic        pipe_card_rst_n;
  logic        pipe_a_rst_n;
  logic        pipe_b_rst_n;
  logic        stats_rst_n;
  logic        tx_rst_n;
  logic [7:0]  rx_arst_n;
  logic        tx_lock_good;
  logic        pipe_lock_good;
  logic [1:0]  pipe_in_reset;
  logic        tx_in_reset;
  logic        stats_in_reset;
  logic [7:0]  rx_in_reset;
  logic [1:0]  pipe_soft_reset;
  logic        tx_soft_reset;
  logic        stats_soft_reset;
  logic [7:0]  rx_soft_reset;

  assign soft_reset = {rx_soft_reset, 4'b0000, stats_soft_reset, tx_soft_reset, pipe_soft_reset};

  clock_gen clocks (
    .clk25       (clk25),
    .tx_clk      (tx_clk),
    .tx_locked   (tx_locked),
    .pipe_clk    (pipe_clk),
    .pipe_locked (pipe_locked)
  );

  reset_control resets (
    .reg_clk         (clk25),
    .card_reset_n    (card_reset_n),
    .tx_clk          (tx_clk),
    .tx_locked       (tx_locked),
    .pipe_clk        (pipe_clk),
    .pipe_locked     (pipe_locked),
    .soft_reset      (soft_reset),
    .reg_rst_n       (reg_rst_n),
    .pipe_card_rst_n (pipe_card_rst_n),
    .pipe_a_rst_n    (pipe_a_rst_n),
    .pipe_b_rst_n    (pipe_b_rst_n),
    .stats_rst_n     (stats_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_arst_n       (rx_arst_n),
    .tx_lock_good    (tx_lock_good),
    .pipe_lock_good  (pipe_lock_good),
    .pipe_in_reset   (pipe_in_reset),
    .tx_in_reset     (tx_in_reset),
    .stats_in_reset  (stats_in_reset),
    .rx_in_reset     (rx_in_reset)
  );

  // PORTS
  // Pipe A carries ingress ports 0 to 3 to egress ports 4 to 7, pipe B the reverse.
  logic [7:0]  port_enable;
  logic [7:0]  rx_lost;
  logic [7:0]  rx_ready;
  logic [7:0]  rx_valid;
  logic [7:0]  rx_read;
  rx_word_t    rx_word [8];
  logic [7:0]  tx_wr_en;
  tx_word_t    tx_word [8];
  logic [9:0]  tx_free [8];
  logic [7:0]  tx_ready;
  logic [7:0]  tx_token;
  logic [7:0]  tx_integrity_error;
  logic [7:0]  test_mode;
  logic [10:0] test_length [8];
  logic [15:0] test_count [8];
  logic [7:0]  test_start;
  logic [7:0]  test_load;
  logic [7:0]  test_done;
  logic [7:0]  delay_loadn;
  logic [7:0]  delay_move;
  logic [7:0]  delay_cflag;
  test_events_t test_events [8];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam bit FRONT = port < PIPE_PORTS;

    logic [3:0] rxd_rise;
    logic [3:0] rxd_fall;
    logic       rx_ctl_rise;
    logic       rx_ctl_fall;
    logic [3:0] txd_rise;
    logic [3:0] txd_fall;
    logic       tx_ctl_rise;
    logic       tx_ctl_fall;

    // nextpnr 0.11 routes only global networks 0 to 7 to anything but flop
    // and LUT-RAM clocks, and serves the buffers it adds itself first, each
    // taking the lowest free network. pipe_clk, tx_clk and clk25 also reach
    // block RAMs or PLLs and need one of those eight. With its own buffers on
    // the receive clocks too, those came first and took all eight, and the
    // other three clocks were left unrouted, so the receive clocks have their
    // buffers here.
    logic rx_clk;

    DCCA rx_clock_buffer (
      .CLKI (rgmii_rxc[port]),
      .CE   (1'b1),
      .CLKO (rx_clk)
    );

    rgmii_io io (
      .rgmii_rxc       (rx_clk),
      .rgmii_rx_ctl    (rgmii_rx_ctl[port]),
      .rgmii_rxd       (rgmii_rxd[4*port +: 4]),
      .rxd_rise        (rxd_rise),
      .rxd_fall        (rxd_fall),
      .rx_ctl_rise     (rx_ctl_rise),
      .rx_ctl_fall     (rx_ctl_fall),
      .delay_loadn     (delay_loadn[port]),
      .delay_move      (delay_move[port]),
      .delay_cflag     (delay_cflag[port]),
      .tx_clk          (tx_clk),
      .txd_rise        (txd_rise),
      .txd_fall        (txd_fall),
      .tx_ctl_rise     (tx_ctl_rise),
      .tx_ctl_fall     (tx_ctl_fall),
      .rgmii_txc       (rgmii_txc[port]),
      .rgmii_tx_ctl    (rgmii_tx_ctl[port]),
      .rgmii_txd       (rgmii_txd[4*port +: 4])
    );

    rx_port rx (
      .rx_clk        (rx_clk),
      .rx_arst_n     (rx_arst_n[port]),
      .rxd_rise      (rxd_rise),
      .rxd_fall      (rxd_fall),
      .rx_ctl_rise   (rx_ctl_rise),
      .rx_ctl_fall   (rx_ctl_fall),
      .rx_enable     (port_enable[port]),
      .test_mode     (test_mode[port]),
      .drop_mode     (test_mode[port ^ 4]),
      .test_length   (test_length[port]),
      .test_start    (test_load[port]),
      .pipe_clk      (pipe_clk),
      .pipe_rst_n    (FRONT ? pipe_a_rst_n : pipe_b_rst_n),
      .monitor_rst_n (pipe_card_rst_n),
      .rx_lost       (rx_lost[port]),
      .fifo_ready    (rx_ready[port]),
      .fifo_valid    (rx_valid[port]),
      .fifo_read     (rx_read[port]),
      .fifo_word     (rx_word[port]),
      .test_good     (test_events[port].good),
      .test_bad      (test_events[port].bad),
      .test_drop     (test_events[port].drop)
    );

    tx_port #(.PORT(port)) tx (
      .pipe_clk    (pipe_clk),
      .pipe_rst_n  (FRONT ? pipe_b_rst_n : pipe_a_rst_n),
      .wr_en       (tx_wr_en[port]),
      .wr_word     (tx_word[port]),
      .wr_free     (tx_free[port]),
      .wr_ready    (tx_ready[port]),
      .token       (tx_token[port]),
      .integrity_error (tx_integrity_error[port]),
      .test_mode   (test_mode[port]),
      .test_length (test_length[port]),
      .test_count  (test_count[port]),
      .test_start  (test_start[port]),
      .test_done   (test_done[port]),
      .tx_clk      (tx_clk),
      .tx_rst_n    (tx_rst_n),
      .txd_rise    (txd_rise),
      .txd_fall    (txd_fall),
      .tx_ctl_rise (tx_ctl_rise),
      .tx_ctl_fall (tx_ctl_fall)
    );
  end

  // REGISTER BUS
  // Request and answer each pass one register stage, because the register unit,
  // both pipes and the statistics unit sit far apart on the die. Every target gets
  // its own copy of the request, kept apart so that synthesis does not merge them.
  logic         bus_req;
  logic         bus_write;
  logic [15:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic [31:0]  bus_rdata;
  (* keep *) logic        target_req   [3];
  (* keep *) logic        target_write [3];
  (* keep *) logic [15:0] target_addr  [3];
  (* keep *) logic [31:0] target_wdata [3];
  logic [2:0]   target_ack;
  logic [31:0]  target_rdata [3];

  for (genvar target = 0; target < 3; target++) begin : g_target
    always_ff @(posedge pipe_clk or negedge pipe_card_rst_n) begin
      if (!pipe_card_rst_n) target_req[target] <= 1'b0;
      else                  target_req[target] <= bus_req;
    end

    always_ff @(posedge pipe_clk) begin
      target_write[target] <= bus_write;
      target_addr[target]  <= bus_addr;
      target_wdata[target] <= bus_wdata;
    end
  end

  always_ff @(posedge pipe_clk or negedge pipe_card_rst_n) begin
    if (!pipe_card_rst_n) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= |target_ack;
      bus_rdata <= target_rdata[0] | target_rdata[1] | target_rdata[2];
    end
  end

  // PIPES
  // Only the receive fields of rx_events and the transmit fields of tx_events are driven.
  /* verilator lint_off UNUSEDSIGNAL */
  port_events_t pipe_rx_events [2][4];
  port_events_t pipe_tx_events [2][4];
  /* verilator lint_on UNUSEDSIGNAL */
  pipe_events_t pipe_events [2];

  logic [1:0] table_ready;
  logic [1:0] counter_sweep;
  logic [1:0] integrity_alarm;

  pipe #(.INDEX(0)) pipe_a (
    .clk        (pipe_clk),
    .rst_n      (pipe_a_rst_n),
    .card_rst_n (pipe_card_rst_n),
    .rx_ready   (rx_ready[3:0]),
    .rx_valid   (rx_valid[3:0]),
    .rx_lost    (rx_lost[3:0]),
    .rx_read    (rx_read[3:0]),
    .rx_word    (rx_word[0:3]),
    .tx_wr_en   (tx_wr_en[7:4]),
    .tx_word    (tx_word[4:7]),
    .tx_free    (tx_free[4:7]),
    .tx_ready   (tx_ready[7:4]),
    .tx_token   (tx_token[7:4]),
    .tx_fifo_error (tx_integrity_error[7:4]),
    .bus_req    (target_req[0]),
    .bus_write  (target_write[0]),
    .bus_addr   (target_addr[0]),
    .bus_wdata  (target_wdata[0]),
    .bus_ack    (target_ack[0]),
    .bus_rdata  (target_rdata[0]),
    .rx_events  (pipe_rx_events[0]),
    .tx_events  (pipe_tx_events[0]),
    .events     (pipe_events[0]),
    .table_ready (table_ready[0]),
    .counter_sweep (counter_sweep[0]),
    .integrity_alarm (integrity_alarm[0])
  );

  pipe #(.INDEX(1)) pipe_b (
    .clk        (pipe_clk),
    .rst_n      (pipe_b_rst_n),
    .card_rst_n (pipe_card_rst_n),
    .rx_ready   (rx_ready[7:4]),
    .rx_valid   (rx_valid[7:4]),
    .rx_lost    (rx_lost[7:4]),
    .rx_read    (rx_read[7:4]),
    .rx_word    (rx_word[4:7]),
    .tx_wr_en   (tx_wr_en[3:0]),
    .tx_word    (tx_word[0:3]),
    .tx_free    (tx_free[0:3]),
    .tx_ready   (tx_ready[3:0]),
    .tx_token   (tx_token[3:0]),
    .tx_fifo_error (tx_integrity_error[3:0]),
    .bus_req    (target_req[1]),
    .bus_write  (target_write[1]),
    .bus_addr   (target_addr[1]),
    .bus_wdata  (target_wdata[1]),
    .bus_ack    (target_ack[1]),
    .bus_rdata  (target_rdata[1]),
    .rx_events  (pipe_rx_events[1]),
    .tx_events  (pipe_tx_events[1]),
    .events     (pipe_events[1]),
    .table_ready (table_ready[1]),
    .counter_sweep (counter_sweep[1]),
    .integrity_alarm (integrity_alarm[1])
  );

  // STATISTICS
  // A port's receive events come from its ingress pipe and its transmit events from its
  // egress pipe, so each field is taken from one side only.
  port_events_t port_events [8];

  for (genvar port = 0; port < PORTS; port++) begin : g_events
    localparam int INGRESS = port / PIPE_PORTS;
    localparam int EGRESS  = 1 - INGRESS;
    localparam int LANE    = port % PIPE_PORTS;

    port_events_t merged, tx_side;
    /* verilator lint_off UNUSEDSIGNAL */
    port_events_t rx_side;  // transmit fields unused
    /* verilator lint_on UNUSEDSIGNAL */

    assign rx_side = pipe_rx_events[INGRESS][LANE];
    assign tx_side = pipe_tx_events[EGRESS][LANE];

    always_comb begin
      merged                 = tx_side;
      merged.rx_frame        = rx_side.rx_frame;
      merged.rx_bytes        = rx_side.rx_bytes;
      merged.rx_fcs_error    = rx_side.rx_fcs_error;
      merged.rx_length_error = rx_side.rx_length_error;
      merged.rx_error        = rx_side.rx_error;
      merged.rx_full_drop    = rx_side.rx_full_drop;
      merged.rx_clock_loss   = rx_side.rx_clock_loss;
      merged.rx_aborted      = rx_side.rx_aborted;
      merged.internal_error  = rx_side.internal_error;
    end

    assign port_events[port] = merged;
  end

  statistics stats (
    .clk         (pipe_clk),
    .rst_n       (stats_rst_n),
    .port_events (port_events),
    .pipe_events (pipe_events),
    .test_events (test_events),
    .tx_internal (tx_integrity_error),
    .bus_req     (target_req[2]),
    .bus_write   (target_write[2]),
    .bus_addr    (target_addr[2]),
    .bus_wdata   (target_wdata[2]),
    .bus_ack     (target_ack[2]),
    .bus_rdata   (target_rdata[2])
  );

  // REGISTER UNIT
  logic       spi_miso_out;
  logic       spi_miso_oe;
  logic       mdio_front_out;
  logic       mdio_front_oe;
  logic       mdio_host_out;
  logic       mdio_host_oe;
  logic       flash_clk;

  reg_unit #(
    .GOLDEN      (GOLDEN),
    .WDOG_CYCLES (WDOG_CYCLES)
  ) registers (
    .clk               (clk25),
    .rst_n             (reg_rst_n),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso_out),
    .spi_miso_oe       (spi_miso_oe),
    .irq_n             (irq_n),
    .tx_pll_lock       (tx_lock_good),
    .pipe_pll_lock     (pipe_lock_good),
    .rx_lost           (rx_lost),
    .table_ready       (table_ready),
    .counter_sweep     (counter_sweep),
    .integrity_alarm   (integrity_alarm),
    .pipe_in_reset     (pipe_in_reset),
    .tx_in_reset       (tx_in_reset),
    .stats_in_reset    (stats_in_reset),
    .rx_in_reset       (rx_in_reset),
    .pipe_soft_reset   (pipe_soft_reset),
    .tx_soft_reset     (tx_soft_reset),
    .stats_soft_reset  (stats_soft_reset),
    .rx_soft_reset     (rx_soft_reset),
    .rx_enable         (port_enable),
    .test_mode         (test_mode),
    .test_length       (test_length),
    .test_count        (test_count),
    .test_start        (test_start),
    .test_load         (test_load),
    .test_done         (test_done),
    .delay_loadn       (delay_loadn),
    .delay_move        (delay_move),
    .delay_cflag       (delay_cflag),
    .phy_front_reset_n (phy_reset_front_n),
    .phy_host_reset_n  (phy_reset_host_n),
    .phy_front_int_n   (phy_int_front_n),
    .phy_host_int_n    (phy_int_host_n),
    .mdc_front         (mdc_front),
    .mdio_front_out    (mdio_front_out),
    .mdio_front_oe     (mdio_front_oe),
    .mdio_front_in     (mdio_front),
    .mdc_host          (mdc_host),
    .mdio_host_out     (mdio_host_out),
    .mdio_host_oe      (mdio_host_oe),
    .mdio_host_in      (mdio_host),
    .reload_n          (reload_n),
    .flash_cs_n        (flash_cs_n),
    .flash_clk         (flash_clk),
    .flash_mosi        (flash_mosi),
    .flash_miso        (flash_miso),
    .pipe_clk          (pipe_clk),
    .pipe_card_rst_n   (pipe_card_rst_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata)
  );

  // TRISTATE PINS
  assign spi_miso   = spi_miso_oe   ? spi_miso_out   : 1'bz;
  assign mdio_front = mdio_front_oe ? mdio_front_out : 1'bz;
  assign mdio_host  = mdio_host_oe  ? mdio_host_out  : 1'bz;

  // FLASH CLOCK
  // MCLK is a dedicated configuration pin and can only be driven through USRMCLK.
  USRMCLK flash_clock (
    .USRMCLKI  (flash_clk),
    .USRMCLKTS (1'b0)
  );

endmodule
