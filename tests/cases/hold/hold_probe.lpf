LOCATE COMP "clk" SITE "B11";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHZ;
LOCATE COMP "d" SITE "C11";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "A11";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
