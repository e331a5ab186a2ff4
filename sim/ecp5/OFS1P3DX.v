`timescale 1ns / 1ps

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  CD,
    input  D,
    input  SP,
    input  SCLK,
    output Q
);

  // I/O cell register, SP enables the clock and CD clears it at once
  reg state = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD) state <= 1'b0;
    else if (SP) state <= D;

  assign Q = state;

endmodule
