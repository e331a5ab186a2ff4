`timescale 1ns / 1ps

module USRMCLK (
    input USRMCLKI,
    input USRMCLKTS
);

  // the dedicated MCLK pin has no port here; a testbench reaches it through
  // this net by hierarchical reference
  wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
