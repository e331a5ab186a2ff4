`timescale 1ns / 1ps

module USRMCLK (
    input USRMCLKI,
    input USRMCLKTS
);

  // The dedicated MCLK pin has no port here. A testbench reaches it through
  // this net by hierarchical reference.
  wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
