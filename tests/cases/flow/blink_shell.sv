module blink_shell #(
  parameter int          VARIANT  = 0,
  parameter bit          GOLDEN   = 1'b0,
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic       clk25,
  input  logic       button,
  output logic [3:0] led
);
  logic [23:0] count;
  logic [3:0]  shown;
  logic [3:0]  pattern;

  always_ff @(posedge clk25)
    if (button) count <= '0;
    else        count <= count + 1'b1;

  always_ff @(posedge clk25)
    shown <= count[23:20];

  variant_core #(.VARIANT(VARIANT), .GOLDEN(GOLDEN), .BUILD_ID(BUILD_ID)) core (
    .clk     (clk25),
    .shown   (shown),
    .pattern (pattern)
  );

  always_ff @(posedge clk25)
    led <= pattern;
endmodule
