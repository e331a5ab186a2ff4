module timestamp_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  output logic [47:0] timestamp_l,
  output logic [47:0] timestamp_r,
  output logic        mismatch
);

  // one clear, registered once near the source and once near each replica,
  // so both replicas restart in the same cycle
  logic clear_stage;
  logic clear_l;
  logic clear_r;

  always_ff @(posedge clk)
    if (rst) begin
      clear_stage <= 1'b0;
      clear_l     <= 1'b0;
      clear_r     <= 1'b0;
    end else begin
      clear_stage <= clear;
      clear_l     <= clear_stage;
      clear_r     <= clear_stage;
    end

  always_ff @(posedge clk)
    if (rst || clear_l) timestamp_l <= '0;
    else                timestamp_l <= timestamp_l + 1'b1;

  always_ff @(posedge clk)
    if (rst || clear_r) timestamp_r <= '0;
    else                timestamp_r <= timestamp_r + 1'b1;

  always_ff @(posedge clk)
    if (rst) mismatch <= 1'b0;
    else     mismatch <= timestamp_l != timestamp_r;

endmodule
