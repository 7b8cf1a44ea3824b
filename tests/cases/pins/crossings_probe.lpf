FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "clk25" SITE "B11";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
LOCATE COMP "pin_a" SITE "A12";
IOBUF PORT "pin_a" IO_TYPE=LVCMOS33;
LOCATE COMP "pin_b" SITE "A13";
IOBUF PORT "pin_b" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "rxd0" SITE "H5";
IOBUF PORT "rxd0" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rxc0" 125 MHZ;
LOCATE COMP "rxc0" SITE "F2";
IOBUF PORT "rxc0" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rxc1" 125 MHZ;
LOCATE COMP "rxc1" SITE "G3";
IOBUF PORT "rxc1" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[0]" SITE "C3";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[1]" SITE "D3";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[2]" SITE "F4";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[3]" SITE "E3";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[4]" SITE "E5";
IOBUF PORT "dout[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[5]" SITE "F5";
IOBUF PORT "dout[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[6]" SITE "C4";
IOBUF PORT "dout[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[7]" SITE "B4";
IOBUF PORT "dout[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[8]" SITE "A3";
IOBUF PORT "dout[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[9]" SITE "B3";
IOBUF PORT "dout[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[10]" SITE "E4";
IOBUF PORT "dout[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[11]" SITE "D5";
IOBUF PORT "dout[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[12]" SITE "K4";
IOBUF PORT "dout[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[13]" SITE "L4";
IOBUF PORT "dout[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[14]" SITE "L5";
IOBUF PORT "dout[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[15]" SITE "M5";
IOBUF PORT "dout[15]" IO_TYPE=LVCMOS25;
