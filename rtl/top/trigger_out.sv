module trigger_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [15:0] crossing,
  input  logic [15:0] mask,
  input  logic [9:0]  width,
  output logic        pin
);

  logic       hit;
  logic [9:0] remaining;
  logic       level;

  always_ff @(posedge clk)
    if (rst || !run) begin
      hit   <= 1'b0;
      remaining <= '0;
    end else begin
      hit <= |(crossing & mask);
      if (hit)
        remaining <= width;
      else if (remaining != '0)
        remaining <= remaining - 1'b1;
    end

  assign level = run && remaining != '0;

  // the last register sits in the I/O cell, so the pin timing is the same in every placement
  ODDRX1F output_register (.SCLK(clk), .RST(rst), .D0(level), .D1(level), .Q(pin));

endmodule
