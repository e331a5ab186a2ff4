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
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0] ram_level, level_up, level_down;
  logic ram_pop, grow, shrink;
  logic level_zero, level_one, level_two;

  always_ff @(posedge clk)
    if (push)
      memory[write_pointer] <= push_data;

  // The level and its neighbours are kept in registers, so push and pop only
  // select the next level and no adder follows them.
  assign grow = push && !ram_pop;
  assign shrink = ram_pop && !push;
  assign level_two = ram_level == (DEPTH_LOG2 + 1)'(2);

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      ram_level <= '0;
      level_up <= (DEPTH_LOG2 + 1)'(1);
      level_down <= '1;
      level_zero <= 1'b1;
      level_one <= 1'b0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(push);
      if (grow) begin
        ram_level <= level_up;
        level_up <= level_up + 1'b1;
        level_down <= ram_level;
        level_zero <= 1'b0;
        level_one <= level_zero;
      end else if (shrink) begin
        ram_level <= level_down;
        level_up <= ram_level;
        level_down <= level_down - 1'b1;
        level_zero <= level_one;
        level_one <= level_two;
      end
    end

  if (OUTPUT_REGISTER) begin : output_register
    // Words are read ahead into a queue of three registers, and a read is
    // started only while the queue and the word in flight leave room for it.
    // The read address is a register and the read decision does not depend on
    // pop, so the output stage reaches the block RAM through no logic.
    logic [WIDTH-1:0] queue [3];
    logic [2:0] occupied;
    logic [1:0] buffered;
    logic ram_valid, taken;

    assign ram_pop = !level_zero && buffered != 2'd3;
    assign taken = pop && occupied[0];
    assign head = queue[0];
    assign head_valid = occupied[0];
    assign level = ram_level + (DEPTH_LOG2 + 1)'(buffered);

    always_ff @(posedge clk)
      ram_head <= memory[read_pointer];

    always_ff @(posedge clk)
      if (rst) begin
        read_pointer <= '0;
        ram_valid <= 1'b0;
        buffered <= '0;
        occupied <= '0;
      end else begin
        read_pointer <= read_pointer + DEPTH_LOG2'(ram_pop);
        ram_valid <= ram_pop;
        buffered <= buffered + 2'(ram_pop) - 2'(taken);
        if (taken && !ram_valid)
          occupied <= occupied >> 1;
        else if (ram_valid && !taken)
          occupied <= {occupied[1:0], 1'b1};
      end

    // queue shift and fill
    always_ff @(posedge clk)
      for (int i = 0; i < 3; i++)
        if (ram_valid && (taken ? occupied[i] && (i == 2 || !occupied[i + 1])
                                : !occupied[i] && (i == 0 || occupied[i - 1])))
          queue[i] <= ram_head;
        else if (taken && i < 2)
          queue[i] <= queue[i + 1];
  end else begin : direct
    // The block RAM reads the next head every cycle. A word written to the
    // address being read shows up a cycle late, so the head is held invalid
    // for that cycle.
    logic [DEPTH_LOG2-1:0] read_address;
    logic stale;

    assign read_address = read_pointer + DEPTH_LOG2'(ram_pop);
    assign ram_pop = pop && head_valid;
    assign head_valid = !level_zero && !stale;
    assign head = ram_head;
    assign level = ram_level;

    always_ff @(posedge clk)
      ram_head <= memory[read_address];

    always_ff @(posedge clk)
      if (rst) begin
        read_pointer <= '0;
        stale <= 1'b0;
      end else begin
        read_pointer <= read_address;
        stale <= push && (ram_pop ? level_one : level_zero);
      end
  end

endmodule
