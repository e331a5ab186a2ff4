module dma_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUTPUT_REGISTER = 0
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
  logic [WIDTH-1:0] ram_head;
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer, read_address;
  logic [DEPTH_LOG2:0] ram_level, level_up, level_down;
  logic ram_pop, ram_valid, grow, shrink, stale;
  logic level_zero, level_one, level_two, level_three;

  // The block RAM reads the next head every cycle. A word written to the address
  // being read shows up a cycle late, so the head is held invalid for that cycle.
  assign read_address = read_pointer + DEPTH_LOG2'(ram_pop);
  assign ram_valid = !level_zero && !stale;

  always_ff @(posedge clk)
    if (push)
      memory[write_pointer] <= push_data;

  always_ff @(posedge clk)
    ram_head <= memory[read_address];

  // The level and its neighbours are kept in registers, so push and pop only
  // select the next level and no adder follows them.
  assign grow = push && !ram_pop;
  assign shrink = ram_pop && !push;
  assign level_three = ram_level == (DEPTH_LOG2 + 1)'(3);

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ram_level <= '0;
      level_up <= (DEPTH_LOG2 + 1)'(1);
      level_down <= '1;
      level_zero <= 1'b1;
      level_one <= 1'b0;
      level_two <= 1'b0;
      stale <= 1'b0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(push);
      read_pointer <= read_address;
      if (grow) begin
        ram_level <= level_up;
        level_up <= level_up + 1'b1;
        level_down <= ram_level;
        level_zero <= 1'b0;
        level_one <= level_zero;
        level_two <= level_one;
      end else if (shrink) begin
        ram_level <= level_down;
        level_up <= ram_level;
        level_down <= level_down - 1'b1;
        level_zero <= level_one;
        level_one <= level_two;
        level_two <= level_three;
      end
      stale <= push && (ram_pop ? level_one : level_zero);
    end

  // the output register hides the clock-to-output time of the block RAM from the reader
  if (OUTPUT_REGISTER) begin : output_register
    logic out_valid;

    assign ram_pop = ram_valid && (!out_valid || pop);
    assign head_valid = out_valid;
    assign level = ram_level + (DEPTH_LOG2 + 1)'(out_valid);

    always_ff @(posedge clk)
      if (rst)
        out_valid <= 1'b0;
      else if (ram_pop)
        out_valid <= 1'b1;
      else if (pop)
        out_valid <= 1'b0;

    always_ff @(posedge clk)
      if (ram_pop)
        head <= ram_head;
  end else begin : direct
    assign ram_pop = pop && ram_valid;
    assign head_valid = ram_valid;
    assign head = ram_head;
    assign level = ram_level;
  end

endmodule
