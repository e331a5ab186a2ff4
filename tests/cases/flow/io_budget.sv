module io_budget #(
  parameter int TAPS = 18
) (
  input  logic       clk25,
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  logic [4:0] pins, delayed, rise, fall;
  logic [4:0] held_rise, held_fall;

  assign pins = {eth_rx_ctl, eth_rxd};

  for (genvar i = 0; i < 5; i++) begin : capture
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAPS)) delay (.A(pins[i]), .Z(delayed[i]));
    IDDRX1F ddr (.D(delayed[i]), .SCLK(eth_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  always_ff @(posedge eth_rxc) begin
    held_rise <= rise;
    held_fall <= fall;
  end

  logic tx_clk, locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(clk25), .CLKFB(tx_clk), .CLKOP(tx_clk), .LOCK(locked), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  logic [4:0] sent_rise, sent_fall;

  always_ff @(posedge tx_clk) begin
    sent_rise <= held_rise;
    sent_fall <= held_fall;
  end

  for (genvar i = 0; i < 4; i++) begin : send
    ODDRX1F ddr (.SCLK(tx_clk), .RST(1'b0), .D0(sent_rise[i]), .D1(sent_fall[i]), .Q(eth_txd[i]));
  end
  ODDRX1F control (.SCLK(tx_clk), .RST(1'b0), .D0(sent_rise[4]), .D1(sent_fall[4] & locked), .Q(eth_tx_ctl));
  ODDRX1F clock (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

endmodule
