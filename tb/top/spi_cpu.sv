// Management CPU model: SPI master in mode 0 at 5 MHz.
`timescale 1ps / 1ps

module spi_cpu #(
  parameter int HALF_PERIOD_NS = 100,  // SCK 5 MHz
  parameter int SETUP_NS       = 40,   // assumed master setup before the SCK rise
  parameter int HOLD_NS        = 40,   // assumed master hold after the SCK rise
  parameter int SELECT_NS      = 200,  // CS_N low to the first SCK rise
  parameter int DESELECT_NS    = 200   // CS_N high between transfers
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import tb_pkg::*;

  logic [7:0] last_status;
  int         transfers;
  int         window_errors;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    transfers = 0;
    window_errors = 0;
  end

  // One bit: MOSI set while SCK is low, MISO taken at the end of the master's
  // hold window and required to be stable from its setup point on.
  int     bit_number;
  longint miso_change_ps;
  longint rise_ps;

  always @(miso)
    miso_change_ps = $time;

  bit  bit_used;

  task automatic shift_bit(input logic out_bit, output logic in_bit);
    logic early;
    mosi = out_bit;
    #((HALF_PERIOD_NS - SETUP_NS) * 1ns);
    early = miso;
    #(SETUP_NS * 1ns);
    sck = 1'b1;
    rise_ps = $time;
    #(HOLD_NS * 1ns);
    in_bit = miso;
    if (bit_used && in_bit !== early) begin
      window_errors++;
      fail($sformatf("SPI: MISO moved %0d ns from the SCK rise, inside the sample window of bit %0d of transfer %0d",
                     (miso_change_ps - rise_ps) / 1000, bit_number, transfers));
    end
    bit_number++;
    #((HALF_PERIOD_NS - HOLD_NS) * 1ns);
    sck = 1'b0;
  endtask

  // One loop shifts the whole frame. Verilator inlines transfer at every call,
  // and each further loop would add another copy of shift_bit to the C++ model.
  task automatic transfer(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic [7:0] status);
    bit          read_access = opcode == 8'h03;
    int          length = read_access ? 64 : 56;
    logic [63:0] out_bits = read_access ? {opcode, address, 40'd0} : {opcode, address, write_data, 8'd0};
    logic [63:0] in_bits = '0;
    logic        in_bit;
    cs_n = 1'b0;
    bit_number = 0;
    #(SELECT_NS * 1ns);
    for (int i = 0; i < length; i++) begin
      bit_used = i < 8 || (read_access && i >= 32);  // status byte and read data
      shift_bit(out_bits[63 - i], in_bit);
      in_bits = {in_bits[62:0], in_bit};
    end
    status = in_bits[length - 1 -: 8];
    read_data = read_access ? in_bits[31:0] : '0;
    #(HALF_PERIOD_NS * 1ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    transfers++;
    last_status = status;
    #(DESELECT_NS * 1ns);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [7:0]  status;
    transfer(8'h02, address, data, unused, status);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    transfer(8'h03, address, 32'd0, data, status);
  endtask

  // Counters are read low word first, which takes the snapshot.
  task automatic read_counter(input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read(16'h3000 + 16'(8 * index), low);
    read(16'h3000 + 16'(8 * index + 4), high);
    value = {high, low};
  endtask

endmodule
