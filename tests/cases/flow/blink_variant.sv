module variant_core #(
  parameter int          VARIANT  = 0,
  parameter bit          GOLDEN   = 1'b0,
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic       clk,
  input  logic [3:0] shown,
  output logic [3:0] pattern
);
  logic [3:0] held;

  always_ff @(posedge clk) begin
    held    <= shown;
    pattern <= VARIANT == 0 ? held : held ^ BUILD_ID[3:0] ^ {3'b000, GOLDEN};
  end
endmodule
