module net_rgmii_rx #(
  // taps of 25 ps that put the data back where the PHY's receive delay placed them against RXC,
  // after the clock insertion of the PCLK ball and the primary tree (Timing budgets, RGMII receive)
  parameter int INPUT_DELAY_TAPS = 18
) (
  input  logic       eth_rx_clk,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       rx_valid,
  output logic       rx_error,
  output logic [7:0] rx_byte
);

  // Q0 holds the rising-edge half (low nibble, RX_DV) and Q1 the falling-edge
  // half that follows it (high nibble, RX_DV xor RX_ER).
  logic [4:0] pins;
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pins = {eth_rx_ctl, eth_rxd};

  for (genvar i = 0; i < 5; i++) begin : capture
    DELAYG #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(INPUT_DELAY_TAPS)
    ) delay (
      .A(pins[i]),
      .Z(delayed[i])
    );

    IDDRX1F ddr (
      .D   (delayed[i]),
      .SCLK(eth_rx_clk),
      .RST (1'b0),
      .Q0  (rise[i]),
      .Q1  (fall[i])
    );
  end

  always_ff @(posedge eth_rx_clk) begin
    rx_byte  <= {fall[3:0], rise[3:0]};
    rx_valid <= rise[4];
    rx_error <= rise[4] ^ fall[4];
  end

endmodule
