module pulse_settings (
  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               copy_valid,
  input  logic [266:0]       copy_data,
  output logic               copy_ready,

  input  logic               proc_clk,
  input  logic               proc_rst,
  output logic [15:0][209:0] channel_settings,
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
  logic       take;
  logic       taken;

  assign arrived = request_sync[1] != acknowledge;

  always_ff @(posedge proc_clk)
    if (proc_hold) begin
      request_sync    <= '0;
      acknowledge     <= 1'b0;
      take            <= 1'b0;
      taken           <= 1'b0;
      global_settings <= '0;
      global_loaded   <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request};
      take         <= arrived && !take && !taken;
      taken        <= take;
      acknowledge  <= acknowledge ^ taken;
      if (taken) begin
        global_settings <= held[80:0];
        global_loaded   <= 1'b1;
      end
    end

  // Each group of four channels stages the copy in registers of its own,
  // loaded by a flag of its own, and forms there the settings that each
  // channel would otherwise form for itself. The channel registers load one
  // cycle later, from their group, and only their loaded flag has a reset.
  for (genvar g = 0; g < 4; g++) begin : group
    logic         load;
    logic         hold;
    logic         staged_valid;
    logic [1:0]   staged_channel;
    logic [181:0] staged;
    logic [10:0]  rise;
    logic [10:0]  flat;
    logic [4:0]   energy_shift;
    logic [10:0]  peak;
    logic [10:0]  pileup;
    logic [10:0]  length2;
    logic [10:0]  window;
    logic [11:0]  completion;
    logic [15:0]  fit_mask;

    assign rise         = staged[134:124];
    assign flat         = staged[123:113];
    assign energy_shift = staged[88:84];
    assign peak         = staged[66:56];
    assign pileup       = staged[55:45];
    assign length2      = rise + flat;
    assign window       = pileup > 11'd17 ? pileup : 11'd17;
    assign completion   = peak >= window ? 12'(peak) + 1'b1 : 12'(window);
    assign fit_mask     = energy_shift[4] ? '0 : 16'hffff << energy_shift[3:0];

    (* keep *) always_ff @(posedge proc_clk)
      load <= take;

    (* keep *) always_ff @(posedge proc_clk)
      hold <= proc_hold;

    always_ff @(posedge proc_clk)
      staged_valid <= load && held[266:265] == 2'(g);

    always_ff @(posedge proc_clk)
      if (load) begin
        staged         <= held[262:81];
        staged_channel <= held[264:263];
      end

    for (genvar k = 0; k < 4; k++) begin : member
      localparam int C = 4 * g + k;

      always_ff @(posedge proc_clk)
        if (staged_valid && staged_channel == 2'(k))
          channel_settings[C] <= {staged[181:124], staged[112:0], length2, completion, fit_mask};

      always_ff @(posedge proc_clk)
        channel_loaded[C] <= !hold && (channel_loaded[C] || (staged_valid && staged_channel == 2'(k)));
    end
  end

endmodule
