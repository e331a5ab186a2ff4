module clock_monitor #(
  parameter int WINDOW_LOG2 = 10,
  parameter int EXPECTED    = 819,
  parameter int TOLERANCE   = 25
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        monitored_clk,
  output logic [15:0] count,
  output logic        good
);

  localparam int N = 12;

  function automatic logic [N-1:0] from_gray(input logic [N-1:0] gray);
    logic [N-1:0] value;
    value[N-1] = gray[N-1];
    for (int i = N - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // free-running Gray counter in the monitored domain, held only by the system
  // reset so that a domain reset never looks like a stopped clock
  logic           monitored_rst;
  logic [N-1:0]   edges;
  logic [N-1:0]   edges_gray;

  reset_sync monitored_reset (.clk(monitored_clk), .arst_in(sys_rst), .rst_out(monitored_rst));

  always_ff @(posedge monitored_clk)
    if (monitored_rst) begin
      edges      <= '0;
      edges_gray <= '0;
    end else begin
      edges      <= edges + 1'b1;
      edges_gray <= (edges + 1'b1) ^ ((edges + 1'b1) >> 1);
    end

  // window in sys_clk
  logic [N-1:0]           gray_sync [2];
  logic [N-1:0]           seen;
  logic [N-1:0]           previous;
  logic [WINDOW_LOG2-1:0] timer;
  logic [N-1:0]           delta;

  assign delta = seen - previous;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      gray_sync[0] <= '0;
      gray_sync[1] <= '0;
      seen         <= '0;
      previous     <= '0;
      timer        <= '0;
      count        <= '0;
      good         <= 1'b0;
    end else begin
      gray_sync[0] <= edges_gray;
      gray_sync[1] <= gray_sync[0];
      seen         <= from_gray(gray_sync[1]);
      timer        <= timer + 1'b1;
      if (timer == '1) begin
        previous <= seen;
        count    <= 16'(delta);
        good     <= delta >= N'(EXPECTED - TOLERANCE) && delta <= N'(EXPECTED + TOLERANCE);
      end
    end

endmodule
