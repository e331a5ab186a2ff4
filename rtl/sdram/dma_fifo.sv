module dma_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic                head_valid,
  output logic [DEPTH_LOG2:0] level
);

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer, read_address;
  logic [DEPTH_LOG2:0] level_next;
  logic popped, level_zero, level_one, stale;

  // The block RAM reads the next head every cycle. A word written to the address
  // being read shows up a cycle late, so the head is held invalid for that cycle.
  assign popped = pop && head_valid;
  assign read_address = read_pointer + DEPTH_LOG2'(popped);
  assign level_next = level + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(popped);
  assign head_valid = !level_zero && !stale;

  always_ff @(posedge clk)
    if (push)
      memory[write_pointer] <= push_data;

  always_ff @(posedge clk)
    head <= memory[read_address];

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      level_zero <= 1'b1;
      level_one <= 1'b0;
      stale <= 1'b0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(push);
      read_pointer <= read_address;
      level <= level_next;
      level_zero <= level_next == 0;
      level_one <= level_next == 1;
      stale <= push && (popped ? level_one : level_zero);
    end

endmodule
