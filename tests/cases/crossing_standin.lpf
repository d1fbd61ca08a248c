FREQUENCY PORT "clk_a" 125 MHZ;
FREQUENCY PORT "clk_b" 85 MHZ;
LOCATE COMP "clk_a" SITE "A6";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "B6";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
LOCATE COMP "din[0]" SITE "E6";
IOBUF PORT "din[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[1]" SITE "D6";
IOBUF PORT "din[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[2]" SITE "E7";
IOBUF PORT "din[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[3]" SITE "D7";
IOBUF PORT "din[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[4]" SITE "C6";
IOBUF PORT "din[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[5]" SITE "C7";
IOBUF PORT "din[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[6]" SITE "E8";
IOBUF PORT "din[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[7]" SITE "D8";
IOBUF PORT "din[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "level" SITE "C8";
IOBUF PORT "level" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[0]" SITE "B8";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]" SITE "A7";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]" SITE "A8";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]" SITE "D9";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[4]" SITE "E9";
IOBUF PORT "dout[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[5]" SITE "C9";
IOBUF PORT "dout[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[6]" SITE "D10";
IOBUF PORT "dout[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[7]" SITE "B9";
IOBUF PORT "dout[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "flag" SITE "A9";
IOBUF PORT "flag" IO_TYPE=LVCMOS33;
