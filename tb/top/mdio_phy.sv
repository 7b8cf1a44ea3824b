// Clause 22 management port of a quad PHY, answering at four consecutive addresses.
`timescale 1ps / 1ps

module mdio_phy #(
  parameter logic [4:0] ADDRESS  = 5'd1,   // first PHY of the package, port ADDRESS - 1
  parameter int         DRIVE_NS = 250,    // MDC rise to read data, under the 300 ns limit
  parameter int         AN_US    = 100     // auto-negotiation to link, shortened for simulation
) (
  input  logic mdc,
  inout  wire  mdio
);

  import tb_pkg::*;

  localparam int          PHYS          = 4;
  localparam logic [15:0] CONTROL_RESET = 16'h1140;   // auto-negotiation on, 1000 Mb/s, full duplex
  localparam logic [15:0] STATUS_FIXED  = 16'h7949;
  localparam int          BIT_RESET     = 15;
  localparam int          BIT_LOOPBACK  = 14;
  localparam int          BIT_SPEED_LSB = 13;
  localparam int          BIT_AN_ENABLE = 12;
  localparam int          BIT_AN_RESTART = 9;
  localparam int          BIT_SPEED_MSB = 6;

  logic [15:0] files [PHYS][32];
  logic [15:0] registers [32];             // file of the first PHY
  bit          loopback [PHYS];            // MAC-side loopback in effect
  bit          link [PHYS];
  bit          link_latched [PHYS];        // status bit 2, latched low until read
  int          negotiations [PHYS];        // auto-negotiations started
  int          writes;
  int          reads;
  int          foreign;                    // frames for another address
  bit          drive;
  logic        value;

  assign mdio = drive ? value : 1'bz;

  // A partner is present from power-up, so every link starts up.
  initial begin
    for (int phy = 0; phy < PHYS; phy++) begin
      foreach (files[phy][i])
        files[phy][i] = {8'h5E, 3'd0, ADDRESS + 5'(phy)} ^ 16'(i << 8);
      files[phy][0] = CONTROL_RESET;
      files[phy][1] = STATUS_FIXED;
      link[phy] = 1'b1;
      link_latched[phy] = 1'b1;
    end
    registers = files[0];
    drive = 1'b0;
    value = 1'b1;
  end

  // REGISTERS
  // Loopback is honoured only at 1000 Mb/s with auto-negotiation off. With
  // bit 14 alone the PHY would loop at whatever speed it negotiates, so the
  // model then loops nothing back.
  function automatic bit loopback_honoured(logic [15:0] control);
    return control[BIT_LOOPBACK] && !control[BIT_AN_ENABLE] && control[BIT_SPEED_MSB] && !control[BIT_SPEED_LSB];
  endfunction

  function automatic logic [15:0] read_register(int phy, logic [4:0] index);
    logic [15:0] data = files[phy][index];
    if (index == 5'd1) begin
      data[2] = link_latched[phy];
      data[5] = link[phy];
      link_latched[phy] = link[phy];
    end
    return data;
  endfunction

  task automatic write_register(int phy, logic [4:0] index, logic [15:0] data);
    if (index == 5'd0) begin
      logic [15:0] control = data[BIT_RESET] ? CONTROL_RESET : data;
      bit          restart = control[BIT_AN_ENABLE]
                             && (data[BIT_RESET] || data[BIT_AN_RESTART] || !files[phy][0][BIT_AN_ENABLE]);
      control[BIT_RESET] = 1'b0;
      control[BIT_AN_RESTART] = 1'b0;
      if (restart || control[BIT_AN_ENABLE] != files[phy][0][BIT_AN_ENABLE]
          || control[BIT_LOOPBACK] != files[phy][0][BIT_LOOPBACK])
        drop_link(phy);
      files[phy][0] = control;
      loopback[phy] = loopback_honoured(control);
      if (restart)
        negotiate(phy);
      note($sformatf("MDIO PHY %0d: control %04x, loopback %0s", ADDRESS + 5'(phy), control,
                     loopback[phy] ? "on" : "off"));
    end else if (index != 5'd1) begin
      files[phy][index] = data;
    end
    if (phy == 0)
      registers = files[0];
  endtask

  function automatic void drop_link(int phy);
    link[phy] = 1'b0;
    link_latched[phy] = 1'b0;
  endfunction

  // The link comes up AN_US after the last restart, and only if auto-negotiation is still on.
  task automatic negotiate(int phy);
    int round = ++negotiations[phy];
    fork
      begin
        #(AN_US * 1us);
        if (negotiations[phy] == round && files[phy][0][BIT_AN_ENABLE])
          link[phy] = 1'b1;
      end
    join_none
  endtask

  // FRAME DECODE
  // Bits are counted from the first start bit. Header bits 0 to 13 are
  // ST, OP, PHYAD and REGAD, 14 and 15 the turnaround, 16 to 31 the data.
  int          ones;
  int          position = -1;
  logic [31:0] frame_bits;
  logic [1:0]  op;
  logic [4:0]  phy_address;
  logic [4:0]  register;
  int          phy;
  logic [15:0] read_data;
  bit          answering;

  always @(posedge mdc) begin
    logic line;
    line = mdio;

    if (position < 0) begin
      if (line === 1'b1)
        ones++;
      else if (line === 1'b0 && ones >= 32) begin
        position = 0;
        frame_bits = '0;
      end else
        ones = 0;
    end

    if (position >= 0) begin
      frame_bits = {frame_bits[30:0], line === 1'b1};
      if (position == 13) begin
        op = frame_bits[11:10];
        phy_address = frame_bits[9:5];
        register = frame_bits[4:0];
        phy = int'(phy_address) - int'(ADDRESS);
        if (frame_bits[13:12] != 2'b01 || !(op inside {2'b01, 2'b10})) begin
          fail($sformatf("MDIO PHY %0d: bad start or op %014b", ADDRESS, frame_bits[13:0]));
          position = -2;
        end
        if (phy < 0 || phy >= PHYS) begin
          foreign++;
          phy = -1;
        end
        answering = phy >= 0 && op == 2'b10;
        if (answering)
          read_data = read_register(phy, register);
      end

      // read data leave a fixed delay after the rising edge
      if (answering && position >= 14 && position <= 30)
        put(position == 14 ? 1'b0 : read_data[30 - position]);
      else if (answering && position == 31)
        release_line();

      if (position == 31) begin
        if (op == 2'b01 && phy >= 0) begin
          if (frame_bits[17:16] != 2'b10)
            fail($sformatf("MDIO PHY %0d: write turnaround %02b", phy_address, frame_bits[17:16]));
          write_register(phy, register, frame_bits[15:0]);
          writes++;
        end else if (op == 2'b10 && phy >= 0)
          reads++;
        answering = 1'b0;
        position = -2;
      end
      position++;
      if (position < 0)
        ones = 0;
    end
  end

  task automatic put(input logic bit_value);
    fork
      begin
        #(DRIVE_NS * 1ns);
        value = bit_value;
        drive = 1'b1;
      end
    join_none
  endtask

  task automatic release_line();
    fork
      begin
        #(DRIVE_NS * 1ns);
        drive = 1'b0;
      end
    join_none
  endtask

endmodule
