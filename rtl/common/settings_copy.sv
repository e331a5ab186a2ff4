module settings_copy #(
  parameter int W = 32
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic [W-1:0] src_data,

  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic [W-1:0] dst_data,
  output logic         dst_loaded
);

  logic copy_valid;
  logic dst_hold;

  toggle_xfer #(.W(W)) transfer (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_valid (1'b1),
    .src_data  (src_data),
    .src_ready (),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_valid (copy_valid),
    .dst_data  (dst_data)
  );

  // same hold as the far end of the transfer
  reset_sync dst_reset (.clk(dst_clk), .arst_in(src_rst | dst_rst), .rst_out(dst_hold));

  always_ff @(posedge dst_clk)
    if (dst_hold)
      dst_loaded <= 1'b0;
    else if (copy_valid)
      dst_loaded <= 1'b1;

endmodule
