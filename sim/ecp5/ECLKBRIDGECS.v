`timescale 1ns / 1ps

module ECLKBRIDGECS (
    input  CLK0,
    input  CLK1,
    input  SEL,
    output ECSOUT
);

  // the select is meant to be static; a change while the clocks run can glitch here
  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
