module toggle_xfer #(
  parameter int W = 32
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic         src_valid,
  input  logic [W-1:0] src_data,
  output logic         src_ready,

  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic         dst_valid,
  output logic [W-1:0] dst_data
);

  // Either reset holds both ends. The hold asserts at once in both domains and
  // is released by each clock on its own, so both toggles restart at zero. The
  // path from either reset to the far hold must stay shorter than one far clock
  // period, otherwise a toggle cleared by the reset could be seen as a transfer.
  logic either_rst;
  logic src_hold;
  logic dst_hold;

  assign either_rst = src_rst | dst_rst;

  reset_sync src_reset (.clk(src_clk), .arst_in(either_rst), .rst_out(src_hold));
  reset_sync dst_reset (.clk(dst_clk), .arst_in(either_rst), .rst_out(dst_hold));

  // source end
  logic         request;
  logic [W-1:0] held;
  logic [1:0]   ack_sync;
  logic [1:0]   peer_sync;
  logic         acknowledge;

  always_ff @(posedge src_clk)
    if (src_hold) begin
      request   <= 1'b0;
      ack_sync  <= '0;
      peer_sync <= '0;
    end else begin
      ack_sync  <= {ack_sync[0], acknowledge};
      peer_sync <= {peer_sync[0], ~dst_hold};
      if (src_valid && src_ready)
        request <= ~request;
    end

  always_ff @(posedge src_clk)
    if (src_valid && src_ready)
      held <= src_data;

  assign src_ready = ~src_hold & peer_sync[1] & (request == ack_sync[1]);

  // destination end
  logic [1:0] request_sync;
  logic       arrived;

  assign arrived = request_sync[1] != acknowledge;

  always_ff @(posedge dst_clk)
    if (dst_hold) begin
      request_sync <= '0;
      acknowledge  <= 1'b0;
      dst_valid    <= 1'b0;
      dst_data     <= '0;
    end else begin
      request_sync <= {request_sync[0], request};
      dst_valid    <= arrived;
      if (arrived) begin
        acknowledge <= ~acknowledge;
        dst_data    <= held;
      end
    end

endmodule
