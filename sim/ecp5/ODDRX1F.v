`timescale 1ns / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

  reg first = 1'b0;
  reg second = 1'b0;
  reg second_held = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) {second, first} <= 2'd0;
    else {second, first} <= {D1, D0};

  always @(negedge SCLK or posedge RST)
    if (RST) second_held <= 1'b0;
    else second_held <= second;

  // D0 leaves while SCLK is high, D1 while it is low
  assign Q = SCLK ? first : second_held;

endmodule
