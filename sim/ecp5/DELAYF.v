`timescale 1ns / 1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

  // one tap is 25 ps, 128 taps
  localparam real TAP_NS = 0.025;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF %m: DEL_MODE %s is modelled with DEL_VALUE %0d taps", DEL_MODE, DEL_VALUE);
  end

  reg [6:0] taps = DEL_VALUE;
  reg       last_direction = 1'b0;
  reg       delayed = 1'b0;

  // a step happens on the falling edge of MOVE, DIRECTION 0 adds delay
  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      taps <= DEL_VALUE;
      last_direction <= 1'b0;
    end else begin
      last_direction <= DIRECTION;
      if (!DIRECTION && taps != 7'd127) taps <= taps + 7'd1;
      else if (DIRECTION && taps != 7'd0) taps <= taps - 7'd1;
    end
  end

  // transport delay
`ifdef VERILATOR
  // an intra-assignment delay holds the whole process in Verilator and drops
  // the edges that arrive meanwhile, so each edge gets a process of its own
  always @(A) begin : transport
    automatic reg value = A;
    automatic realtime wait_ns = TAP_NS * taps;
    fork
      begin
        #(wait_ns);
        delayed = value;
      end
    join_none
  end
`else
  always @(A) delayed <= #(TAP_NS * taps) A;
`endif

  assign Z = delayed;
  assign CFLAG = last_direction ? taps == 7'd0 : taps == 7'd127;

endmodule
