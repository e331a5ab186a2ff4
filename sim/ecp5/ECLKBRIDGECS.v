`timescale 1ns / 1ps

module ECLKBRIDGECS (
    input  CLK0,
    input  CLK1,
    input  SEL,
    output ECSOUT
);

  // The select is meant to be static. A change while the clocks run can glitch here.
  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
