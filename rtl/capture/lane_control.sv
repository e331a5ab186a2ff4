module lane_control (
  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               align_start,
  output logic               aligned,
  output logic               frame_error,
  output logic               fifo_underflow,
  output logic               fifo_overflow,
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ready,
  output logic               reg_error,
  output logic [31:0]        reg_rdata,

  input  logic               cap_clk,
  input  logic               cap_rst,
  output logic               command_valid,
  output logic [15:0]        command,
  input  logic               train_done,
  input  logic               train_aligned,
  input  logic [16:0]        train_ok,
  input  logic [17*7-1:0]    taps,
  input  logic [17*3-1:0]    slips,
  input  logic               view_claim,
  input  logic [4:0]         view_lane,
  output logic [9:0]         view_fields,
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
  import regmap_pkg::*;

  // window offsets, the same for both sides
  localparam logic [8:0] BASE = CAPTURE_LEFT_STATUS;
  localparam logic [7:0] STATUS      = 8'(CAPTURE_LEFT_STATUS - BASE);
  localparam logic [7:0] SELECT      = 8'(CAPTURE_LEFT_LANE_SELECT - BASE);
  localparam logic [7:0] LANE        = 8'(CAPTURE_LEFT_LANE - BASE);
  localparam logic [7:0] OVERRIDE    = 8'(CAPTURE_LEFT_LANE_OVERRIDE - BASE);
  localparam logic [7:0] CONTROL     = 8'(CAPTURE_LEFT_CONTROL - BASE);
  localparam logic [7:0] LATENCY     = 8'(CAPTURE_LEFT_LATENCY - BASE);
  localparam logic [7:0] FRAMES      = 8'(CAPTURE_LEFT_FRAME_ERRORS - BASE);
  localparam logic [7:0] UNDERFLOWS  = 8'(CAPTURE_LEFT_UNDERFLOWS - BASE);
  localparam logic [7:0] OVERFLOWS   = 8'(CAPTURE_LEFT_OVERFLOWS - BASE);
  localparam logic [7:0] TRAININGS   = 8'(CAPTURE_LEFT_TRAININGS - BASE);

  logic              cap_in_reset;
  logic              align_busy;
  logic              align_done;
  logic              trained;
  logic              capturing;
  logic              reading_sys;
  logic              frame_seen;
  logic              underflow_seen;
  logic              overflow_seen;
  logic [16:0]       lane_ok;
  logic [4:0]        level_min;
  logic [4:0]        level_max;
  logic [4:0]        lane_select;
  logic [6:0]        override_delay;
  logic [2:0]        override_slip;
  logic              override_valid;

  // levels

  sync_bit reset_to_sys     (.clk(sys_clk), .d(cap_rst),         .q(cap_in_reset));
  sync_bit frame_to_sys     (.clk(sys_clk), .d(frame_error_cap), .q(frame_seen));
  sync_bit overflow_to_sys  (.clk(sys_clk), .d(overflow_cap),    .q(overflow_seen));
  sync_bit underflow_to_sys (.clk(sys_clk), .d(underflow_proc),  .q(underflow_seen));
  sync_bit reading_to_sys   (.clk(sys_clk), .d(reading),         .q(reading_sys));

  assign capturing      = reading_sys;

  // Flags left over from before a training are hidden until it is done. The
  // flags are registered here and again beside the page and the supervisor,
  // because those sit in the centre of the die and the side at its edge.
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      aligned        <= 1'b0;
      frame_error    <= 1'b0;
      fifo_underflow <= 1'b0;
      fifo_overflow  <= 1'b0;
    end else begin
      aligned        <= align_done & trained & reading_sys;
      frame_error    <= frame_seen & align_done;
      fifo_underflow <= underflow_seen & align_done;
      fifo_overflow  <= overflow_seen & align_done;
    end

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

  // Reports carry the training state and the lane that the window selects.
  // The selection crosses bit by bit and comes back with the report, so a
  // report taken while it changed is not used.

  logic [1:0]  cap_generation;
  logic [4:0]  cap_select;
  logic [35:0] report;
  logic        report_valid;
  logic [35:0] report_data;

  for (genvar i = 0; i < 5; i++) begin : select_to_cap
    sync_bit select_bit (.clk(cap_clk), .d(lane_select[i]), .q(cap_select[i]));
  end

  // the generation changes in the cycle in which a training drops done, one
  // cycle after the command, so no report pairs the new one with the old done
  logic [1:0] next_generation;
  logic       command_seen;

  always_ff @(posedge cap_clk)
    if (cap_rst) begin
      cap_generation  <= '0;
      next_generation <= '0;
      command_seen    <= 1'b0;
    end else begin
      command_seen <= command_valid;
      if (command_valid)
        next_generation <= received[17:16];
      if (command_seen)
        cap_generation <= next_generation;
    end

  // The lane fields pass two register stages of multiplexer, with the
  // selection beside them. While the trainer runs an override it claims the
  // multiplexer for its lane, whose present delay and slip it steps from. The
  // selection is registered first, because the claim comes from the trainer's
  // state.
  logic [9:0] group_fields [8];
  logic [4:0] view_select;
  logic [4:0] group_select;
  logic [4:0] report_select;
  logic [9:0] report_fields;

  assign view_fields = report_fields;

  always_ff @(posedge cap_clk) begin
    view_select <= view_claim ? view_lane : cap_select;
    for (int g = 0; g < 8; g++) begin
      group_fields[g] <= '0;
      for (int j = 0; j < 4; j++)
        if (4 * g + j < LANES && view_select[1:0] == 2'(j))
          group_fields[g] <= {taps[7*(4*g+j) +: 7], slips[3*(4*g+j) +: 3]};
    end
    group_select  <= view_select;
    report_fields <= group_fields[group_select[4:2]];
    report_select <= group_select;
  end

  assign report = {train_done, train_aligned, cap_generation, train_ok, report_select, report_fields};

  toggle_xfer #(.W(36)) to_sys (
    .src_clk(cap_clk), .src_rst(cap_rst), .src_valid(1'b1), .src_data(report),
    .src_ready(),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_valid(report_valid), .dst_data(report_data)
  );

  // fifo levels from the read side

  logic        levels_valid;
  logic [9:0]  levels;

  toggle_xfer #(.W(10)) levels_to_sys (
    .src_clk(proc_clk), .src_rst(proc_rst), .src_valid(1'b1), .src_data({lowest, highest}),
    .src_ready(),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_valid(levels_valid), .dst_data(levels)
  );

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      level_min <= '0;
      level_max <= '0;
    end else if (levels_valid) begin
      level_min <= levels[9:5];
      level_max <= levels[4:0];
    end

  // alignment state and the report of the selected lane

  logic       reset_seen;
  logic [4:0] report_lane;
  logic [6:0] report_delay;
  logic [2:0] report_slip;

  wire report_current = report_data[33:32] == generation;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      pending_train    <= 1'b0;
      pending_override <= 1'b0;
      override_fields  <= '0;
      generation       <= '0;
      align_busy       <= 1'b0;
      align_done       <= 1'b0;
      trained          <= 1'b0;
      reset_seen       <= 1'b0;
      lane_ok          <= '0;
      report_lane      <= '1;
      report_delay     <= '0;
      report_slip      <= '0;
    end else begin
      if (send_ready && pending_train)
        pending_train <= 1'b0;
      else if (send_ready && pending_override)
        pending_override <= 1'b0;

      // a capture reset during training loses the command, so it is sent again
      reset_seen <= cap_in_reset;
      if (align_start || (align_busy && cap_in_reset && !reset_seen)) begin
        pending_train <= 1'b1;
        generation    <= generation + 1'b1;
        align_busy    <= 1'b1;
        align_done    <= 1'b0;
        trained       <= 1'b0;
      end else if (override_valid && !align_busy) begin
        pending_override <= 1'b1;
        override_fields  <= {lane_select, override_delay, override_slip};
        generation       <= generation + 1'b1;
      end

      if (report_valid) begin
        report_lane  <= report_data[14:10];
        report_delay <= report_data[9:3];
        report_slip  <= report_data[2:0];
      end

      if (report_valid && report_current && !align_start) begin
        lane_ok <= report_data[31:15];
        if (!report_data[35]) begin
          align_done <= 1'b0;
        end else if (!pending_train && !pending_override) begin
          align_done <= 1'b1;
          trained    <= report_data[34];
          align_busy <= 1'b0;
        end
      end
    end

  // counters

  logic        frame_last;
  logic        underflow_last;
  logic        overflow_last;
  logic        done_last;
  logic        busy_last;
  logic        clear;
  logic [15:0] frame_count;
  logic [15:0] underflow_count;
  logic [15:0] overflow_count;
  logic [15:0] aligned_count;
  logic [15:0] failed_count;

  function automatic logic [15:0] bump(input logic [15:0] count, input logic event_seen);
    return event_seen && count != 16'hFFFF ? count + 1'b1 : count;
  endfunction

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      frame_last      <= 1'b0;
      underflow_last  <= 1'b0;
      overflow_last   <= 1'b0;
      done_last       <= 1'b0;
      busy_last       <= 1'b0;
      frame_count     <= '0;
      underflow_count <= '0;
      overflow_count  <= '0;
      aligned_count   <= '0;
      failed_count    <= '0;
    end else begin
      frame_last     <= frame_error;
      underflow_last <= fifo_underflow;
      overflow_last  <= fifo_overflow;
      done_last      <= align_done;
      busy_last      <= align_busy;
      aligned_count  <= bump(aligned_count, align_done & ~done_last & busy_last & trained);
      failed_count   <= bump(failed_count, align_done & ~done_last & busy_last & ~trained);
      if (clear) begin
        frame_count     <= '0;
        underflow_count <= '0;
        overflow_count  <= '0;
      end else begin
        frame_count     <= bump(frame_count, frame_error & ~frame_last);
        underflow_count <= bump(underflow_count, fifo_underflow & ~underflow_last);
        overflow_count  <= bump(overflow_count, fifo_overflow & ~overflow_last);
      end
    end

  // register window

  logic [31:0] lane_ok_wide;
  logic        accept;
  logic        lane_fresh;

  assign lane_ok_wide = 32'(lane_ok);
  assign lane_fresh   = report_lane == lane_select;

  // a read of the lane register waits for a report of the selected lane
  assign accept     = reg_valid & ~reg_ready & (reg_write || reg_addr != LANE || lane_fresh || cap_in_reset);
  assign clear      = accept & reg_write & reg_addr == CONTROL & reg_wdata[CAPTURE_LEFT_CONTROL_CLEAR_LSB];

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      reg_ready      <= 1'b0;
      reg_error      <= 1'b0;
      reg_rdata      <= '0;
      lane_select    <= '0;
      override_delay <= '0;
      override_slip  <= '0;
      override_valid <= 1'b0;
    end else begin
      reg_ready      <= accept;
      reg_error      <= 1'b0;
      reg_rdata      <= '0;
      override_valid <= 1'b0;
      if (accept && reg_write) begin
        if (reg_addr == SELECT)
          lane_select <= reg_wdata[4:0];
        if (reg_addr == OVERRIDE) begin
          override_delay <= reg_wdata[6:0];
          override_slip  <= reg_wdata[10:8];
        end
        if (reg_addr == CONTROL)
          override_valid <= reg_wdata[CAPTURE_LEFT_CONTROL_OVERRIDE_LSB];
      end else if (accept) begin
        unique case (reg_addr)
          STATUS:
            reg_rdata <= {7'd0, lane_ok, cap_in_reset, fifo_overflow, fifo_underflow, frame_error,
                          capturing, aligned, align_done, align_busy};
          SELECT:     reg_rdata <= {27'd0, lane_select};
          LANE: begin
            reg_rdata <= {15'd0, lane_ok_wide[lane_select], 5'd0, report_slip, 1'b0, report_delay};
            reg_error <= cap_in_reset;
          end
          OVERRIDE:   reg_rdata <= {21'd0, override_slip, 1'b0, override_delay};
          LATENCY: begin
            reg_rdata <= {11'd0, 5'(FIFO_START), 3'd0, level_max, 3'd0, level_min};
            reg_error <= cap_in_reset;
          end
          FRAMES:     reg_rdata <= {16'd0, frame_count};
          UNDERFLOWS: reg_rdata <= {16'd0, underflow_count};
          OVERFLOWS:  reg_rdata <= {16'd0, overflow_count};
          TRAININGS:  reg_rdata <= {failed_count, aligned_count};
          default:    reg_rdata <= '0;
        endcase
      end
    end

endmodule
