module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* keep *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in) rst_out <= 1'b1;
    else        rst_out <= 1'b0;

endmodule
