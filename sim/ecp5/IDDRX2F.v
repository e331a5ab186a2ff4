`timescale 1ns / 1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);

  // bits in arrival order, history[6] is the newest
  reg [6:0] history = 7'd0;
  reg [3:0] word = 4'd0;
  reg [3:0] out = 4'd0;
  reg [1:0] slip = 2'd0;
  reg       align_last = 1'b0;

  wire [6:0] next_history = {D, history[6:1]};

  // the word is taken on the falling ECLK edge before SCLK rises, which keeps
  // the hand-over free of races against the divider
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      history <= 7'd0;
      word    <= 4'd0;
    end else begin
      history <= next_history;
      if (!ECLK && SCLK === 1'b0) word <= next_history[6 - slip -: 4];
    end
  end

  // each rising edge of ALIGNWD moves the word boundary one bit earlier
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      out <= 4'd0;
      slip <= 2'd0;
      align_last <= 1'b0;
    end else begin
      out <= word;
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) slip <= slip + 2'd1;
    end
  end

  // Q0 holds the oldest bit
  assign {Q3, Q2, Q1, Q0} = out;

endmodule
