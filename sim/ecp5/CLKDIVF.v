`timescale 1ns / 1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

  // the divider counts half periods of CLKI, so "3.5" needs no special case
  localparam integer HALVES = DIV == "2.0" ? 4 : DIV == "3.5" ? 7 : DIV == "4.0" ? 8 : 0;
  localparam integer HIGH_HALVES = (HALVES + 1) / 2;

  initial begin
    if (HALVES == 0) begin
      $display("CLKDIVF %m: DIV %s is not one of 2.0, 3.5, 4.0", DIV);
      $finish;
    end
  end

  reg       divided = 1'b0;
  reg [3:0] count = 4'd0;
  reg       running = 1'b0;
  reg       align_seen = 1'b0;
  reg       align_last = 1'b0;
  reg [1:0] swallow = 2'd0;

  // a rising edge of ALIGNWD holds the output for one extra CLKI period
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      align_seen <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      align_seen <= ALIGNWD & ~align_last;
    end
  end

  // first rising edge of CLKI after reset starts the high phase
  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      count   <= 4'd0;
      running <= 1'b0;
      swallow <= 2'd0;
    end else if (!running) begin
      if (CLKI) begin
        running <= 1'b1;
        divided <= 1'b1;
        count   <= 4'd1;
      end
    end else if (swallow != 2'd0) begin
      swallow <= swallow - 2'd1;
    end else if (CLKI && align_seen) begin
      swallow <= 2'd1;
    end else begin
      count   <= count == HALVES - 1 ? 4'd0 : count + 4'd1;
      divided <= (count == HALVES - 1 ? 0 : count + 1) < HIGH_HALVES;
    end
  end

  assign CDIVX = divided;

endmodule
