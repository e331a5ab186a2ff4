module pulse_counts (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  phase,
  input  logic [3:0]  increments,
  input  logic [1:0]  select,
  output logic [31:0] count
);

  // four saturating counts in distributed RAM with one adder
  //
  // Even phases add the increments that a count has gathered to it, one count
  // every eight cycles, and odd cycles read the selected count into the
  // output register, so a new selection is answered within three cycles. No
  // increment comes more often than every second cycle, so at most four wait.
  logic [1:0]  which;
  logic [31:0] counts [4];
  logic [31:0] current;
  logic [2:0]  pending [4];
  logic [2:0]  adding;
  logic [32:0] sum;
  logic        clearing;
  logic [2:0]  cleared;

  assign which   = phase[2:1];
  assign current = counts[phase[0] ? select : which];
  assign adding  = pending[which];
  assign sum     = {1'b0, current} + 33'(adding);

  // after a reset every count is written with zero once
  always_ff @(posedge clk)
    if (rst) begin
      clearing <= 1'b1;
      cleared  <= '0;
    end else if (clearing && !phase[0]) begin
      cleared  <= cleared + 1'b1;
      clearing <= cleared != 3'd3;
    end

  always_ff @(posedge clk)
    if (!phase[0])
      counts[which] <= clearing ? '0 : sum[32] ? '1 : sum[31:0];

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (rst)
        pending[i] <= '0;
      else
        pending[i] <= (!phase[0] && which == 2'(i) ? '0 : pending[i]) + 3'(increments[i]);

  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else if (phase[0])
      count <= current;

endmodule
