`timescale 1ns / 1ps

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);

  localparam real TAP_NS = 0.025;

  reg delayed = 1'b0;

  always @(A) delayed <= #(TAP_NS * DEL_VALUE) A;

  assign Z = delayed;

endmodule
