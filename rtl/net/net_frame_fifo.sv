module net_frame_fifo #(
  parameter int WIDTH      = 35,
  parameter int DEPTH_LOG2 = 9,
  parameter int SLOTS_LOG2 = 4,
  parameter bit INPUT_REGISTER = 1'b1
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  output logic                  wr_active,
  input  logic                  wr_en_in,
  input  logic                  wr_start_in,
  input  logic [WIDTH-1:0]      wr_data_in,
  input  logic                  wr_poke_in,
  input  logic [DEPTH_LOG2-1:0] wr_poke_index_in,
  input  logic [WIDTH-1:0]      wr_poke_data_in,
  input  logic                  wr_commit_in,
  input  logic                  wr_discard_in,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  wr_consumed,
  output logic                  wr_dropped,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_active,
  output logic                  rd_available,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_mark,
  input  logic                  rd_rewind,
  input  logic                  rd_release
);

  localparam int N = DEPTH_LOG2;
  localparam int S = SLOTS_LOG2;

  // Frames are published by a count of committed frames and returned by a
  // count of released frames. Both counts step by one, so their Gray codes
  // cross safely, while a pointer that jumps a whole frame would not.
  function automatic logic [S:0] to_gray(input logic [S:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [S:0] from_gray(input logic [S:0] gray);
    logic [S:0] value;
    value[S] = gray[S];
    for (int i = S - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic either_rst;
  logic wr_hold;
  logic rd_hold;

  assign either_rst = wr_rst | rd_rst;

  reset_sync wr_reset (.clk(wr_clk), .arst_in(either_rst), .rst_out(wr_hold));
  reset_sync rd_reset (.clk(rd_clk), .arst_in(either_rst), .rst_out(rd_hold));

  assign wr_active = ~wr_hold;
  assign rd_active = ~rd_hold;

  logic [WIDTH-1:0] memory [2**N];

  logic [S:0] committed;
  logic [S:0] committed_gray;
  logic [S:0] released;
  logic [S:0] released_gray;

  // write end

  // The writer's controls can pass one register on their way in, which
  // delays every effect of a write by one cycle and shortens its path.
  logic                  wr_en;
  logic                  wr_start;
  logic [WIDTH-1:0]      wr_data;
  logic                  wr_poke;
  logic [DEPTH_LOG2-1:0] wr_poke_index;
  logic [WIDTH-1:0]      wr_poke_data;
  logic                  wr_commit;
  logic                  wr_discard;

  if (INPUT_REGISTER) begin : input_stage
    always_ff @(posedge wr_clk) begin
      wr_en         <= wr_en_in & ~wr_hold;
      wr_start      <= wr_start_in;
      wr_data       <= wr_data_in;
      wr_poke       <= wr_poke_in & ~wr_hold;
      wr_poke_index <= wr_poke_index_in;
      wr_poke_data  <= wr_poke_data_in;
      wr_commit     <= wr_commit_in & ~wr_hold;
      wr_discard    <= wr_discard_in & ~wr_hold;
    end
  end else begin : direct
    assign wr_en         = wr_en_in;
    assign wr_start      = wr_start_in;
    assign wr_data       = wr_data_in;
    assign wr_poke       = wr_poke_in;
    assign wr_poke_index = wr_poke_index_in;
    assign wr_poke_data  = wr_poke_data_in;
    assign wr_commit     = wr_commit_in;
    assign wr_discard    = wr_discard_in;
  end

  logic [N:0]   wr_pointer;
  logic [N:0]   frame_start;
  logic [N:0]   freed;
  logic [S:0]   returned;
  logic [S:0]   released_sync [2];
  logic [N:0]   lengths [2**S];
  logic         lost;
  logic         slots_full;
  logic         space_full;
  logic         write;
  logic         refused;
  logic         commit;
  logic         give_back;
  logic         store;
  logic [N:0]   store_start;
  logic [N:0]   store_end;
  logic [N:0]   used;
  logic [N:0]   next_pointer;

  // Both full flags are registered and set one word or one frame early, which
  // covers the write or commit of the cycle in which they are computed. The
  // free count is registered too and lags the writes by one cycle. A word
  // refused in the cycle of its frame's commit is seen only there, because
  // lost is set one edge later, so that commit is taken as a drop.
  assign used         = wr_pointer - freed;
  assign wr_full      = wr_hold | space_full | slots_full;
  assign write        = wr_en & ~wr_full & ~(lost & ~wr_start);
  assign next_pointer = wr_pointer + (N+1)'(write);
  assign refused      = wr_en & wr_full;
  assign commit       = wr_commit & ~lost & ~refused & ~slots_full & ~wr_hold;
  assign wr_dropped   = wr_commit & ~wr_hold & (lost | refused | slots_full);
  assign give_back    = returned != from_gray(released_sync[1]);

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      wr_pointer       <= '0;
      frame_start      <= '0;
      freed            <= '0;
      committed        <= '0;
      committed_gray   <= '0;
      returned         <= '0;
      released_sync[0] <= '0;
      released_sync[1] <= '0;
      lost             <= 1'b1;
      wr_consumed      <= 1'b0;
      space_full       <= 1'b1;
      slots_full       <= 1'b1;
      wr_free          <= '0;
      store            <= 1'b0;
    end else begin
      released_sync[0] <= released_gray;
      released_sync[1] <= released_sync[0];
      wr_consumed      <= give_back;
      space_full       <= used >= (N+1)'(2**N - 1);
      wr_free          <= (N+1)'(2**N) - used;
      slots_full       <= committed + (S+1)'(store) - returned >= (S+1)'(2**S - 1);

      // the length of a committed frame is stored, and the frame published,
      // one cycle after its commit
      store       <= commit;
      store_start <= frame_start;
      store_end   <= next_pointer;
      if (store) begin
        committed      <= committed + 1'b1;
        committed_gray <= to_gray(committed + 1'b1);
      end

      // a write into a full fifo loses the rest of its frame
      if (wr_en & wr_start)
        lost <= 1'b0;
      if (refused)
        lost <= 1'b1;

      if (commit) begin
        wr_pointer  <= next_pointer;
        frame_start <= next_pointer;
      end else if (wr_discard | wr_commit)
        wr_pointer <= frame_start;
      else
        wr_pointer <= next_pointer;

      if (give_back) begin
        freed    <= freed + lengths[returned[S-1:0]];
        returned <= returned + 1'b1;
      end
    end

  always_ff @(posedge wr_clk)
    if (store)
      lengths[committed[S-1:0]] <= store_end - store_start;

  // the block RAM write port is registered, a frame is published two cycles
  // after its commit at the earliest
  logic             memory_write;
  logic [N-1:0]     memory_address;
  logic [WIDTH-1:0] memory_data;

  always_ff @(posedge wr_clk) begin
    memory_write   <= wr_poke | write;
    memory_address <= wr_poke ? N'(frame_start + (N+1)'(wr_poke_index)) : wr_pointer[N-1:0];
    memory_data    <= wr_poke ? wr_poke_data : wr_data;
  end

  always_ff @(posedge wr_clk)
    if (memory_write)
      memory[memory_address] <= memory_data;

  // read end

  // Every pointer is kept with its successor, so the read enable and the
  // frame controls only select between registers.
  logic [N-1:0] rd_pointer;
  logic [N-1:0] rd_pointer_plus;
  logic [N-1:0] rd_start;
  logic [N-1:0] rd_start_plus;
  logic [N-1:0] rd_end;
  logic [N-1:0] rd_end_plus;
  logic [N-1:0] rd_after;
  logic [N-1:0] rd_after_plus;
  logic [S:0] committed_sync [2];
  logic [S:0] committed_read;
  logic [S:0] released_plus;

  assign committed_read = from_gray(committed_sync[1]);
  assign released_plus  = released + 1'b1;

  // registered, and cleared by a release in the same cycle
  always_ff @(posedge rd_clk)
    rd_available <= ~rd_hold & (rd_release ? released_plus != committed_read : released != committed_read);

  always_ff @(posedge rd_clk)
    if (rd_hold) begin
      rd_pointer        <= '0;
      rd_pointer_plus   <= N'(1);
      rd_start          <= '0;
      rd_start_plus     <= N'(1);
      rd_end            <= '0;
      rd_end_plus       <= N'(1);
      rd_after          <= '0;
      rd_after_plus     <= N'(1);
      released          <= '0;
      released_gray     <= '0;
      committed_sync[0] <= '0;
      committed_sync[1] <= '0;
    end else begin
      committed_sync[0] <= committed_gray;
      committed_sync[1] <= committed_sync[0];

      // the frame ends after the word shown on rd_data when rd_mark is given,
      // so a reader may fetch ahead of the last word, and it is released in
      // a later cycle
      if (rd_en) begin
        rd_after      <= rd_pointer_plus;
        rd_after_plus <= rd_pointer_plus + 1'b1;
      end
      if (rd_mark) begin
        rd_end      <= rd_after;
        rd_end_plus <= rd_after_plus;
      end

      if (rd_release) begin
        rd_pointer      <= rd_end;
        rd_pointer_plus <= rd_end_plus;
        rd_start        <= rd_end;
        rd_start_plus   <= rd_end_plus;
        released        <= released_plus;
        released_gray   <= to_gray(released_plus);
      end else if (rd_rewind) begin
        rd_pointer      <= rd_start;
        rd_pointer_plus <= rd_start_plus;
      end else if (rd_en) begin
        rd_pointer      <= rd_pointer_plus;
        rd_pointer_plus <= rd_pointer_plus + 1'b1;
      end
    end

  always_ff @(posedge rd_clk)
    if (rd_en)
      rd_data <= memory[rd_pointer];

endmodule
