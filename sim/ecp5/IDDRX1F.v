`timescale 1ns / 1ps

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);

  reg rising = 1'b0;
  reg falling = 1'b0;
  reg [1:0] out = 2'd0;

  always @(posedge SCLK or posedge RST)
    if (RST) rising <= 1'b0;
    else rising <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else falling <= D;

  // Q0 is the bit of the rising edge, Q1 the bit of the falling edge after it
  always @(posedge SCLK or posedge RST)
    if (RST) out <= 2'd0;
    else out <= {falling, rising};

  assign {Q1, Q0} = out;

endmodule
