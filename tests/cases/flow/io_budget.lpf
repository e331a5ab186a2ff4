LOCATE COMP "clk25" SITE "A19";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "eth_rxc" SITE "B12";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rx_ctl" SITE "C12";
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[0]" SITE "D12";
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[1]" SITE "E12";
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[2]" SITE "A12";
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[3]" SITE "A13";
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txc" SITE "B13";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_tx_ctl" SITE "C13";
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_txd[0]" SITE "D13";
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_txd[1]" SITE "E13";
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_txd[2]" SITE "A14";
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth_txd[3]" SITE "C14";
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "eth_rxc" 125 MHZ;
