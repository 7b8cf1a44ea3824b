// RGMII double-data-rate I/O cells of one port.
module rgmii_io (
  // RECEIVE PINS AND NIBBLES
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rx_ctl_rise,
  output logic       rx_ctl_fall,

  // RECEIVE DELAY CONTROLS
  // Asynchronous inputs of the DELAYF cells, driven straight from register-domain flops.
  input  logic       delay_loadn,
  input  logic       delay_move,
  output logic       delay_cflag,     // RX_CTL cell

  // TRANSMIT NIBBLES AND PINS
  input  logic       tx_clk,
  input  logic [3:0] txd_rise,
  input  logic [3:0] txd_fall,
  input  logic       tx_ctl_rise,
  input  logic       tx_ctl_fall,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic [4:0] rx_pin;
  logic [4:0] rx_delayed;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] rx_cflag;     // the five cells move together, so the RX_CTL flag stands for all
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] tx_rise;
  logic [4:0] tx_fall;
  logic [4:0] tx_pin;

  // RECEIVE CAPTURE
  assign rx_pin = {rgmii_rx_ctl, rgmii_rxd};

  // DIRECTION is tied to 0 because a step takes the DIRECTION latched at the MOVE fall
  // before, so a reversal leaves the cell two taps from the count. A lower tap is reached
  // through LOADN to DEL_VALUE 0 and a climb.
  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (rx_pin[i]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (1'b0),
      .Z         (rx_delayed[i]),
      .CFLAG     (rx_cflag[i])
    );

    IDDRX1F capture (
      .D    (rx_delayed[i]),
      .SCLK (rgmii_rxc),
      .RST  (1'b0),
      .Q0   (rx_rise[i]),
      .Q1   (rx_fall[i])
    );
  end

  assign rxd_rise    = rx_rise[3:0];
  assign rxd_fall    = rx_fall[3:0];
  assign rx_ctl_rise = rx_rise[4];
  assign rx_ctl_fall = rx_fall[4];
  assign delay_cflag = rx_cflag[4];

  // TRANSMIT LAUNCH
  assign tx_rise = {tx_ctl_rise, txd_rise};
  assign tx_fall = {tx_ctl_fall, txd_fall};

  for (genvar i = 0; i < 5; i++) begin : g_tx
    ODDRX1F launch (
      .SCLK (tx_clk),
      .RST  (1'b0),
      .D0   (tx_rise[i]),
      .D1   (tx_fall[i]),
      .Q    (tx_pin[i])
    );
  end

  assign rgmii_txd    = tx_pin[3:0];
  assign rgmii_tx_ctl = tx_pin[4];

  // The clock leaves edge aligned with the data because the PHY adds the transmit skew.
  ODDRX1F clock_launch (
    .SCLK (tx_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
