module settings_tree #(
  parameter int W      = 32,
  parameter int COPIES = 4
) (
  input  logic                     src_clk,
  input  logic                     src_rst,
  input  logic [COPIES-1:0][W-1:0] src_data,

  input  logic                     dst_clk,
  input  logic                     dst_rst,
  output logic [COPIES-1:0][W-1:0] dst_data,
  output logic [COPIES-1:0]        dst_loaded
);

  // Either reset holds both ends, as in toggle_xfer. The path from either
  // reset to the far hold must stay shorter than one far clock period.
  logic either_rst;
  logic src_hold;
  logic dst_hold;

  assign either_rst = src_rst | dst_rst;

  reset_sync src_reset (.clk(src_clk), .arst_in(either_rst), .rst_out(src_hold));
  reset_sync dst_reset (.clk(dst_clk), .arst_in(either_rst), .rst_out(dst_hold));

  // source end
  logic       request;
  logic       start;
  logic [1:0] acknowledge_sync;
  logic [1:0] peer_sync;
  logic       acknowledge;
  logic       ready;

  assign ready = ~src_hold & peer_sync[1] & (request == acknowledge_sync[1]) & ~start;

  always_ff @(posedge src_clk)
    if (src_hold) begin
      request          <= 1'b0;
      start            <= 1'b0;
      acknowledge_sync <= '0;
      peer_sync        <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      peer_sync        <= {peer_sync[0], ~dst_hold};
      start            <= ready;
      request          <= request ^ start;
    end

  // The snapshot is taken a cycle after ready, in the cycle in which the
  // request toggles. Each copy has its own capture flag, so that no enable
  // net loads more than one copy.
  logic [COPIES-1:0][W-1:0] held;

  for (genvar k = 0; k < COPIES; k++) begin : source
    logic capture;

    (* keep *) always_ff @(posedge src_clk)
      capture <= ready;

    always_ff @(posedge src_clk)
      if (capture)
        held[k] <= src_data[k];
  end

  // destination end, held is stable from its request to its acknowledge
  logic [1:0] request_sync;
  logic       arrived;
  logic       take;
  logic       taken;

  assign arrived = request_sync[1] != acknowledge;

  always_ff @(posedge dst_clk)
    if (dst_hold) begin
      request_sync <= '0;
      acknowledge  <= 1'b0;
      take         <= 1'b0;
      taken        <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request};
      take         <= arrived && !take && !taken;
      taken        <= take;
      acknowledge  <= acknowledge ^ taken;
    end

  // Every copy loads in the same cycle, from a load flag and a hold of its
  // own, which are placed beside it. The data registers have no reset.
  for (genvar k = 0; k < COPIES; k++) begin : copy
    logic load;
    logic hold;

    (* keep *) always_ff @(posedge dst_clk)
      load <= take;

    (* keep *) always_ff @(posedge dst_clk)
      hold <= dst_hold;

    always_ff @(posedge dst_clk)
      if (load)
        dst_data[k] <= held[k];

    always_ff @(posedge dst_clk)
      dst_loaded[k] <= !hold && (dst_loaded[k] || load);
  end

endmodule
