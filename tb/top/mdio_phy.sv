// Clause 22 management port of a PHY, answering at one address.
`timescale 1ps / 1ps

module mdio_phy #(
  parameter logic [4:0] ADDRESS  = 5'd1,
  parameter int         DRIVE_NS = 250   // MDC rise to read data, under the 300 ns limit
) (
  input  logic mdc,
  inout  wire  mdio
);

  import tb_pkg::*;

  logic [15:0] registers [32];
  int          writes;
  int          reads;
  int          foreign;                    // frames for another address
  bit          drive;
  logic        value;

  assign mdio = drive ? value : 1'bz;

  initial begin
    foreach (registers[i])
      registers[i] = {8'h5E, 3'd0, ADDRESS} ^ 16'(i << 8);
    drive = 1'b0;
    value = 1'b1;
  end

  // FRAME DECODE
  // Bits are counted from the first start bit. Header bits 0 to 13 are
  // ST, OP, PHYAD and REGAD, 14 and 15 the turnaround, 16 to 31 the data.
  int          ones;
  int          position = -1;
  logic [31:0] frame_bits;
  logic [1:0]  op;
  logic [4:0]  phy_address;
  logic [4:0]  register;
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
        if (frame_bits[13:12] != 2'b01 || !(op inside {2'b01, 2'b10})) begin
          fail($sformatf("MDIO PHY %0d: bad start or op %014b", ADDRESS, frame_bits[13:0]));
          position = -2;
        end
        answering = phy_address == ADDRESS && op == 2'b10;
        if (phy_address != ADDRESS)
          foreign++;
      end

      // read data leave a fixed delay after the rising edge
      if (answering && position >= 14 && position <= 30)
        put(position == 14 ? 1'b0 : registers[register][30 - position]);
      else if (answering && position == 31)
        release_line();

      if (position == 31) begin
        if (op == 2'b01 && phy_address == ADDRESS) begin
          if (frame_bits[17:16] != 2'b10)
            fail($sformatf("MDIO PHY %0d: write turnaround %02b", ADDRESS, frame_bits[17:16]));
          registers[register] = frame_bits[15:0];
          writes++;
        end else if (op == 2'b10 && phy_address == ADDRESS)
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
