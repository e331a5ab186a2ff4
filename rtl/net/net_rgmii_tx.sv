module net_rgmii_tx (
  input  logic       eth_tx_clk,
  input  logic       tx_valid,
  input  logic [7:0] tx_byte,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  logic       valid;
  logic [7:0] data;

  always_ff @(posedge eth_tx_clk) begin
    valid <= tx_valid;
    data  <= tx_byte;
  end

  for (genvar i = 0; i < 4; i++) begin : lane
    ODDRX1F ddr (.SCLK(eth_tx_clk), .RST(1'b0), .D0(data[i]), .D1(data[i+4]), .Q(eth_txd[i]));
  end

  ODDRX1F control (.SCLK(eth_tx_clk), .RST(1'b0), .D0(valid), .D1(valid), .Q(eth_tx_ctl));

  // TXC leaves edge-aligned with the data, the PHY adds its internal 2 ns delay
  ODDRX1F clock (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

endmodule
