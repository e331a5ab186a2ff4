module lane_control (
  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               realign,
  input  logic               override_valid,
  input  logic [4:0]         override_lane,
  input  logic [6:0]         override_delay,
  input  logic [2:0]         override_slip,
  input  logic [4:0]         lane_select,
  output logic               align_busy,
  output logic               align_done,
  output logic               aligned,
  output logic [16:0]        lane_ok,
  output logic [6:0]         lane_delay,
  output logic [2:0]         lane_slip,
  output logic               capturing,
  output logic [4:0]         level_min,
  output logic [4:0]         level_max,
  output logic               cap_in_reset,
  output logic               frame_error,
  output logic               fifo_underflow,
  output logic               fifo_overflow,

  input  logic               cap_clk,
  input  logic               cap_rst,
  output logic               command_valid,
  output logic [15:0]        command,
  input  logic               train_done,
  input  logic               train_aligned,
  input  logic [16:0]        train_ok,
  input  logic [17*7-1:0]    taps,
  input  logic [17*3-1:0]    slips,
  input  logic               frame_error_cap,
  input  logic               overflow_cap,

  input  logic               proc_clk,
  input  logic               proc_rst,
  input  logic               reading,
  input  logic [4:0]         lowest,
  input  logic [4:0]         highest,
  input  logic               underflow_proc
);

  import capture_pkg::*;

  // levels

  sync_bit reset_to_sys     (.clk(sys_clk), .d(cap_rst),         .q(cap_in_reset));
  sync_bit frame_to_sys     (.clk(sys_clk), .d(frame_error_cap), .q(frame_error));
  sync_bit overflow_to_sys  (.clk(sys_clk), .d(overflow_cap),    .q(fifo_overflow));
  sync_bit underflow_to_sys (.clk(sys_clk), .d(underflow_proc),  .q(fifo_underflow));

  // commands to the trainer, each training carries a generation so that
  // reports from an earlier training are never taken for its result

  logic        pending_train;
  logic        pending_override;
  logic [14:0] override_fields;
  logic [1:0]  generation;
  logic        send_ready;
  logic [17:0] send_data;
  logic [17:0] received;

  assign send_data = pending_train ? {generation, 1'b0, 15'd0} : {generation, 1'b1, override_fields};

  toggle_xfer #(.W(18)) to_cap (
    .src_clk(sys_clk), .src_rst(sys_rst), .src_valid(pending_train | pending_override),
    .src_data(send_data), .src_ready(send_ready),
    .dst_clk(cap_clk), .dst_rst(cap_rst), .dst_valid(command_valid), .dst_data(received)
  );

  assign command = received[15:0];

  // reports, one lane at a time, round after round

  logic [1:0]  cap_generation;
  logic [4:0]  report_lane;
  logic        report_done;
  logic        report_ready;
  logic [19:0] report;
  logic        report_valid;
  logic [19:0] report_data;

  always_ff @(posedge cap_clk)
    if (cap_rst) begin
      cap_generation <= '0;
      report_lane    <= '0;
      report_done    <= 1'b0;
    end else begin
      if (command_valid) begin
        cap_generation <= received[17:16];
        report_done    <= 1'b0;
      end else if (report_ready) begin
        report_lane <= report_lane == 5'(LANES - 1) ? 5'd0 : report_lane + 1'b1;
        if (report_lane == 5'(LANES - 1))
          report_done <= train_done;
      end
    end

  logic [10:0] lane_report [32];

  always_comb
    for (int i = 0; i < 32; i++)
      lane_report[i] = i < LANES ? {taps[7*i +: 7], slips[3*i +: 3], train_ok[i]} : '0;

  assign report = {report_done & train_done, train_aligned, cap_generation, report_lane,
                   lane_report[report_lane]};

  toggle_xfer #(.W(20)) to_sys (
    .src_clk(cap_clk), .src_rst(cap_rst), .src_valid(1'b1), .src_data(report),
    .src_ready(report_ready),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_valid(report_valid), .dst_data(report_data)
  );

  // fifo levels from the read side

  logic        levels_valid;
  logic [10:0] levels;

  toggle_xfer #(.W(11)) levels_to_sys (
    .src_clk(proc_clk), .src_rst(proc_rst), .src_valid(1'b1), .src_data({reading, lowest, highest}),
    .src_ready(),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_valid(levels_valid), .dst_data(levels)
  );

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      capturing <= 1'b0;
      level_min <= '0;
      level_max <= '0;
    end else if (levels_valid) begin
      capturing <= levels[10];
      level_min <= levels[9:5];
      level_max <= levels[4:0];
    end

  // lane table and alignment state

  logic [6:0]       table_delay [LANES];
  logic [2:0]       table_slip  [LANES];
  logic             reset_seen;

  wire        report_current = report_data[17:16] == generation;
  wire [4:0]  report_index   = report_data[15:11];

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      pending_train    <= 1'b0;
      pending_override <= 1'b0;
      override_fields  <= '0;
      generation       <= '0;
      align_busy       <= 1'b0;
      align_done       <= 1'b0;
      aligned          <= 1'b0;
      reset_seen       <= 1'b0;
      lane_ok          <= '0;
      for (int i = 0; i < LANES; i++) begin
        table_delay[i] <= '0;
        table_slip[i]  <= '0;
      end
    end else begin
      if (send_ready && pending_train)
        pending_train <= 1'b0;
      else if (send_ready && pending_override)
        pending_override <= 1'b0;

      // a capture reset during training loses the command, so it is sent again
      reset_seen <= cap_in_reset;
      if (realign || (align_busy && cap_in_reset && !reset_seen)) begin
        pending_train <= 1'b1;
        generation    <= generation + 1'b1;
        align_busy    <= 1'b1;
        align_done    <= 1'b0;
        aligned       <= 1'b0;
      end else if (override_valid && !align_busy) begin
        pending_override <= 1'b1;
        override_fields  <= {override_lane, override_delay, override_slip};
        generation       <= generation + 1'b1;
        align_done       <= 1'b0;
      end

      if (report_valid && report_current && !realign) begin
        table_delay[report_index] <= report_data[10:4];
        table_slip[report_index]  <= report_data[3:1];
        lane_ok[report_index]     <= report_data[0];
        if (!report_data[19]) begin
          align_done <= 1'b0;
        end else if (report_index == 5'(LANES - 1) && !pending_train && !pending_override) begin
          align_done <= 1'b1;
          aligned    <= report_data[18];
          align_busy <= 1'b0;
        end
      end
    end

  assign lane_delay = lane_select < 5'(LANES) ? table_delay[lane_select] : '0;
  assign lane_slip  = lane_select < 5'(LANES) ? table_slip[lane_select] : '0;

endmodule
