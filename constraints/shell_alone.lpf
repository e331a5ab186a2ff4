# The shell placed alone is timed about 15 % above the image's clocks: sys_clk 115 and eth_tx_clk
# 143.75 MHz from 28.75 MHz at clk25, proc_clk 92, the capture clocks 161 (a quarter of the bit
# clock) and eth_rx_clk 144 MHz. These lines follow constraints/snowpack.lpf and replace its frequencies.
FREQUENCY PORT "clk_sample" 92 MHZ;
FREQUENCY PORT "clk25" 28.75 MHZ;
FREQUENCY PORT "adc_a_dco" 322 MHZ;
FREQUENCY PORT "adc_b_dco" 322 MHZ;
FREQUENCY PORT "eth_rxc" 144 MHZ;
