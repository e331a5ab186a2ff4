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
  logic       power_rst;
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

  reset_sync power_reset (.clk(sys_clk), .arst_in(!system_lock), .rst_out(power_rst));

  // a unit reset resets its own request, so it is stretched in the power-up domain
  always_ff @(posedge sys_clk)
    if (power_rst)       unit_timer <= '0;
    else if (unit_reset) unit_timer <= '1;
    else if (unit_hold)  unit_timer <= unit_timer - 1'b1;

  assign unit_hold = unit_timer != '0;

  reset_sync sys_reset    (.clk(sys_clk),    .arst_in(power_rst | unit_hold),                  .rst_out(sys_rst));
  reset_sync eth_tx_reset (.clk(eth_tx_clk), .arst_in(sys_rst | soft_reset[4]),                .rst_out(eth_tx_rst));
  reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst_in(sys_rst | soft_reset[3]),                .rst_out(eth_rx_rst));
  reset_sync proc_reset   (.clk(proc_clk),   .arst_in(sys_rst | hold_proc | soft_reset[2]),    .rst_out(proc_rst));
  reset_sync cap_l_reset  (.clk(cap_l_clk),  .arst_in(sys_rst | hold_capture | soft_reset[0]), .rst_out(cap_l_rst));
  reset_sync cap_r_reset  (.clk(cap_r_clk),  .arst_in(sys_rst | hold_capture | soft_reset[1]), .rst_out(cap_r_rst));

  // The event buffer, the SDRAM controller, the marker writer and the variant
  // core each take a copy of the system reset, asserted with it and released
  // one cycle later, so the reset net does not cross the die into their logic.
  logic [3:0] sys_rst_copy;

  for (genvar i = 0; i < 4; i++) begin : sys_reset_copy
    (* keep *) always_ff @(posedge sys_clk or posedge sys_rst)
      if (sys_rst) sys_rst_copy[i] <= 1'b1;
      else         sys_rst_copy[i] <= 1'b0;
  end

  // register bus
  logic             rb_valid;
  logic             rb_write;
  logic [13:0]      rb_addr;
  logic [31:0]      rb_wdata;
  logic             rb_ready;
  logic [1:0]       rb_status;
  logic [31:0]      rb_rdata;
  logic [7:0]       pg_valid;
  logic [7:0]       pg_ready;
  logic [7:0]       pg_error;
  logic [7:0][31:0] pg_rdata;
  logic             vpg_valid;
  logic             vpg_write;
  logic [13:0]      vpg_addr;
  logic [31:0]      vpg_wdata;
  logic             vpg_ready;
  logic             vpg_error;
  logic [31:0]      vpg_rdata;
  logic [31:0]      bus_errors;
  logic [6:0]       page_write;
  logic [6:0][8:0]  page_addr;
  logic [6:0][31:0] page_wdata;

  reg_decoder decoder (
    .clk        (sys_clk),
    .rst        (sys_rst),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_ready   (rb_ready),
    .rb_status  (rb_status),
    .rb_rdata   (rb_rdata),
    .pg_valid   (pg_valid),
    .pg_write   (),
    .pg_addr    (),
    .pg_wdata   (),
    .pg_ready   (pg_ready),
    .pg_error   (pg_error),
    .pg_rdata   (pg_rdata),
    .vpg_valid  (vpg_valid),
    .vpg_write  (vpg_write),
    .vpg_addr   (vpg_addr),
    .vpg_wdata  (vpg_wdata),
    .vpg_ready  (vpg_ready),
    .vpg_error  (vpg_error),
    .vpg_rdata  (vpg_rdata),
    .page_write (page_write),
    .page_addr  (page_addr),
    .page_wdata (page_wdata),
    .bus_errors (bus_errors)
  );

  // page 7 is reserved and ended here
  always_ff @(posedge sys_clk)
    if (sys_rst) pg_ready[7] <= 1'b0;
    else         pg_ready[7] <= pg_valid[7] && !pg_ready[7];

  assign pg_error[7] = 1'b0;
  assign pg_rdata[7] = '0;

  // page 0
  logic        response_done;
  logic        reboot;
  logic [7:0]  ident_variant;
  logic        ident_golden;
  logic [31:0] ident_build;

  ident_page identity (
    .clk           (sys_clk),
    .rst           (sys_rst),
    .variant_code  (ident_variant),
    .golden        (ident_golden),
    .build_id      (ident_build),
    .pg_valid      (pg_valid[0]),
    .pg_write      (page_write[0]),
    .pg_addr       (page_addr[0]),
    .pg_wdata      (page_wdata[0]),
    .pg_ready      (pg_ready[0]),
    .pg_error      (pg_error[0]),
    .pg_rdata      (pg_rdata[0]),
    .bus_errors    (bus_errors),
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
    .sys_clk (sys_clk), .sys_rst (sys_rst), .monitored_clk (proc_clk), .count (proc_count), .good (proc_good)
  );

  clock_monitor #(.EXPECTED(1434), .TOLERANCE(43)) cap_l_monitor (
    .sys_clk (sys_clk), .sys_rst (sys_rst), .monitored_clk (cap_l_clk), .count (cap_l_count), .good (cap_l_good)
  );

  clock_monitor #(.EXPECTED(1434), .TOLERANCE(43)) cap_r_monitor (
    .sys_clk (sys_clk), .sys_rst (sys_rst), .monitored_clk (cap_r_clk), .count (cap_r_count), .good (cap_r_good)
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

  supervisor #(.STABLE_CYCLES(STABLE_CYCLES)) recovery (
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .sample_lock    (sample_lock),
    .proc_good      (proc_good),
    .cap_l_good     (cap_l_good),
    .cap_r_good     (cap_r_good),
    .frame_error_l  (frame_error_l),
    .frame_error_r  (frame_error_r),
    .fifo_error_l   (fifo_underflow_l | fifo_overflow_l),
    .fifo_error_r   (fifo_underflow_r | fifo_overflow_r),
    .capture_ready  (capture_ready),
    .proc_soft      (soft_reset[2]),
    .capture_soft   (soft_reset[0] | soft_reset[1]),
    .hold_capture   (hold_capture),
    .hold_proc      (hold_proc),
    .abort          (abort),
    .align_request  (align_request),
    .arm            (arm),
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
    .rst           (sys_rst),
    .pg_valid      (pg_valid[1]),
    .pg_write      (page_write[1]),
    .pg_addr       (page_addr[1]),
    .pg_wdata      (page_wdata[1]),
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
    .rst        (sys_rst),
    .pg_valid   (pg_valid[2]),
    .pg_write   (page_write[2]),
    .pg_addr    (page_addr[2]),
    .pg_wdata   (page_wdata[2]),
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
  logic         side_valid_l;
  logic         side_write_l;
  logic [7:0]   side_addr_l;
  logic [31:0]  side_wdata_l;
  logic         side_ready_l;
  logic         side_error_l;
  logic [31:0]  side_rdata_l;
  logic [111:0] samples_r;
  logic         samples_valid_r;
  logic         align_start_r;
  logic         aligned_r;
  logic         side_valid_r;
  logic         side_write_r;
  logic [7:0]   side_addr_r;
  logic [31:0]  side_wdata_r;
  logic         side_ready_r;
  logic         side_error_r;
  logic [31:0]  side_rdata_r;

  lane_side #(.SIDE(0)) capture_left (
    .dco            (adc_a_dco),
    .fco            (adc_a_fco),
    .lanes          (adc_a_data),
    .cap_clk        (cap_l_clk),
    .cap_rst        (cap_l_rst),
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .samples        (samples_l),
    .samples_valid  (samples_valid_l),
    .align_start    (align_start_l),
    .aligned        (aligned_l),
    .frame_error    (frame_error_l),
    .fifo_underflow (fifo_underflow_l),
    .fifo_overflow  (fifo_overflow_l),
    .reg_valid      (side_valid_l),
    .reg_write      (side_write_l),
    .reg_addr       (side_addr_l),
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
    .sys_rst        (sys_rst),
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .samples        (samples_r),
    .samples_valid  (samples_valid_r),
    .align_start    (align_start_r),
    .aligned        (aligned_r),
    .frame_error    (frame_error_r),
    .fifo_underflow (fifo_underflow_r),
    .fifo_overflow  (fifo_overflow_r),
    .reg_valid      (side_valid_r),
    .reg_write      (side_write_r),
    .reg_addr       (side_addr_r),
    .reg_wdata      (side_wdata_r),
    .reg_ready      (side_ready_r),
    .reg_error      (side_error_r),
    .reg_rdata      (side_rdata_r)
  );

  capture_regs capture_registers (
    .sys_clk           (sys_clk),
    .sys_rst           (sys_rst),
    .pg_valid          (pg_valid[3]),
    .pg_write          (page_write[3]),
    .pg_addr           (page_addr[3]),
    .pg_wdata          (page_wdata[3]),
    .pg_ready          (pg_ready[3]),
    .pg_error          (pg_error[3]),
    .pg_rdata          (pg_rdata[3]),
    .adc_sclk          (adc_sclk),
    .adc_sdio          (adc_sdio),
    .adc_a_csb         (adc_a_csb),
    .adc_b_csb         (adc_b_csb),
    .adc_pdwn          (adc_pdwn),
    .align_request     (align_request),
    .capture_ready     (capture_ready),
    .left_align_start  (align_start_l),
    .left_aligned      (aligned_l),
    .right_align_start (align_start_r),
    .right_aligned     (aligned_r),
    .left_reg_valid    (side_valid_l),
    .left_reg_write    (side_write_l),
    .left_reg_addr     (side_addr_l),
    .left_reg_wdata    (side_wdata_l),
    .left_reg_ready    (side_ready_l),
    .left_reg_error    (side_error_l),
    .left_reg_rdata    (side_rdata_l),
    .right_reg_valid   (side_valid_r),
    .right_reg_write   (side_write_r),
    .right_reg_addr    (side_addr_r),
    .right_reg_wdata   (side_wdata_r),
    .right_reg_ready   (side_ready_r),
    .right_reg_error   (side_error_r),
    .right_reg_rdata   (side_rdata_r)
  );

  // network, page 4
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_ready;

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
    .sys_rst       (sys_rst),
    .power_rst     (power_rst),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ready      (rb_ready),
    .rb_status     (rb_status),
    .rb_rdata      (rb_rdata),
    .pg_valid      (pg_valid[4]),
    .pg_write      (page_write[4]),
    .pg_addr       (page_addr[4]),
    .pg_wdata      (page_wdata[4]),
    .pg_ready      (pg_ready[4]),
    .pg_error      (pg_error[4]),
    .pg_rdata      (pg_rdata[4]),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data),
    .stream_ready  (stream_ready),
    .armed         (armed),
    .response_done (response_done)
  );

  // event buffer, page 5, producer 0 is the variant core and producer 1 the epoch marker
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
    .sys_rst         (sys_rst_copy[0]),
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
    .pg_valid        (pg_valid[5]),
    .pg_write        (page_write[5]),
    .pg_addr         (page_addr[5]),
    .pg_wdata        (page_wdata[5]),
    .pg_ready        (pg_ready[5]),
    .pg_error        (pg_error[5]),
    .pg_rdata        (pg_rdata[5]),
    .lost_events     (lost_events)
  );

  epoch_writer marker (
    .clk            (sys_clk),
    .rst            (sys_rst_copy[2]),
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
    .sys_rst        (sys_rst_copy[1]),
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
    .sys_rst              (sys_rst),
    .pg_valid             (pg_valid[6]),
    .pg_write             (page_write[6]),
    .pg_addr              (page_addr[6]),
    .pg_wdata             (page_wdata[6]),
    .pg_ready             (pg_ready[6]),
    .pg_error             (pg_error[6]),
    .pg_rdata             (pg_rdata[6]),
    .arm                  (arm),
    .armed                (armed),
    .capture_ready        (capture_ready),
    .run_seen             (run_seen),
    .timestamp_error_seen (mismatch_seen),
    .proc_clk             (proc_clk),
    .proc_rst             (proc_rst),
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
    if (proc_rst) begin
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
    .rst         (proc_rst),
    .clear       (timestamp_clear),
    .timestamp_l (timestamp_l),
    .timestamp_r (timestamp_r),
    .mismatch    (timestamp_mismatch)
  );

  trigger_out trigger (
    .clk      (proc_clk),
    .rst      (proc_rst),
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
    .sys_rst        (sys_rst_copy[3]),
    .vpg_valid      (vpg_valid),
    .vpg_write      (vpg_write),
    .vpg_addr       (vpg_addr),
    .vpg_wdata      (vpg_wdata),
    .vpg_ready      (vpg_ready),
    .vpg_error      (vpg_error),
    .vpg_rdata      (vpg_rdata),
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
    .ident_variant  (ident_variant),
    .ident_golden   (ident_golden),
    .ident_build    (ident_build)
  );

  producer_boundary variant_producer (
    .clk               (sys_clk),
    .rst               (sys_rst_copy[0]),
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
    if (sys_rst) blink <= '0;
    else         blink <= blink + 1'b1;

  assign led = {loss_flags != '0, running, armed, blink[25]};

endmodule
