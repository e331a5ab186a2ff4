module flash_ident #(
  parameter int VARIANT = 0,
  parameter bit GOLDEN  = 1'b0
) (
  input  logic        clk,
  input  logic [1:0]  address,
  output logic [15:0] data
);
  always_ff @(posedge clk)
    case (address)
      2'd0:    data <= 16'h5044;
      2'd1:    data <= {7'h0, GOLDEN, 8'(VARIANT)};
      2'd2:    data <= 16'h1234;
      default: data <= '0;
    endcase
endmodule
