module status_bridge #(
  parameter int AW = 9,
  parameter int FAR_LATENCY = 1,
  parameter int TAG_BITS = 4
) (
  input  logic                sys_clk,
  input  logic                sys_rst,
  input  logic                req_valid,
  input  logic [AW-1:0]       req_addr,
  input  logic [TAG_BITS-1:0] req_tag,
  output logic                req_ready,
  output logic                req_error,
  output logic [31:0]         rsp_data,
  output logic [TAG_BITS-1:0] rsp_tag,

  input  logic                far_clk,
  input  logic                far_rst,
  output logic [AW-1:0]       far_addr,
  output logic                far_strobe,
  input  logic [31:0]         far_data
);

  // request and answer channels
  logic                   send_valid;
  logic                   send_ready;
  logic [TAG_BITS-1:0]    sent_tag;
  logic                   question_valid;
  logic [AW+TAG_BITS-1:0] question;
  logic                   reply_valid;
  logic                   reply_ready;
  logic [32+TAG_BITS-1:0] reply;
  logic                   answer_valid;
  logic [32+TAG_BITS-1:0] answer;

  toggle_xfer #(.W(AW + TAG_BITS)) request_channel (
    .src_clk   (sys_clk),
    .src_rst   (sys_rst),
    .src_valid (send_valid),
    .src_data  ({req_tag, req_addr}),
    .src_ready (send_ready),
    .dst_clk   (far_clk),
    .dst_rst   (far_rst),
    .dst_valid (question_valid),
    .dst_data  (question)
  );

  toggle_xfer #(.W(32 + TAG_BITS)) answer_channel (
    .src_clk   (far_clk),
    .src_rst   (far_rst),
    .src_valid (reply_valid),
    .src_data  (reply),
    .src_ready (reply_ready),
    .dst_clk   (sys_clk),
    .dst_rst   (sys_rst),
    .dst_valid (answer_valid),
    .dst_data  (answer)
  );

  // far end: strobe, then take the data FAR_LATENCY cycles later
  logic                   far_hold;
  logic [FAR_LATENCY-1:0] sample;
  logic [TAG_BITS-1:0]    far_tag;

  reset_sync far_end_reset (.clk(far_clk), .arst_in(far_rst | sys_rst), .rst_out(far_hold));

  always_ff @(posedge far_clk)
    if (far_hold) begin
      far_addr    <= '0;
      far_strobe  <= 1'b0;
      far_tag     <= '0;
      sample      <= '0;
      reply_valid <= 1'b0;
      reply       <= '0;
    end else begin
      far_strobe <= question_valid;
      sample     <= FAR_LATENCY'({sample, far_strobe});
      if (question_valid) begin
        far_addr <= question[AW-1:0];
        far_tag  <= question[AW+TAG_BITS-1:AW];
      end
      if (sample[FAR_LATENCY-1]) begin
        reply_valid <= 1'b1;
        reply       <= {far_tag, far_data};
      end else if (reply_ready) begin
        reply_valid <= 1'b0;
      end
    end

  // System end. The read carries the bus tag of its access across and back.
  // A read whose access is abandoned by the bus, or replaced by another, is
  // finished and its answer dropped before the next read is sent.
  logic far_down;
  logic waiting;
  logic abandoned;
  logic current;
  logic matched;

  reset_sync far_reset (.clk(sys_clk), .arst_in(far_rst), .rst_out(far_down));

  assign send_valid = ~waiting & req_valid & ~far_down;
  assign current    = ~abandoned & (req_tag == sent_tag);
  assign matched    = answer_valid & (answer[32+TAG_BITS-1:32] == sent_tag);
  assign rsp_data   = answer[31:0];

  always_comb begin
    req_ready = 1'b0;
    req_error = 1'b0;
    rsp_tag   = answer[32+TAG_BITS-1:32];
    if (req_valid && far_down && (!waiting || current)) begin
      req_ready = 1'b1;
      req_error = 1'b1;
      rsp_tag   = req_tag;
    end else if (req_valid && waiting && current && matched) begin
      req_ready = 1'b1;
    end
  end

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      waiting   <= 1'b0;
      abandoned <= 1'b0;
      sent_tag  <= '0;
    end else if (!waiting) begin
      abandoned <= 1'b0;
      if (send_valid && send_ready) begin
        waiting  <= 1'b1;
        sent_tag <= req_tag;
      end
    end else begin
      if (!req_valid)
        abandoned <= 1'b1;
      if (matched || far_down)
        waiting <= 1'b0;
    end

endmodule
