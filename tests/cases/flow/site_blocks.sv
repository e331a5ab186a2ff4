module site_blocks_core (
  input  logic       clk,
  input  logic       button,
  output logic [3:0] led
);
  logic [8:0]  address;
  logic [17:0] words [512];
  logic [17:0] word;
  logic [35:0] product;

  always_ff @(posedge clk) begin
    address <= address + 1'b1;
    if (button) words[address] <= {address, address};
    word    <= words[address];
    product <= $signed(word) * $signed({address, address});
  end

  assign led = product[35:32] ^ word[3:0];
endmodule

module site_blocks (
  input  logic       clk25,
  input  logic       button,
  output logic [3:0] led
);
  site_blocks_core core (.clk(clk25), .button(button), .led(led));
endmodule
