`timescale 1ns / 1ps

module OSCG #(
    parameter DIV = 128
) (
    output OSC
);

  // nominal 310 MHz divided by DIV
  localparam real HALF_NS = 1000.0 / 310.0 * DIV / 2.0;

  reg clock = 1'b0;

  always #(HALF_NS) clock = ~clock;

  assign OSC = clock;

endmodule
