module lfsr_unit (
  input  logic       clk,
  input  logic       clear,
  output logic [1:0] sum
);
  logic [63:0] state;
  logic [15:0] total;

  always_ff @(posedge clk)
    if (clear) begin
      state <= 64'h1;
      total <= '0;
    end else begin
      state <= {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
      total <= total + state[15:0] + state[47:32];
    end

  assign sum = {^total, ^state};
endmodule

module regions #(parameter int VARIANT = 0) (
  input  logic       clk25,
  input  logic       button,
  output logic [3:0] led
);
  logic clear;

  always_ff @(posedge clk25) clear <= button;

  lfsr_unit left  (.clk(clk25), .clear, .sum(led[1:0]));
  lfsr_unit core  (.clk(clk25), .clear, .sum(led[3:2]));
endmodule
