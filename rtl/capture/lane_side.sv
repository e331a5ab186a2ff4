module lane_side #(
  parameter int SIDE = 0,
  parameter int OBSERVE_WORDS = 32
) (
  input  logic         dco,
  input  logic         fco,
  input  logic [15:0]  lanes,

  output logic         cap_clk,
  input  logic         cap_rst,

  input  logic         sys_clk,
  input  logic         sys_rst,
  input  logic         capture_hold,

  input  logic         proc_clk,
  input  logic         proc_rst,
  output logic [111:0] samples,
  output logic         samples_valid,

  input  logic         align_start,
  output logic         aligned,
  output logic         frame_error,
  output logic         fifo_underflow,
  output logic         fifo_overflow,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ready,
  output logic         reg_error,
  output logic [31:0]  reg_rdata
);

  import capture_pkg::*;

  localparam int LEVEL_BITS = FIFO_DEPTH_LOG2 + 1;

  // The control unit takes its own copy of the system reset, asserted with it and
  // released a cycle later. The copy lies in the side's region, so the resets of its
  // clock crossings start beside them and not at the far end of the die.
  logic side_sys_rst;

  (* keep *) always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) side_sys_rst <= 1'b1;
    else         side_sys_rst <= 1'b0;

  // edge clock and capture clock

  logic bridge_clk;
  logic eclk;
  logic clock_stop;
  logic divider_rst;

  ECLKBRIDGECS bridge (.CLK0(dco), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_clk));
  ECLKSYNCB edge_sync (.ECLKI(bridge_clk), .STOP(clock_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(cap_clk));

  // The chain starts after a system reset and restarts at every release of the
  // capture hold: the edge clock stops, the divider and every IDDRX2F are reset,
  // the divider is released and the edge clock starts again, so every IDDRX2F
  // starts on the same word phase. The chain keeps running while held, because
  // the supervisor's monitor counts the capture clock. The capture domain stays
  // in reset until the edge clock has started again.
  logic [4:0] start_count;
  logic       hold_seen;
  logic       hold_last;
  logic       restarting;
  logic       capture_rst;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      start_count <= '0;
      clock_stop  <= 1'b1;
      divider_rst <= 1'b1;
      hold_seen   <= 1'b1;
      hold_last   <= 1'b1;
      restarting  <= 1'b1;
    end else begin
      hold_seen <= capture_hold;
      hold_last <= hold_seen;

      if (hold_last && !hold_seen) begin
        start_count <= '0;
        clock_stop  <= 1'b1;
      end else if (start_count != 5'd31) begin
        start_count <= start_count + 1'b1;
      end
      if (start_count == 5'd2)  divider_rst <= 1'b1;
      if (start_count == 5'd10) divider_rst <= 1'b0;
      if (start_count == 5'd20) clock_stop <= 1'b0;

      if (hold_seen)                restarting <= 1'b1;
      else if (start_count == 5'd20) restarting <= 1'b0;
    end

  reset_sync restart_reset (.clk(cap_clk), .arst_in(cap_rst | restarting), .rst_out(capture_rst));

  // input cells, lane 16 is the frame clock

  logic [LANES-1:0] pads;
  logic [LANES-1:0] delayed;
  logic [LANES-1:0] delay_loadn;
  logic [LANES-1:0] delay_move;
  logic [LANES-1:0] delay_direction;
  logic [LANES-1:0] delay_flag;
  logic [3:0]       quad [LANES];

  assign pads = {fco, lanes};

  for (genvar i = 0; i < LANES; i++) begin : input_cell
    // The delay controls come from the trainer across the side, so each lane
    // takes them into registers of its own first and acts one cycle later.
    logic loadn_lane;
    logic move_lane;
    logic direction_lane;

    always_ff @(posedge cap_clk) begin
      loadn_lane     <= delay_loadn[i];
      move_lane      <= delay_move[i];
      direction_lane <= delay_direction[i];
    end

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pads[i]), .LOADN(loadn_lane), .MOVE(move_lane), .DIRECTION(direction_lane),
      .Z(delayed[i]), .CFLAG(delay_flag[i])
    );
    IDDRX2F capture (
      .D(delayed[i]), .SCLK(cap_clk), .ECLK(eclk), .RST(divider_rst), .ALIGNWD(1'b0),
      .Q0(quad[i][3]), .Q1(quad[i][2]), .Q2(quad[i][1]), .Q3(quad[i][0])
    );
  end

  // gearbox phase, shared by every lane of the side

  logic [2:0] fill;
  logic [3:0] take;
  logic       strobe;
  logic       gear_slip;
  logic       gear_slip_late;
  logic       slip_pending;
  logic [3:0] total;
  logic [2:0] fill_left;
  logic [2:0] fill_next;
  logic       slip_now;

  // a slip drops the oldest bit held, and waits while none is held
  always_comb begin
    total     = {1'b0, fill} + 4'd4;
    fill_left = total >= 4'd7 ? 3'(total - 4'd7) : 3'(total);
    slip_now  = slip_pending && fill_left != 3'd0;
    fill_next = fill_left - 3'(slip_now);
  end

  always_ff @(posedge cap_clk)
    if (capture_rst) begin
      fill         <= '0;
      take         <= '0;
      strobe       <= 1'b0;
      slip_pending <= 1'b0;
    end else begin
      fill         <= fill_next;
      unique case (fill_next)
        3'd3:    take <= 4'b0001;
        3'd4:    take <= 4'b0010;
        3'd5:    take <= 4'b0100;
        3'd6:    take <= 4'b1000;
        default: take <= 4'b0000;
      endcase
      strobe       <= |take;
      slip_pending <= gear_slip_late | (slip_pending & ~slip_now);
    end

  // the trainer's slip request lands in a register beside the phase logic
  always_ff @(posedge cap_clk)
    gear_slip_late <= gear_slip;

  // lane words

  logic [LANES*7-1:0] words;
  logic [LANES*3-1:0] slips;
  logic [LANES*7-1:0] expected;
  logic [3:0]         nibble [LANES];

  for (genvar i = 0; i < LANES; i++) begin : lane
    always_ff @(posedge cap_clk)
      nibble[i] <= quad[i];

    lane_word gearbox (
      .clk(cap_clk), .nibble(nibble[i]), .slip(slips[3*i +: 3]), .take(take),
      .word(words[7*i +: 7])
    );

    if (i == FRAME_LANE) begin : frame
      assign expected[7*i +: 7] = FRAME_WORD;
    end else if (i % 2 == 0) begin : high
      assign expected[7*i +: 7] = TRAIN_PATTERN[13:7];
    end else begin : low
      assign expected[7*i +: 7] = TRAIN_PATTERN[6:0];
    end
  end

  // training

  // The trainer has its own copy of the capture reset, asserted with it and
  // released one cycle later, so the domain reset does not have to reach the
  // trainer's wide state logic in one cycle. Its commands come through a
  // transfer that leaves reset later still.
  logic        trainer_rst;

  (* keep *) always_ff @(posedge cap_clk or posedge capture_rst)
    if (capture_rst) trainer_rst <= 1'b1;
    else         trainer_rst <= 1'b0;

  logic        command_valid;
  logic [15:0] command;
  logic        train_done;
  logic        train_aligned;
  logic [16:0] train_ok;
  logic [LANES*7-1:0] taps;
  logic        view_claim;
  logic [4:0]  view_lane;
  logic [9:0]  view_fields;

  lane_trainer #(.LANES(LANES), .OBSERVE_WORDS(OBSERVE_WORDS)) trainer (
    .clk(cap_clk), .rst(trainer_rst),
    .words(words), .strobe(strobe), .expected(expected),
    .command_valid(command_valid), .command_override(command[15]), .command_lane(command[14:10]),
    .command_delay(command[9:3]), .command_slip(command[2:0]),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .view_claim(view_claim), .view_lane(view_lane), .view_fields(view_fields),
    .slips(slips), .gear_slip(gear_slip),
    .done(train_done), .aligned(train_aligned), .lane_ok(train_ok), .taps(taps)
  );

  // capture into the fifo

  logic writing;
  logic write_hold;
  logic proc_alive;
  logic proc_alive_cap;
  logic wr_full;
  logic [3:0] reader_age;
  logic [5:0] overflow_seen;
  logic frame_error_cap;
  logic overflow_cap;
  logic [111:0] write_data;

  sync_bit proc_to_cap (.clk(cap_clk), .d(proc_alive), .q(proc_alive_cap));

  // writing and strobe of the next cycle
  logic write_request;

  assign write_request = !capture_rst && train_done && train_aligned && take != '0;

  for (genvar c = 0; c < 8; c++) begin : channel
    assign write_data[14*c +: 14] = {words[7*(2*c) +: 7], words[7*(2*c+1) +: 7]};
  end

  // a full fifo counts only if the reader had been alive for eight cycles and
  // still is six cycles later, because the fifo is held full while the reader
  // starts and is filled at once by a reset of the reader, both seen late here
  always_ff @(posedge cap_clk)
    if (capture_rst) begin
      writing         <= 1'b0;
      write_hold      <= 1'b1;
      reader_age      <= '0;
      overflow_seen   <= '0;
      frame_error_cap <= 1'b0;
      overflow_cap    <= 1'b0;
    end else begin
      writing       <= train_done & train_aligned;
      write_hold    <= ~(train_done & train_aligned);
      reader_age    <= !proc_alive_cap ? 4'd0 : reader_age + 4'(~reader_age[3]);
      overflow_seen <= {overflow_seen[4:0], writing & strobe & wr_full & reader_age[3]};
      if (!writing) begin
        frame_error_cap <= 1'b0;
        overflow_cap    <= 1'b0;
      end else begin
        if (strobe && words[7*FRAME_LANE +: 7] != FRAME_WORD)
          frame_error_cap <= 1'b1;
        if (overflow_seen[5] && proc_alive_cap)
          overflow_cap <= 1'b1;
      end
    end

  logic                  read_hold;
  logic                  reading;
  logic                  rd_empty;
  logic [111:0]          read_data;
  logic [LEVEL_BITS-1:0] rd_level;

  capture_fifo #(.W(112), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
    .wr_clk(cap_clk), .wr_rst(write_hold), .wr_request(write_request), .wr_data(write_data),
    .wr_full(wr_full),
    .rd_clk(proc_clk), .rd_rst(read_hold), .rd_en(reading), .rd_data(read_data),
    .rd_empty(rd_empty), .rd_level(rd_level)
  );

  // read side, from the cycle in which the fill reaches the start level

  logic cap_alive_proc;
  logic [3:0] writer_age;
  logic [3:0] underflow_seen;
  logic underflow_proc;
  logic [LEVEL_BITS-1:0] lowest;
  logic [LEVEL_BITS-1:0] highest;

  sync_bit cap_to_proc (.clk(proc_clk), .d(writing), .q(cap_alive_proc));

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      read_hold      <= 1'b1;
      proc_alive     <= 1'b0;
      reading        <= 1'b0;
      writer_age     <= '0;
      underflow_seen <= '0;
      underflow_proc <= 1'b0;
      samples        <= '0;
      samples_valid  <= 1'b0;
      lowest         <= '1;
      highest        <= '0;
    end else begin
      read_hold      <= ~cap_alive_proc;
      proc_alive     <= cap_alive_proc;
      writer_age     <= !cap_alive_proc ? 4'd0 : writer_age + 4'(~writer_age[3]);
      underflow_seen <= {underflow_seen[2:0], reading & rd_empty & writer_age[3]};
      samples        <= read_data;
      samples_valid  <= reading & ~rd_empty;
      if (!cap_alive_proc) begin
        reading        <= 1'b0;
        underflow_proc <= 1'b0;
        lowest         <= '1;
        highest        <= '0;
      end else begin
        if (rd_level >= LEVEL_BITS'(FIFO_START))
          reading <= 1'b1;
        if (underflow_seen[3])
          underflow_proc <= 1'b1;
        if (reading) begin
          if (rd_level < lowest) lowest <= rd_level;
          if (rd_level > highest) highest <= rd_level;
        end
      end
    end

  // control and status in sys_clk

  lane_control control (
    .sys_clk(sys_clk), .sys_rst(side_sys_rst),
    .align_start(align_start), .aligned(aligned), .frame_error(frame_error),
    .fifo_underflow(fifo_underflow), .fifo_overflow(fifo_overflow),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .cap_clk(cap_clk), .cap_rst(capture_rst), .command_valid(command_valid), .command(command),
    .train_done(train_done), .train_aligned(train_aligned), .train_ok(train_ok), .taps(taps),
    .view_claim(view_claim), .view_lane(view_lane), .view_fields(view_fields),
    .slips(slips), .frame_error_cap(frame_error_cap), .overflow_cap(overflow_cap),
    .proc_clk(proc_clk), .proc_rst(proc_rst), .reading(reading), .lowest(lowest),
    .highest(highest), .underflow_proc(underflow_proc)
  );

endmodule
