module snowpack_top #(
  parameter int          VARIANT       = 0,
  parameter bit          GOLDEN        = 1'b0,
  parameter logic [31:0] BUILD_ID      = 32'h0,
  parameter int          STABLE_CYCLES = 100_000
) (
  input  logic        clk_sample,
  input  logic        clk25,

  input  logic        adc_a_dco,
  input  logic        adc_a_fco,
  input  logic [15:0] adc_a_data,
  input  logic        adc_b_dco,
  input  logic        adc_b_fco,
  input  logic [15:0] adc_b_data,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic        adc_a_csb,
  output logic        adc_b_csb,
  output logic        adc_pdwn,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,

  output logic        trig_out,
  output wire         reboot_n,
  output logic [3:0]  led
);

  // clocks
  logic sys_clk;
  logic eth_tx_clk;
  logic eth_rx_clk;
  logic proc_clk;
  logic cap_l_clk;
  logic cap_r_clk;
  logic sdram_clk_shifted;
  logic system_lock;
  logic sample_lock;

  clock_gen clocks (
    .clk25             (clk25),
    .clk_sample        (clk_sample),
    .sys_clk           (sys_clk),
    .eth_tx_clk        (eth_tx_clk),
    .sdram_clk_shifted (sdram_clk_shifted),
    .system_lock       (system_lock),
    .proc_clk          (proc_clk),
    .sample_lock       (sample_lock)
  );

  // resets
  logic       lock_rst;
  logic       sys_rst;
  logic       eth_tx_rst;
  logic       eth_rx_rst;
  logic       proc_rst;
  logic       cap_l_rst;
  logic       cap_r_rst;
  logic       unit_reset;
  logic [3:0] unit_timer;
  logic       unit_hold;
  logic [4:0] soft_reset;
  logic       hold_capture;
  logic       hold_proc;

  reset_sync lock_reset (.clk(sys_clk), .arst_in(!system_lock), .rst_out(lock_rst));

  // The power-up reset is set by configuration alone and ends at the first
  // lock, so a later unlock of the system PLL is a unit reset and keeps the
  // sessions and the PHY out of reset.
  logic power_rst = 1'b1;

  always_ff @(posedge sys_clk)
    if (!lock_rst)
      power_rst <= 1'b0;

  // a unit reset resets its own request, so it is stretched in the lock domain
  always_ff @(posedge sys_clk)
    if (lock_rst)        unit_timer <= '0;
    else if (unit_reset) unit_timer <= '1;
    else if (unit_hold)  unit_timer <= unit_timer - 1'b1;

  assign unit_hold = unit_timer != '0;

  reset_sync sys_reset    (.clk(sys_clk),    .arst_in(lock_rst | unit_hold),                   .rst_out(sys_rst));
  reset_sync eth_tx_reset (.clk(eth_tx_clk), .arst_in(sys_rst | soft_reset[4]),                .rst_out(eth_tx_rst));
  reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst_in(sys_rst | soft_reset[3]),                .rst_out(eth_rx_rst));
  reset_sync proc_reset   (.clk(proc_clk),   .arst_in(sys_rst | hold_proc | soft_reset[2]),    .rst_out(proc_rst));
  reset_sync cap_l_reset  (.clk(cap_l_clk),  .arst_in(sys_rst | hold_capture | soft_reset[0]), .rst_out(cap_l_rst));
  reset_sync cap_r_reset  (.clk(cap_r_clk),  .arst_in(sys_rst | hold_capture | soft_reset[1]), .rst_out(cap_r_rst));

  // Every unit takes its own copy of its domain's reset, asserted with it and
  // released one cycle later, so that no reset net runs from a synchronizer
  // across the die into the logic of a unit.
  logic decoder_rst;
  logic centre_rst;
  logic network_bus_rst;
  logic buffer_bus_rst;
  logic left_bus_rst;
  logic right_bus_rst;
  logic identity_rst;
  logic monitor_rst;
  logic recovery_rst;
  logic clocks_page_rst;
  logic flash_rst;
  logic capture_page_rst;
  logic left_sys_rst;
  logic right_sys_rst;
  logic network_rst;
  logic network_power_rst;
  logic buffer_rst;
  logic sdram_rst;
  logic marker_rst;
  logic acquisition_rst;
  logic core_sys_rst;
  logic lights_rst;
  logic left_proc_rst;
  logic right_proc_rst;
  logic acquisition_proc_rst;
  logic run_rst;
  logic timestamps_rst;
  logic trigger_rst;

  reset_copy decoder_reset      (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(decoder_rst));
  reset_copy centre_reset       (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(centre_rst));
  reset_copy network_bus_reset  (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(network_bus_rst));
  reset_copy buffer_bus_reset   (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(buffer_bus_rst));
  reset_copy left_bus_reset     (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(left_bus_rst));
  reset_copy right_bus_reset    (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(right_bus_rst));
  reset_copy identity_reset     (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(identity_rst));
  reset_copy monitor_reset      (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(monitor_rst));
  reset_copy recovery_reset     (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(recovery_rst));
  reset_copy clocks_page_reset  (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(clocks_page_rst));
  reset_copy flash_reset        (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(flash_rst));
  reset_copy capture_page_reset (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(capture_page_rst));
  reset_copy left_sys_reset     (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(left_sys_rst));
  reset_copy right_sys_reset    (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(right_sys_rst));
  reset_copy network_sys_reset  (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(network_rst));
  reset_copy network_power      (.clk(sys_clk),  .rst_in(power_rst), .rst_out(network_power_rst));
  reset_copy buffer_reset       (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(buffer_rst));
  reset_copy sdram_reset        (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(sdram_rst));
  reset_copy marker_reset       (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(marker_rst));
  reset_copy acquisition_reset  (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(acquisition_rst));
  reset_copy core_sys_reset     (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(core_sys_rst));
  reset_copy lights_reset       (.clk(sys_clk),  .rst_in(sys_rst),   .rst_out(lights_rst));
  reset_copy left_proc_reset    (.clk(proc_clk), .rst_in(proc_rst),  .rst_out(left_proc_rst));
  reset_copy right_proc_reset   (.clk(proc_clk), .rst_in(proc_rst),  .rst_out(right_proc_rst));
  reset_copy acquisition_far    (.clk(proc_clk), .rst_in(proc_rst),  .rst_out(acquisition_proc_rst));
  reset_copy run_reset          (.clk(proc_clk), .rst_in(proc_rst),  .rst_out(run_rst));
  reset_copy timestamps_reset   (.clk(proc_clk), .rst_in(proc_rst),  .rst_out(timestamps_rst));
  reset_copy trigger_reset      (.clk(proc_clk), .rst_in(proc_rst),  .rst_out(trigger_rst));

  // Register bus. The decoder sends every access to one group through a
  // register stage of the group, then a register stage of the page, and every
  // answer returns through the same stages with the tag of its access. The
  // variant core's boundary registers are the stages of its group.
  logic             rb_valid;
  logic             rb_write;
  logic [13:0]      rb_addr;
  logic [31:0]      rb_wdata;
  logic             rb_ready;
  logic [1:0]       rb_status;
  logic [31:0]      rb_rdata;
  logic [5:0]       req_valid;
  logic [5:0]       req_write;
  logic [5:0][13:0] req_addr;
  logic [5:0][31:0] req_wdata;
  logic [5:0][3:0]  req_tag;
  logic [5:0]       ans_ready;
  logic [5:0]       ans_error;
  logic [5:0][31:0] ans_rdata;
  logic [5:0][3:0]  ans_tag;
  logic [31:0]      bus_errors;
  logic [31:0]      stale_answers;

  reg_decoder decoder (
    .clk           (sys_clk),
    .rst           (decoder_rst),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ready      (rb_ready),
    .rb_status     (rb_status),
    .rb_rdata      (rb_rdata),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_tag       (req_tag),
    .ans_ready     (ans_ready),
    .ans_error     (ans_error),
    .ans_rdata     (ans_rdata),
    .ans_tag       (ans_tag),
    .bus_errors    (bus_errors),
    .stale_answers (stale_answers)
  );

  // centre group, in this order: pages 0, 1 and 2, the own registers of page 3, pages 6 and 7
  logic [5:0]       pg_valid;
  logic [5:0]       pg_write;
  logic [5:0][8:0]  pg_addr;
  logic [5:0][31:0] pg_wdata;
  logic [5:0][3:0]  pg_tag;
  logic [5:0]       pg_ready;
  logic [5:0]       pg_error;
  logic [5:0][31:0] pg_rdata;
  logic [5:0][3:0]  pg_answer_tag;

  reg_group #(
    .PAGES    (6),
    .NUMBERS  ({3'd7, 3'd6, 3'd3, 3'd2, 3'd1, 3'd0}),
    .OWN_TAGS (6'b01_0000)
  ) centre_group (
    .clk           (sys_clk),
    .rst           (centre_rst),
    .in_valid      (req_valid[0]),
    .in_write      (req_write[0]),
    .in_addr       (req_addr[0]),
    .in_wdata      (req_wdata[0]),
    .in_tag        (req_tag[0]),
    .out_ready     (ans_ready[0]),
    .out_error     (ans_error[0]),
    .out_rdata     (ans_rdata[0]),
    .out_tag       (ans_tag[0]),
    .pg_valid      (pg_valid),
    .pg_write      (pg_write),
    .pg_addr       (pg_addr),
    .pg_wdata      (pg_wdata),
    .pg_tag        (pg_tag),
    .pg_ready      (pg_ready),
    .pg_error      (pg_error),
    .pg_rdata      (pg_rdata),
    .pg_answer_tag (pg_answer_tag)
  );

  assign pg_answer_tag[3:0] = '0;
  assign pg_answer_tag[5]   = '0;

  // page 7 is reserved and ended here
  always_ff @(posedge sys_clk)
    if (centre_rst) pg_ready[5] <= 1'b0;
    else            pg_ready[5] <= pg_valid[5] && !pg_ready[5];

  assign pg_error[5] = 1'b0;
  assign pg_rdata[5] = '0;

  // network group, page 4
  logic        net_valid;
  logic        net_write;
  logic [8:0]  net_addr;
  logic [31:0] net_wdata;
  logic        net_ready;
  logic        net_error;
  logic [31:0] net_rdata;

  reg_group network_group (
    .clk           (sys_clk),
    .rst           (network_bus_rst),
    .in_valid      (req_valid[1]),
    .in_write      (req_write[1]),
    .in_addr       (req_addr[1]),
    .in_wdata      (req_wdata[1]),
    .in_tag        (req_tag[1]),
    .out_ready     (ans_ready[1]),
    .out_error     (ans_error[1]),
    .out_rdata     (ans_rdata[1]),
    .out_tag       (ans_tag[1]),
    .pg_valid      (net_valid),
    .pg_write      (net_write),
    .pg_addr       (net_addr),
    .pg_wdata      (net_wdata),
    .pg_tag        (),
    .pg_ready      (net_ready),
    .pg_error      (net_error),
    .pg_rdata      (net_rdata),
    .pg_answer_tag ('0)
  );

  // event buffer group, page 5
  logic        buffer_valid;
  logic        buffer_write;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_wdata;
  logic        buffer_ready;
  logic        buffer_error;
  logic [31:0] buffer_rdata;

  reg_group buffer_group (
    .clk           (sys_clk),
    .rst           (buffer_bus_rst),
    .in_valid      (req_valid[2]),
    .in_write      (req_write[2]),
    .in_addr       (req_addr[2]),
    .in_wdata      (req_wdata[2]),
    .in_tag        (req_tag[2]),
    .out_ready     (ans_ready[2]),
    .out_error     (ans_error[2]),
    .out_rdata     (ans_rdata[2]),
    .out_tag       (ans_tag[2]),
    .pg_valid      (buffer_valid),
    .pg_write      (buffer_write),
    .pg_addr       (buffer_addr),
    .pg_wdata      (buffer_wdata),
    .pg_tag        (),
    .pg_ready      (buffer_ready),
    .pg_error      (buffer_error),
    .pg_rdata      (buffer_rdata),
    .pg_answer_tag ('0)
  );

  // capture sides, the windows of page 3 from offset 0x100
  logic        side_valid_l;
  logic        side_write_l;
  logic [6:0]  side_addr_l;
  logic [31:0] side_wdata_l;
  logic        side_ready_l;
  logic        side_error_l;
  logic [31:0] side_rdata_l;
  logic        side_valid_r;
  logic        side_write_r;
  logic [6:0]  side_addr_r;
  logic [31:0] side_wdata_r;
  logic        side_ready_r;
  logic        side_error_r;
  logic [31:0] side_rdata_r;

  reg_group #(.ADDRESS_BITS(7)) left_group (
    .clk           (sys_clk),
    .rst           (left_bus_rst),
    .in_valid      (req_valid[3]),
    .in_write      (req_write[3]),
    .in_addr       (req_addr[3]),
    .in_wdata      (req_wdata[3]),
    .in_tag        (req_tag[3]),
    .out_ready     (ans_ready[3]),
    .out_error     (ans_error[3]),
    .out_rdata     (ans_rdata[3]),
    .out_tag       (ans_tag[3]),
    .pg_valid      (side_valid_l),
    .pg_write      (side_write_l),
    .pg_addr       (side_addr_l),
    .pg_wdata      (side_wdata_l),
    .pg_tag        (),
    .pg_ready      (side_ready_l),
    .pg_error      (side_error_l),
    .pg_rdata      (side_rdata_l),
    .pg_answer_tag ('0)
  );

  reg_group #(.ADDRESS_BITS(7)) right_group (
    .clk           (sys_clk),
    .rst           (right_bus_rst),
    .in_valid      (req_valid[4]),
    .in_write      (req_write[4]),
    .in_addr       (req_addr[4]),
    .in_wdata      (req_wdata[4]),
    .in_tag        (req_tag[4]),
    .out_ready     (ans_ready[4]),
    .out_error     (ans_error[4]),
    .out_rdata     (ans_rdata[4]),
    .out_tag       (ans_tag[4]),
    .pg_valid      (side_valid_r),
    .pg_write      (side_write_r),
    .pg_addr       (side_addr_r),
    .pg_wdata      (side_wdata_r),
    .pg_tag        (),
    .pg_ready      (side_ready_r),
    .pg_error      (side_error_r),
    .pg_rdata      (side_rdata_r),
    .pg_answer_tag ('0)
  );

  // page 0
  logic        response_done;
  logic        reboot;
  logic [7:0]  ident_variant;
  logic        ident_golden;
  logic [31:0] ident_build;

  ident_page identity (
    .clk           (sys_clk),
    .rst           (identity_rst),
    .variant_code  (ident_variant),
    .golden        (ident_golden),
    .build_id      (ident_build),
    .pg_valid      (pg_valid[0]),
    .pg_write      (pg_write[0]),
    .pg_addr       (pg_addr[0]),
    .pg_wdata      (pg_wdata[0]),
    .pg_ready      (pg_ready[0]),
    .pg_error      (pg_error[0]),
    .pg_rdata      (pg_rdata[0]),
    .bus_errors    (bus_errors),
    .stale_answers (stale_answers),
    .response_done (response_done),
    .unit_reset    (unit_reset),
    .reboot        (reboot)
  );

  // PROGRAMN is pulled up on the board and only ever pulled low
  assign reboot_n = reboot ? 1'b0 : 1'bz;

  // supervisor and clock monitors
  logic [15:0] proc_count;
  logic [15:0] cap_l_count;
  logic [15:0] cap_r_count;
  logic        proc_good;
  logic        cap_l_good;
  logic        cap_r_good;

  clock_monitor #(.EXPECTED(819), .TOLERANCE(25)) proc_monitor (
    .sys_clk (sys_clk), .sys_rst (monitor_rst), .monitored_clk (proc_clk), .count (proc_count), .good (proc_good)
  );

  clock_monitor #(.EXPECTED(1434), .TOLERANCE(43)) cap_l_monitor (
    .sys_clk (sys_clk), .sys_rst (monitor_rst), .monitored_clk (cap_l_clk), .count (cap_l_count), .good (cap_l_good)
  );

  clock_monitor #(.EXPECTED(1434), .TOLERANCE(43)) cap_r_monitor (
    .sys_clk (sys_clk), .sys_rst (monitor_rst), .monitored_clk (cap_r_clk), .count (cap_r_count), .good (cap_r_good)
  );

  logic        frame_error_l;
  logic        frame_error_r;
  logic        fifo_underflow_l;
  logic        fifo_underflow_r;
  logic        fifo_overflow_l;
  logic        fifo_overflow_r;
  logic        capture_ready;
  logic        align_request;
  logic        abort;
  logic        arm;
  logic        armed;
  logic        core_drained;
  logic        drained_seen;
  logic        marker_request;
  logic [15:0] marker_cause;
  logic        marker_done;
  logic [15:0] flags_clear;
  logic [3:0]  supervisor_state;
  logic        running;
  logic        stable;
  logic [15:0] loss_flags;
  logic [15:0] last_cause;
  logic [31:0] loss_count;

  // the sides' error flags land beside the supervisor
  logic [5:0] side_errors;

  (* keep *) always_ff @(posedge sys_clk)
    if (recovery_rst) side_errors <= '0;
    else              side_errors <= {fifo_overflow_r, fifo_underflow_r, frame_error_r,
                                      fifo_overflow_l, fifo_underflow_l, frame_error_l};

  (* keep *) always_ff @(posedge sys_clk)
    if (recovery_rst) drained_seen <= 1'b1;
    else              drained_seen <= core_drained;

  supervisor #(.STABLE_CYCLES(STABLE_CYCLES)) recovery (
    .sys_clk        (sys_clk),
    .sys_rst        (recovery_rst),
    .sample_lock    (sample_lock),
    .proc_good      (proc_good),
    .cap_l_good     (cap_l_good),
    .cap_r_good     (cap_r_good),
    .frame_error_l  (side_errors[0]),
    .frame_error_r  (side_errors[3]),
    .fifo_error_l   (side_errors[1] | side_errors[2]),
    .fifo_error_r   (side_errors[4] | side_errors[5]),
    .capture_ready  (capture_ready),
    .proc_soft      (soft_reset[2]),
    .capture_soft   (soft_reset[0] | soft_reset[1]),
    .hold_capture   (hold_capture),
    .hold_proc      (hold_proc),
    .abort          (abort),
    .align_request  (align_request),
    .arm            (arm),
    .core_drained   (drained_seen),
    .armed          (armed),
    .marker_request (marker_request),
    .marker_cause   (marker_cause),
    .marker_done    (marker_done),
    .flags_clear    (flags_clear),
    .state          (supervisor_state),
    .running        (running),
    .stable         (stable),
    .loss_flags     (loss_flags),
    .last_cause     (last_cause),
    .loss_count     (loss_count)
  );

  // page 1
  logic [31:0] epoch;
  logic [31:0] markers_lost;

  clocks_page clock_registers (
    .clk           (sys_clk),
    .rst           (clocks_page_rst),
    .pg_valid      (pg_valid[1]),
    .pg_write      (pg_write[1]),
    .pg_addr       (pg_addr[1]),
    .pg_wdata      (pg_wdata[1]),
    .pg_ready      (pg_ready[1]),
    .pg_error      (pg_error[1]),
    .pg_rdata      (pg_rdata[1]),
    .system_lock   (system_lock),
    .sample_lock   (sample_lock),
    .proc_good     (proc_good),
    .cap_l_good    (cap_l_good),
    .cap_r_good    (cap_r_good),
    .stable        (stable),
    .capture_ready (capture_ready),
    .running       (running),
    .state         (supervisor_state),
    .loss_flags    (loss_flags),
    .loss_count    (loss_count),
    .last_cause    (last_cause),
    .proc_count    (proc_count),
    .cap_l_count   (cap_l_count),
    .cap_r_count   (cap_r_count),
    .epoch         (epoch),
    .markers_lost  (markers_lost),
    .flags_clear   (flags_clear),
    .soft_reset    (soft_reset)
  );

  // page 2
  flash_page flash_window (
    .clk        (sys_clk),
    .rst        (flash_rst),
    .pg_valid   (pg_valid[2]),
    .pg_write   (pg_write[2]),
    .pg_addr    (pg_addr[2]),
    .pg_wdata   (pg_wdata[2]),
    .pg_ready   (pg_ready[2]),
    .pg_error   (pg_error[2]),
    .pg_rdata   (pg_rdata[2]),
    .flash_cs_n (flash_cs_n),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso),
    .flash_wp_n (flash_wp_n)
  );

  // lane capture, page 3
  logic [111:0] samples_l;
  logic         samples_valid_l;
  logic         align_start_l;
  logic         aligned_l;
  logic [111:0] samples_r;
  logic         samples_valid_r;
  logic         align_start_r;
  logic         aligned_r;

  lane_side #(.SIDE(0)) capture_left (
    .dco            (adc_a_dco),
    .fco            (adc_a_fco),
    .lanes          (adc_a_data),
    .cap_clk        (cap_l_clk),
    .cap_rst        (cap_l_rst),
    .sys_clk        (sys_clk),
    .sys_rst        (left_sys_rst),
    .capture_hold   (hold_capture),
    .proc_clk       (proc_clk),
    .proc_rst       (left_proc_rst),
    .samples        (samples_l),
    .samples_valid  (samples_valid_l),
    .align_start    (align_start_l),
    .aligned        (aligned_l),
    .frame_error    (frame_error_l),
    .fifo_underflow (fifo_underflow_l),
    .fifo_overflow  (fifo_overflow_l),
    .reg_valid      (side_valid_l),
    .reg_write      (side_write_l),
    .reg_addr       ({1'b0, side_addr_l}),
    .reg_wdata      (side_wdata_l),
    .reg_ready      (side_ready_l),
    .reg_error      (side_error_l),
    .reg_rdata      (side_rdata_l)
  );

  lane_side #(.SIDE(1)) capture_right (
    .dco            (adc_b_dco),
    .fco            (adc_b_fco),
    .lanes          (adc_b_data),
    .cap_clk        (cap_r_clk),
    .cap_rst        (cap_r_rst),
    .sys_clk        (sys_clk),
    .sys_rst        (right_sys_rst),
    .capture_hold   (hold_capture),
    .proc_clk       (proc_clk),
    .proc_rst       (right_proc_rst),
    .samples        (samples_r),
    .samples_valid  (samples_valid_r),
    .align_start    (align_start_r),
    .aligned        (aligned_r),
    .frame_error    (frame_error_r),
    .fifo_underflow (fifo_underflow_r),
    .fifo_overflow  (fifo_overflow_r),
    .reg_valid      (side_valid_r),
    .reg_write      (side_write_r),
    .reg_addr       ({1'b0, side_addr_r}),
    .reg_wdata      (side_wdata_r),
    .reg_ready      (side_ready_r),
    .reg_error      (side_error_r),
    .reg_rdata      (side_rdata_r)
  );

  capture_regs capture_registers (
    .sys_clk           (sys_clk),
    .sys_rst           (capture_page_rst),
    .pg_valid          (pg_valid[3]),
    .pg_write          (pg_write[3]),
    .pg_addr           (pg_addr[3]),
    .pg_wdata          (pg_wdata[3]),
    .pg_ready          (pg_ready[3]),
    .pg_error          (pg_error[3]),
    .pg_rdata          (pg_rdata[3]),
    .adc_sclk          (adc_sclk),
    .adc_sdio          (adc_sdio),
    .adc_a_csb         (adc_a_csb),
    .adc_b_csb         (adc_b_csb),
    .adc_pdwn          (adc_pdwn),
    .capture_hold      (hold_capture),
    .align_request     (align_request),
    .capture_ready     (capture_ready),
    .left_align_start  (align_start_l),
    .left_aligned      (aligned_l),
    .right_align_start (align_start_r),
    .right_aligned     (aligned_r)
  );

  // network, page 4
  logic        link_valid;
  logic [31:0] link_data;
  logic        link_ready;
  logic        link_up;

  net_top network (
    .eth_rxc       (eth_rxc),
    .eth_rx_ctl    (eth_rx_ctl),
    .eth_rxd       (eth_rxd),
    .eth_txc       (eth_txc),
    .eth_tx_ctl    (eth_tx_ctl),
    .eth_txd       (eth_txd),
    .eth_mdc       (eth_mdc),
    .eth_mdio      (eth_mdio),
    .eth_rst_n     (eth_rst_n),
    .eth_rx_clk    (eth_rx_clk),
    .eth_rx_rst    (eth_rx_rst),
    .eth_tx_clk    (eth_tx_clk),
    .eth_tx_rst    (eth_tx_rst),
    .sys_clk       (sys_clk),
    .sys_rst       (network_rst),
    .power_rst     (network_power_rst),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ready      (rb_ready),
    .rb_status     (rb_status),
    .rb_rdata      (rb_rdata),
    .pg_valid      (net_valid),
    .pg_write      (net_write),
    .pg_addr       (net_addr),
    .pg_wdata      (net_wdata),
    .pg_ready      (net_ready),
    .pg_error      (net_error),
    .pg_rdata      (net_rdata),
    .stream_valid  (link_valid),
    .stream_data   (link_data),
    .stream_ready  (link_ready),
    .stream_up     (link_up),
    .armed         (armed),
    .response_done (response_done)
  );

  // event buffer, page 5, producer 0 is the variant core and producer 1 the epoch marker
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_ready;
  logic        stream_up;
  logic              cmd_valid;
  logic              cmd_ready;
  logic              cmd_write;
  logic [23:0]       cmd_addr;
  logic [7:0]        cmd_len;
  logic              wr_req;
  logic [31:0]       wr_data;
  logic              rd_valid;
  logic [31:0]       rd_data;
  logic [1:0]        prod_req;
  logic [1:0][23:0]  prod_req_words;
  logic [1:0]        prod_grant;
  logic [1:0]        prod_refuse;
  logic [1:0]        prod_valid;
  logic [1:0][31:0]  prod_data;
  logic [1:0]        prod_ready;
  logic [1:0]        prod_abort;
  logic [31:0]       lost_events;
  logic              sdram_init_done;
  logic              refresh_strobe;

  event_dma #(.PRODUCERS(2)) event_buffer (
    .sys_clk         (sys_clk),
    .sys_rst         (buffer_rst),
    .prod_req        (prod_req),
    .prod_req_words  (prod_req_words),
    .prod_grant      (prod_grant),
    .prod_refuse     (prod_refuse),
    .prod_valid      (prod_valid),
    .prod_data       (prod_data),
    .prod_ready      (prod_ready),
    .prod_abort      (prod_abort),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .stream_ready    (stream_ready),
    .stream_up       (stream_up),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_len         (cmd_len),
    .wr_req          (wr_req),
    .wr_data         (wr_data),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .sdram_init_done (sdram_init_done),
    .refresh_strobe  (refresh_strobe),
    .pg_valid        (buffer_valid),
    .pg_write        (buffer_write),
    .pg_addr         (buffer_addr),
    .pg_wdata        (buffer_wdata),
    .pg_ready        (buffer_ready),
    .pg_error        (buffer_error),
    .pg_rdata        (buffer_rdata),
    .lost_events     (lost_events)
  );

  // Two relays on each path give three hops of about 30 tiles between the event
  // buffer in the lower centre and the network unit at the top.
  link_credit #(.WIDTH(32), .DEPTH(16), .RELAYS(2)) stream_link (
    .clk        (sys_clk),
    .send_rst   (buffer_rst),
    .send_valid (stream_valid),
    .send_data  (stream_data),
    .send_ready (stream_ready),
    .send_up    (stream_up),
    .recv_rst   (network_rst),
    .recv_valid (link_valid),
    .recv_data  (link_data),
    .recv_ready (link_ready),
    .recv_up    (link_up)
  );

  epoch_writer marker (
    .clk            (sys_clk),
    .rst            (marker_rst),
    .request        (marker_request),
    .cause          (marker_cause),
    .lost_events    (lost_events),
    .done           (marker_done),
    .epoch          (epoch),
    .markers_lost   (markers_lost),
    .prod_req       (prod_req[1]),
    .prod_req_words (prod_req_words[1]),
    .prod_grant     (prod_grant[1]),
    .prod_refuse    (prod_refuse[1]),
    .prod_valid     (prod_valid[1]),
    .prod_data      (prod_data[1]),
    .prod_ready     (prod_ready[1]),
    .prod_abort     (prod_abort[1])
  );

  sdram_ctrl sdram (
    .sys_clk        (sys_clk),
    .sys_rst        (sdram_rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_len        (cmd_len),
    .wr_req         (wr_req),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .init_done      (sdram_init_done),
    .refresh_strobe (refresh_strobe),
    .sdram_cke      (sdram_cke),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  // forwarded SDRAM clock, phase-advanced in the system PLL
  ODDRX1F sdram_clock (.SCLK(sdram_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // acquisition, page 6
  logic        run;
  logic        run_seen;
  logic        ready_proc;
  logic        armed_seen;
  logic [1:0]  armed_delay;
  logic        armed_proc;
  logic        timestamp_clear;
  logic [47:0] timestamp_l;
  logic [47:0] timestamp_r;
  logic        timestamp_mismatch;
  logic        mismatch_sticky;
  logic        mismatch_seen;
  logic [15:0] trigger_mask;
  logic [9:0]  trigger_width;
  logic        trigger_loaded;
  logic [15:0] crossing;
  logic [15:0] above;

  acquisition_page acquisition (
    .sys_clk              (sys_clk),
    .sys_rst              (acquisition_rst),
    .pg_valid             (pg_valid[4]),
    .pg_write             (pg_write[4]),
    .pg_addr              (pg_addr[4]),
    .pg_wdata             (pg_wdata[4]),
    .pg_tag               (pg_tag[4]),
    .pg_ready             (pg_ready[4]),
    .pg_error             (pg_error[4]),
    .pg_rdata             (pg_rdata[4]),
    .pg_answer_tag        (pg_answer_tag[4]),
    .arm                  (arm),
    .armed                (armed),
    .capture_ready        (capture_ready),
    .run_seen             (run_seen),
    .timestamp_error_seen (mismatch_seen),
    .proc_clk             (proc_clk),
    .proc_rst             (acquisition_proc_rst),
    .timestamp            (timestamp_l),
    .mismatch             (timestamp_mismatch),
    .trigger_mask         (trigger_mask),
    .trigger_width        (trigger_width),
    .settings_loaded      (trigger_loaded)
  );

  sync_bit ready_sync    (.clk(proc_clk), .d(capture_ready & running), .q(ready_proc));
  sync_bit armed_sync    (.clk(proc_clk), .d(armed),                   .q(armed_seen));
  sync_bit run_back      (.clk(sys_clk),  .d(run),                     .q(run_seen));
  sync_bit mismatch_back (.clk(sys_clk),  .d(mismatch_sticky),         .q(mismatch_seen));

  // Timestamps restart at every arming and every run start. armed reaches the
  // core three cycles after the clear, when both replicas read zero.
  always_ff @(posedge proc_clk)
    if (run_rst) begin
      run             <= 1'b0;
      armed_delay     <= '0;
      armed_proc      <= 1'b0;
      mismatch_sticky <= 1'b0;
    end else begin
      run             <= ready_proc & samples_valid_l & samples_valid_r;
      armed_delay     <= {armed_delay[0], armed_seen};
      armed_proc      <= armed_delay[1] & armed_seen;
      mismatch_sticky <= mismatch_sticky | timestamp_mismatch;
    end

  assign timestamp_clear = (armed_seen & !armed_delay[0]) | (ready_proc & samples_valid_l & samples_valid_r & !run);

  timestamp_pair timestamps (
    .clk         (proc_clk),
    .rst         (timestamps_rst),
    .clear       (timestamp_clear),
    .timestamp_l (timestamp_l),
    .timestamp_r (timestamp_r),
    .mismatch    (timestamp_mismatch)
  );

  trigger_out trigger (
    .clk      (proc_clk),
    .rst      (trigger_rst),
    .run      (run),
    .loaded   (trigger_loaded),
    .crossing (crossing),
    .mask     (trigger_mask),
    .width    (trigger_width),
    .pin      (trig_out)
  );

  // Channel logic of the image. Every port between the shell and the variant
  // core runs from a register to a register, and the image parameters reach
  // the core only, so the shell netlist is the same in both images.
  logic        variant_req;
  logic [23:0] variant_req_words;
  logic        variant_grant;
  logic        variant_refuse;
  logic        variant_valid;
  logic [31:0] variant_data;
  logic        variant_ready;
  logic        variant_abort;

  variant_core #(.VARIANT(VARIANT), .GOLDEN(GOLDEN), .BUILD_ID(BUILD_ID)) core (
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .run            (run),
    .samples        ({samples_r, samples_l}),
    .timestamp_l    (timestamp_l),
    .timestamp_r    (timestamp_r),
    .armed_proc     (armed_proc),
    .crossing       (crossing),
    .above          (above),
    .sys_clk        (sys_clk),
    .sys_rst        (core_sys_rst),
    .vpg_valid      (req_valid[5]),
    .vpg_write      (req_write[5]),
    .vpg_addr       (req_addr[5]),
    .vpg_wdata      (req_wdata[5]),
    .vpg_tag        (req_tag[5]),
    .vpg_ready      (ans_ready[5]),
    .vpg_error      (ans_error[5]),
    .vpg_rdata      (ans_rdata[5]),
    .vpg_answer_tag (ans_tag[5]),
    .armed_sys      (armed),
    .abort          (abort),
    .prod_req       (variant_req),
    .prod_req_words (variant_req_words),
    .prod_grant     (variant_grant),
    .prod_refuse    (variant_refuse),
    .prod_valid     (variant_valid),
    .prod_data      (variant_data),
    .prod_ready     (variant_ready),
    .prod_abort     (variant_abort),
    .drained        (core_drained),
    .ident_variant  (ident_variant),
    .ident_golden   (ident_golden),
    .ident_build    (ident_build)
  );

  producer_boundary variant_producer (
    .clk               (sys_clk),
    .rst               (buffer_rst),
    .variant_req       (variant_req),
    .variant_req_words (variant_req_words),
    .variant_grant     (variant_grant),
    .variant_refuse    (variant_refuse),
    .variant_valid     (variant_valid),
    .variant_data      (variant_data),
    .variant_ready     (variant_ready),
    .variant_abort     (variant_abort),
    .prod_req          (prod_req[0]),
    .prod_req_words    (prod_req_words[0]),
    .prod_grant        (prod_grant[0]),
    .prod_refuse       (prod_refuse[0]),
    .prod_valid        (prod_valid[0]),
    .prod_data         (prod_data[0]),
    .prod_ready        (prod_ready[0]),
    .prod_abort        (prod_abort[0])
  );

  // front-panel lights
  logic [25:0] blink;

  always_ff @(posedge sys_clk)
    if (lights_rst) blink <= '0;
    else            blink <= blink + 1'b1;

  assign led = {loss_flags != '0, running, armed, blink[25]};

endmodule
