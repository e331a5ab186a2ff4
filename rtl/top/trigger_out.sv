module trigger_out #(
  parameter bit IO_CELLS = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        loaded,
  input  logic [15:0] crossing,
  input  logic [15:0] mask,
  input  logic [9:0]  width,
  output logic        pin
);

  // The crossings come from the output registers of variant_core and go
  // straight into one OR register per side, each with its own copy of the mask
  // beside it. After the two side registers only one LUT stands in front of
  // the I/O register, so both sides have the same depth to the pin.
  logic       enabled;
  logic [1:0] hit;

  always_ff @(posedge clk)
    enabled <= loaded && width != '0;

  for (genvar side = 0; side < 2; side++) begin : side_or
    (* keep *) logic [7:0] mask_side;

    always_ff @(posedge clk)
      mask_side <= mask[8*side +: 8];

    always_ff @(posedge clk)
      hit[side] <= enabled && |(crossing[8*side +: 8] & mask_side);
  end

  // stretch, with its nonzero count kept as a register of its own
  logic [9:0] remaining;
  logic       stretching;
  logic [9:0] remaining_next;
  logic       level;

  always_comb
    if (rst || !run)
      remaining_next = '0;
    else if (hit != '0)
      remaining_next = width - 1'b1;
    else if (stretching)
      remaining_next = remaining - 1'b1;
    else
      remaining_next = '0;

  always_ff @(posedge clk) begin
    remaining  <= remaining_next;
    stretching <= remaining_next != '0;
  end

  assign level = run && (hit[0] || hit[1] || stretching);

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
