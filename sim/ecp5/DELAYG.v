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

`ifdef VERILATOR
  // an intra-assignment delay holds the whole process in Verilator and drops
  // the edges that arrive meanwhile, so each edge gets a process of its own;
  // the loop waits on A itself, because Verilator takes an always block that
  // reads only A for combinational logic and never lets it settle
  initial
    forever begin : transport
      reg value;
      @(A);
      value = A;
      fork
        begin
          automatic reg held = value;
          #(TAP_NS * DEL_VALUE);
          delayed = held;
        end
      join_none
    end
`else
  always @(A) delayed <= #(TAP_NS * DEL_VALUE) A;
`endif

  assign Z = delayed;

endmodule
