LOCATE COMP "clk25" SITE "A19";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "button" SITE "C6";
IOBUF PORT "button" IO_TYPE=LVCMOS25;
LOCATE COMP "led[0]" SITE "B15";
LOCATE COMP "led[1]" SITE "C15";
LOCATE COMP "led[2]" SITE "D15";
LOCATE COMP "led[3]" SITE "E15";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25;
