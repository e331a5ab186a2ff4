module reset_sync (
  input  logic clk,
  input  logic arst_in,
  output logic rst_out
);

  logic [2:0] chain;

  always_ff @(posedge clk or posedge arst_in)
    if (arst_in) chain <= 3'b111;
    else         chain <= {chain[1:0], 1'b0};

  assign rst_out = chain[2];

endmodule
