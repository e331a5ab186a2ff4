module sdram_io_reg #(
  parameter int WIDTH = 1,
  parameter bit INPUT = 0,
  parameter bit IO_CELLS = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // out of context there is no pad to pack into, so plain flops stand in
  if (IO_CELLS && INPUT) begin : cells
    for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
      IFS1P3DX capture (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d[i]), .Q(q[i]));
    end
  end else if (IO_CELLS) begin : cells
    for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
      OFS1P3DX launch (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(d[i]), .Q(q[i]));
    end
  end else begin : fabric
    always_ff @(posedge clk)
      q <= d;
  end

endmodule
