module trigger_out #(
  parameter bit IO_CELLS = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [15:0] crossing,
  input  logic [15:0] mask,
  input  logic [9:0]  width,
  output logic        pin
);

  logic [15:0] crossing_seen;
  logic        hit;
  logic [9:0]  remaining;
  logic        level;

  // The crossings come from the output registers of variant_core and land here
  // with nothing in front. The mask and OR act on the landing register and
  // drive the I/O register in the same cycle, and the stretch holds the rest
  // of the pulse.
  always_ff @(posedge clk)
    if (rst) crossing_seen <= '0;
    else     crossing_seen <= crossing;

  assign hit = |(crossing_seen & mask) && width != '0;

  always_ff @(posedge clk)
    if (rst || !run)
      remaining <= '0;
    else if (hit)
      remaining <= width - 1'b1;
    else if (remaining != '0)
      remaining <= remaining - 1'b1;

  assign level = run && (hit || remaining != '0);

  // The last register sits in the I/O cell, so the pin timing is the same in
  // every placement. Out of context there is no pad, and a flop stands in.
  if (IO_CELLS) begin : pad
    ODDRX1F output_register (.SCLK(clk), .RST(rst), .D0(level), .D1(level), .Q(pin));
  end else begin : fabric
    always_ff @(posedge clk)
      if (rst) pin <= 1'b0;
      else     pin <= level;
  end

endmodule
