module capture_fifo #(
  parameter int W = 112,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_request,
  input  logic [W-1:0]        wr_data,
  output logic                wr_full,

  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,
  output logic [W-1:0]        rd_data,
  output logic                rd_empty,
  output logic [DEPTH_LOG2:0] rd_level
);

  // The write end runs on the capture clock, so its full flag is a register
  // computed from the read pointer of the cycle before. It may report full one
  // entry early, which the start level leaves room for. The read end follows
  // async_fifo. Either reset holds both ends, as there. wr_request is the write
  // request of the next cycle.

  localparam int N = DEPTH_LOG2;

  function automatic logic [N:0] to_gray(input logic [N:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [N:0] from_gray(input logic [N:0] gray);
    logic [N:0] value;
    value[N] = gray[N];
    for (int i = N - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic either_rst;
  logic wr_hold;
  logic rd_hold;

  assign either_rst = wr_rst | rd_rst;

  reset_sync wr_reset (.clk(wr_clk), .arst_in(either_rst), .rst_out(wr_hold));
  reset_sync rd_reset (.clk(rd_clk), .arst_in(either_rst), .rst_out(rd_hold));

  logic [W-1:0] memory [2**N];

  logic [N:0] wr_pointer;
  logic [N:0] wr_gray;
  logic [N:0] rd_gray_sync [2];
  logic [N:0] rd_seen;
  logic       full_seen;
  logic       full_next;
  logic       wr_en;
  logic       memory_write;
  logic       write;
  logic [N:0] rd_pointer;
  logic [N:0] rd_gray;
  logic [N:0] wr_gray_sync [2];

  // write end

  assign wr_full   = wr_hold | full_seen;
  assign write     = wr_en & ~wr_full;
  assign full_next = (N+1)'(wr_pointer - rd_seen) >= (N+1)'(2**N - 1);

  // The memory's write enable is a register formed from the request a cycle
  // ahead, so only flops drive the memory. It leaves out the hold, and a word
  // written while the pointer is held lands where the next write goes first.
  always_ff @(posedge wr_clk) begin
    wr_en        <= wr_request;
    memory_write <= wr_request & (wr_hold | ~full_next);
  end

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      wr_pointer      <= '0;
      wr_gray         <= '0;
      rd_gray_sync[0] <= '0;
      rd_gray_sync[1] <= '0;
      rd_seen         <= '0;
      full_seen       <= 1'b0;
    end else begin
      rd_gray_sync[0] <= rd_gray;
      rd_gray_sync[1] <= rd_gray_sync[0];
      rd_seen         <= from_gray(rd_gray_sync[1]);
      full_seen       <= full_next;
      if (write) begin
        wr_pointer <= wr_pointer + 1'b1;
        wr_gray    <= to_gray(wr_pointer + 1'b1);
      end
    end

  always_ff @(posedge wr_clk)
    if (memory_write)
      memory[wr_pointer[N-1:0]] <= wr_data;

  // read end, first word falls through

  assign rd_level = from_gray(wr_gray_sync[1]) - rd_pointer;
  assign rd_empty = rd_hold | (rd_level == '0);
  assign rd_data  = memory[rd_pointer[N-1:0]];

  always_ff @(posedge rd_clk)
    if (rd_hold) begin
      rd_pointer      <= '0;
      rd_gray         <= '0;
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
    end else begin
      wr_gray_sync[0] <= wr_gray;
      wr_gray_sync[1] <= wr_gray_sync[0];
      if (rd_en && !rd_empty) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray    <= to_gray(rd_pointer + 1'b1);
      end
    end

endmodule
