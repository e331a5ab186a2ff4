module producer_boundary #(
  parameter int DEPTH_LOG2 = 4,
  parameter int CREDIT_LEVEL = 8
) (
  input  logic        clk,
  input  logic        rst,

  // variant core side, registered at both ends
  input  logic        variant_req,
  input  logic [23:0] variant_req_words,
  output logic        variant_grant,
  output logic        variant_refuse,
  input  logic        variant_valid,
  input  logic [31:0] variant_data,
  output logic        variant_ready,
  input  logic        variant_abort,

  // producer port of the event buffer
  output logic        prod_req,
  output logic [23:0] prod_req_words,
  input  logic        prod_grant,
  input  logic        prod_refuse,
  output logic        prod_valid,
  output logic [31:0] prod_data,
  input  logic        prod_ready,
  output logic        prod_abort
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // landing registers
  logic        req_seen;
  logic        req_before;
  logic [23:0] words_seen;
  logic        valid_seen;
  logic [31:0] data_seen;
  logic        abort_seen;

  always_ff @(posedge clk) begin
    words_seen <= variant_req_words;
    data_seen  <= variant_data;
  end

  always_ff @(posedge clk)
    if (rst) begin
      req_seen   <= 1'b0;
      req_before <= 1'b0;
      valid_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      req_seen   <= variant_req;
      req_before <= req_seen;
      valid_seen <= variant_valid;
      abort_seen <= variant_abort;
    end

  // Requests, words and aborts pass one queue in the order the core made
  // them, so an abort never overtakes a word and a new request never overtakes
  // the abort of the previous one.
  logic                  request_start;
  logic                  push;
  logic                  pop;
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   level;
  logic [34:0]           entries [DEPTH];
  logic [34:0]           head;
  logic                  head_request;
  logic                  head_word;
  logic                  head_abort;

  assign request_start = req_seen && !req_before;
  assign push          = request_start || valid_seen || abort_seen;

  always_ff @(posedge clk)
    if (push)
      entries[write_pointer] <= {request_start, valid_seen, abort_seen, data_seen};

  assign head         = entries[read_pointer];
  assign head_request = level != '0 && head[34];
  assign head_word    = level != '0 && head[33];
  assign head_abort   = level != '0 && head[32];
  assign pop          = level != '0 && (!head_word || prod_ready);

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(push);
      read_pointer  <= read_pointer + DEPTH_LOG2'(pop);
      level         <= level + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end

  // A word moved on a credit is queued three cycles after the credit, so up to
  // four words are still on their way when the credit stops at CREDIT_LEVEL.
  // The queue keeps room for them, one request and one abort.
  always_ff @(posedge clk)
    if (rst) variant_ready <= 1'b0;
    else     variant_ready <= level + (DEPTH_LOG2 + 1)'(push) <= (DEPTH_LOG2 + 1)'(CREDIT_LEVEL);

  // event buffer side
  always_ff @(posedge clk)
    if (request_start)
      prod_req_words <= words_seen;

  always_ff @(posedge clk)
    if (rst)
      prod_req <= 1'b0;
    else if (prod_grant || prod_refuse)
      prod_req <= 1'b0;
    else if (pop && head_request)
      prod_req <= 1'b1;

  assign prod_valid = head_word;
  assign prod_data  = head[31:0];
  assign prod_abort = pop && head_abort;

  always_ff @(posedge clk)
    if (rst) begin
      variant_grant  <= 1'b0;
      variant_refuse <= 1'b0;
    end else begin
      variant_grant  <= prod_grant;
      variant_refuse <= prod_refuse;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && push && level == (DEPTH_LOG2 + 1)'(DEPTH))
      $error("producer_boundary: queue overflow");
`endif

endmodule
