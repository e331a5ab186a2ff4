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
  // the edges that arrive meanwhile, so each edge gets a process of its own
  always @(A) begin : transport
    automatic reg value = A;
    automatic realtime wait_ns = TAP_NS * DEL_VALUE;
    fork
      begin
        #(wait_ns);
        delayed = value;
      end
    join_none
  end
`else
  always @(A) delayed <= #(TAP_NS * DEL_VALUE) A;
`endif

  assign Z = delayed;

endmodule
