module sdram_ctrl #(
  parameter int CLOCK_PS = 10000,
  parameter int CAS_LATENCY = 3,
  // assumed figures of a 2.5 V I/O, -7 class SDR SDRAM
  parameter int T_RCD_NS = 20,
  parameter int T_RP_NS = 20,
  parameter int T_RAS_NS = 42,
  parameter int T_RC_NS = 63,
  parameter int T_RFC_NS = 66,
  parameter int T_WR_NS = 14,
  parameter int T_MRD_CYCLES = 2,
  parameter int T_REFI_NS = 7812,
  parameter int INIT_NS = 200000,
  parameter int INIT_REFRESHES = 8,
  parameter bit OUTPUT_STAGE = 1,
  parameter bit IO_CELLS = 1
) (
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [7:0]  cmd_len,
  output logic        wr_req,
  input  logic [31:0] wr_data,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        init_done,
  output logic        refresh_strobe,

  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int RCD = (T_RCD_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RP = (T_RP_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RAS = (T_RAS_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RC = (T_RC_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RFC = (T_RFC_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;
  localparam int WR = (T_WR_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;
  localparam int INIT_CYCLES = (INIT_NS * 1000 + CLOCK_PS - 1) / CLOCK_PS;

  // The same part is assumed to give tAC 5.4 ns at CAS latency 3, tOH 2.7 ns, tHZ 5.4 ns,
  // tIS 1.5 ns, tIH 0.8 ns and tRAS(max) 120 us. With tHZ the last read word holds DQ until 5.4 ns after the
  // edge that follows it, so a write may drive DQ only CAS latency plus three cycles after a read.
  localparam int READ_TO_WRITE = CAS_LATENCY + 3;

  // a refresh that falls due just after an activate waits for a full write burst
  // of 128 words behind a read turnaround, its write recovery and its precharge
  localparam int FIRST_COLUMN = (RCD > CAS_LATENCY + 2 - RP) ? RCD : CAS_LATENCY + 2 - RP;
  localparam int REFRESH_LATENCY = FIRST_COLUMN + 127 + WR + RP + 2;
  localparam int REFRESH_CYCLES = T_REFI_NS * 1000 / CLOCK_PS - REFRESH_LATENCY;

  // burst length 1, sequential, CAS latency, single-location writes off
  localparam logic [12:0] MODE = {6'b000000, 3'(CAS_LATENCY), 4'b0000};

  localparam logic [2:0] NOP = 3'b111;
  localparam logic [2:0] ACTIVE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] LOAD_MODE = 3'b000;

  typedef enum logic [2:0] {
    POWER_UP, PRECHARGE_ALL, INIT_REFRESH, IDLE, ROW, CLOSE
  } state_t;

  state_t state;
  logic [15:0] wait_count;
  logic [3:0] init_refreshes;
  logic clock_enable, halfway;

  logic [4:0] rcd_count, ras_count, rc_count, rp_count, wr_count, turn_count;
  logic [11:0] refresh_timer;
  logic refresh_due;

  logic slot_valid, slot_write;
  logic [1:0] slot_bank;
  logic [12:0] slot_row;
  logic [8:0] slot_column;
  logic [7:0] slot_len;

  logic burst_write;
  logic [1:0] burst_bank;
  logic [8:0] column;
  logic [7:0] remaining;

  // A read command leaves the I/O register one edge after the side stage and reaches
  // the SDRAM's next edge. Its word is captured CAS latency edges later and is in rd_data
  // on the edge after that (Timing budgets, SDRAM).
  localparam int READ_DELAY = CAS_LATENCY + 3 + 2 * int'(OUTPUT_STAGE);
  logic [READ_DELAY-1:0] read_pipe;

  logic issue_activate, issue_column, issue_precharge, issue_refresh, issue_mode;
  logic [2:0] command_d;
  logic [1:0] bank_d;
  logic [12:0] address_d;
  logic [28:0] left_d, left_q;
  logic [27:0] right_d, right_q;
  logic [28:0] left_stage;
  logic [27:0] right_stage;
  logic [15:0] left_read, right_read;
  logic [31:0] dq_out, dq_tristate, dq_in, dq_captured;

  // no port takes a transfer in the cycle a reset begins
  assign cmd_ready = init_done && !slot_valid && !sys_rst;

  always_ff @(posedge sys_clk)
    if (sys_rst)
      slot_valid <= 1'b0;
    else if (cmd_valid && cmd_ready)
      slot_valid <= 1'b1;
    else if (issue_activate)
      slot_valid <= 1'b0;

  always_ff @(posedge sys_clk)
    if (cmd_valid && cmd_ready) begin
      slot_write <= cmd_write;
      slot_bank <= cmd_addr[23:22];
      slot_row <= cmd_addr[21:9];
      slot_column <= cmd_addr[8:0];
      slot_len <= cmd_len;
    end

  // command decision
  always_comb begin
    issue_activate = 1'b0;
    issue_column = 1'b0;
    issue_precharge = 1'b0;
    issue_refresh = 1'b0;
    issue_mode = 1'b0;
    if (!sys_rst)
      case (state)
        // A reset can leave a row open. Closing every bank halfway through the wait,
        // once the 100 us a powered-up device needs are over, keeps it within tRAS(max).
        POWER_UP: issue_precharge = halfway;
        PRECHARGE_ALL: issue_precharge = 1'b1;
        INIT_REFRESH: begin
          issue_refresh = rp_count == 0 && init_refreshes != 0;
          issue_mode = rp_count == 0 && init_refreshes == 0;
        end
        IDLE: begin
          issue_refresh = refresh_due && rp_count == 0 && rc_count == 0;
          issue_activate = !refresh_due && slot_valid && rp_count == 0 && rc_count == 0;
        end
        ROW: issue_column = rcd_count == 0 && (!burst_write || turn_count == 0);
        CLOSE: issue_precharge = ras_count == 0 && wr_count == 0;
        default: ;
      endcase
  end

  assign wr_req = issue_column && burst_write;

  always_comb begin
    command_d = NOP;
    bank_d = burst_bank;
    address_d = {4'b0000, column};
    if (issue_activate) begin
      command_d = ACTIVE;
      bank_d = slot_bank;
      address_d = slot_row;
    end
    if (issue_column)
      command_d = burst_write ? WRITE : READ;
    if (issue_precharge) begin
      command_d = PRECHARGE;
      address_d = 13'h0400;
    end
    if (issue_refresh)
      command_d = REFRESH;
    if (issue_mode) begin
      command_d = LOAD_MODE;
      bank_d = 2'b00;
      address_d = MODE;
    end
  end

  // sequencer
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state <= POWER_UP;
      wait_count <= 16'(INIT_CYCLES - 1);
      clock_enable <= 1'b0;
      init_refreshes <= 4'(INIT_REFRESHES);
      init_done <= 1'b0;
      halfway <= 1'b0;
    end else
      case (state)
        POWER_UP: begin
          // CKE rises a quarter into the wait, which then goes on with NOPs at CKE high
          if (wait_count == 16'(INIT_CYCLES - INIT_CYCLES / 4))
            clock_enable <= 1'b1;
          halfway <= wait_count == 16'(INIT_CYCLES / 2);
          if (wait_count == 0)
            state <= PRECHARGE_ALL;
          wait_count <= wait_count - 1'b1;
        end
        PRECHARGE_ALL: state <= INIT_REFRESH;
        INIT_REFRESH: begin
          if (issue_refresh)
            init_refreshes <= init_refreshes - 1'b1;
          if (issue_mode) begin
            state <= IDLE;
            init_done <= 1'b1;
          end
        end
        IDLE:
          if (issue_activate)
            state <= ROW;
        ROW:
          if (issue_column && remaining == 1)
            state <= CLOSE;
        CLOSE:
          if (issue_precharge)
            state <= IDLE;
        default: state <= POWER_UP;
      endcase

  // bank and column reach the pins with every NOP, so they start known
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      burst_bank <= '0;
      column <= '0;
    end else if (issue_activate) begin
      burst_write <= slot_write;
      burst_bank <= slot_bank;
      column <= slot_column;
      remaining <= slot_len;
    end else if (issue_column) begin
      column <= column + 1'b1;
      remaining <= remaining - 1'b1;
    end

  // bank timers, each counts down to the first cycle the next command may go
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      rcd_count <= '0;
      ras_count <= '0;
      rc_count <= '0;
      rp_count <= '0;
      wr_count <= '0;
      turn_count <= '0;
    end else begin
      rcd_count <= issue_activate ? 5'(RCD - 1) : rcd_count - 5'(rcd_count != 0);
      ras_count <= issue_activate ? 5'(RAS - 1) : ras_count - 5'(ras_count != 0);
      rc_count <= issue_activate ? 5'(RC - 1) : rc_count - 5'(rc_count != 0);
      wr_count <= issue_column && burst_write ? 5'(WR - 1) : wr_count - 5'(wr_count != 0);
      turn_count <= issue_column && !burst_write ? 5'(READ_TO_WRITE - 1) : turn_count - 5'(turn_count != 0);
      if (issue_precharge)
        rp_count <= 5'(RP - 1);
      else if (issue_refresh)
        rp_count <= 5'(RFC - 1);
      else if (issue_mode)
        rp_count <= 5'(T_MRD_CYCLES - 1);
      else if (rp_count != 0)
        rp_count <= rp_count - 1'b1;
    end

  // periodic refresh
  always_ff @(posedge sys_clk)
    if (sys_rst || !init_done) begin
      refresh_timer <= 12'(REFRESH_CYCLES - 1);
      refresh_due <= 1'b0;
      refresh_strobe <= 1'b0;
    end else begin
      refresh_strobe <= issue_refresh;
      if (refresh_timer == 0) begin
        refresh_timer <= 12'(REFRESH_CYCLES - 1);
        refresh_due <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
        if (issue_refresh)
          refresh_due <= 1'b0;
      end
    end

  // read return
  always_ff @(posedge sys_clk)
    if (sys_rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[READ_DELAY-2:0], issue_column && !burst_write};

  assign rd_valid = read_pipe[READ_DELAY-1] && !sys_rst;

  // Output stages. The pins lie on both lower sides of the device, bank 6 on the left
  // with DQ 15:0, DQM 1:0 and A 9:0 and bank 3 on the right with the rest. The command
  // logic ends in a stage beside it, and a plain copy of that stage per side, placed
  // beside the side's pins, takes the route across the die. The enable and mask copies
  // carry keep, so that synthesis does not merge them.
  assign left_d = {address_d[9:0], {2{!init_done}}, !wr_req, wr_data[15:0]};
  assign right_d = {clock_enable && !sys_rst, command_d, bank_d, address_d[12:10], {2{!init_done}}, !wr_req,
                    wr_data[31:16]};

  if (OUTPUT_STAGE) begin : stage
    (* keep *) always_ff @(posedge sys_clk)
      left_q <= left_d;

    (* keep *) always_ff @(posedge sys_clk)
      right_q <= right_d;

    (* keep *) always_ff @(posedge sys_clk)
      left_stage <= left_q;

    (* keep *) always_ff @(posedge sys_clk)
      right_stage <= right_q;
  end else begin : no_stage
    assign left_q = left_d;
    assign right_q = right_d;
    assign left_stage = left_d;
    assign right_stage = right_d;
  end

  always_ff @(posedge sys_clk) begin
    left_read <= dq_captured[15:0];
    right_read <= dq_captured[31:16];
  end

  assign rd_data = {right_read, left_read};

  // I/O registers
  sdram_io_reg #(.WIDTH(23), .IO_CELLS(IO_CELLS)) control_reg (
    .clk(sys_clk),
    .d({right_stage[27:19], left_stage[28:19], right_stage[18:17], left_stage[18:17]}),
    .q({sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})
  );

  sdram_io_reg #(.WIDTH(32), .IO_CELLS(IO_CELLS)) data_out_reg (
    .clk(sys_clk), .d({right_stage[15:0], left_stage[15:0]}), .q(dq_out)
  );

  // one enable flop per pin, so each packs into its own I/O cell
  sdram_io_reg #(.WIDTH(32), .IO_CELLS(IO_CELLS)) tristate_reg (
    .clk(sys_clk), .d({{16{right_stage[16]}}, {16{left_stage[16]}}}), .q(dq_tristate)
  );

  sdram_io_reg #(.WIDTH(32), .INPUT(1), .IO_CELLS(IO_CELLS)) data_in_reg (
    .clk(sys_clk), .d(dq_in), .q(dq_captured)
  );

  // the enable flop must drive the buffer directly to be packed with it
  if (IO_CELLS) begin : pads
    for (genvar i = 0; i < 32; i++) begin : pad
      BB buffer (.I(dq_out[i]), .T(dq_tristate[i]), .O(dq_in[i]), .B(sdram_dq[i]));
    end
  end else begin : pads
    for (genvar i = 0; i < 32; i++) begin : pad
      assign sdram_dq[i] = dq_tristate[i] ? 1'bz : dq_out[i];
    end
    assign dq_in = sdram_dq;
  end

endmodule
