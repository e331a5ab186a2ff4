module pulse_settings (
  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               copy_valid,
  input  logic [266:0]       copy_data,
  output logic               copy_ready,

  input  logic               proc_clk,
  input  logic               proc_rst,
  output logic [15:0][181:0] channel_settings,
  output logic [15:0]        channel_loaded,
  output logic [80:0]        global_settings,
  output logic               global_loaded
);

  // The handshake of toggle_xfer, with the held copy loaded straight into the
  // registers of its channel. Either reset holds both ends, and both restart
  // with their toggles at zero. The path from either reset to the far hold must
  // stay shorter than one far clock period.
  logic either_rst;
  logic sys_hold;
  logic proc_hold;

  assign either_rst = sys_rst | proc_rst;

  reset_sync sys_reset (.clk(sys_clk), .arst_in(either_rst), .rst_out(sys_hold));
  reset_sync proc_reset (.clk(proc_clk), .arst_in(either_rst), .rst_out(proc_hold));

  // sys_clk end
  logic         request;
  logic [266:0] held;
  logic [1:0]   acknowledge_sync;
  logic [1:0]   peer_sync;
  logic         acknowledge;

  always_ff @(posedge sys_clk)
    if (sys_hold) begin
      request          <= 1'b0;
      acknowledge_sync <= '0;
      peer_sync        <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      peer_sync        <= {peer_sync[0], ~proc_hold};
      if (copy_valid && copy_ready)
        request <= ~request;
    end

  always_ff @(posedge sys_clk)
    if (copy_valid && copy_ready)
      held <= copy_data;

  assign copy_ready = ~sys_hold & peer_sync[1] & (request == acknowledge_sync[1]);

  // proc_clk end, the held copy is stable from its request to its acknowledge
  logic [1:0] request_sync;
  logic       arrived;
  logic [3:0] channel;

  assign arrived = request_sync[1] != acknowledge;
  assign channel = held[266:263];

  always_ff @(posedge proc_clk)
    if (proc_hold) begin
      request_sync     <= '0;
      acknowledge      <= 1'b0;
      channel_settings <= '0;
      channel_loaded   <= '0;
      global_settings  <= '0;
      global_loaded    <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request};
      if (arrived) begin
        acknowledge               <= ~acknowledge;
        channel_settings[channel] <= held[262:81];
        channel_loaded[channel]   <= 1'b1;
        global_settings           <= held[80:0];
        global_loaded             <= 1'b1;
      end
    end

endmodule
