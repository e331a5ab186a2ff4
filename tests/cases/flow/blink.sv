module blink #(parameter int VARIANT = 0) (
  input  logic       clk25,
  input  logic       button,
  output logic [3:0] led
);
  logic [23:0] count;

  always_ff @(posedge clk25)
    if (button) count <= '0;
    else        count <= count + 1'b1;

  assign led = count[23:20];
endmodule
