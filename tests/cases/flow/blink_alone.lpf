FREQUENCY PORT "clk25" 28.75 MHZ;
