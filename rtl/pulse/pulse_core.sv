module pulse_core (
  input  logic         proc_clk,
  input  logic         proc_rst,
  input  logic         run,
  input  logic [223:0] samples,
  input  logic [47:0]  timestamp_l,
  input  logic [47:0]  timestamp_r,
  input  logic         armed_proc,
  output wire  [15:0]  crossing,
  output wire  [15:0]  above,

  input  logic         sys_clk,
  input  logic         sys_rst,
  input  logic         vpg_valid,
  input  logic         vpg_write,
  input  logic [13:0]  vpg_addr,
  input  logic [31:0]  vpg_wdata,
  output logic         vpg_ready,
  output logic         vpg_error,
  output logic [31:0]  vpg_rdata,
  input  logic         abort,

  output logic         prod_req,
  output logic [23:0]  prod_req_words,
  input  logic         prod_grant,
  input  logic         prod_refuse,
  output logic         prod_valid,
  output logic [31:0]  prod_data,
  input  logic         prod_ready,
  output logic         prod_abort
);

  // settings in sys_clk
  logic [15:0]       list_enable;
  logic [15:0][3:0]  histogram_clear;
  logic [15:0]       dump_command;
  logic              count_clear;
  logic [15:0]       polarity;
  logic [15:0][1:0]  fast_length;
  logic [15:0][3:0]  bl_shift;
  logic [15:0][11:0] holdoff;
  logic [15:0][15:0] threshold;
  logic [15:0][3:0]  cfd_delay;
  logic [15:0][7:0]  cfd_fraction;
  logic [15:0][10:0] rise;
  logic [15:0][10:0] flat;
  logic [15:0][23:0] pole_zero;
  logic [15:0][4:0]  energy_shift;
  logic [15:0][16:0] gain;
  logic [15:0][10:0] peak;
  logic [15:0][10:0] pileup;
  logic [15:0][15:0] pulse_threshold;
  logic [15:0][11:0] bl_holdoff;
  logic [15:0][15:0] bl_weight;
  logic [15:0]       hist_pileup;

  logic [15:0][3:0] clear_done_sys;
  logic        settled_sys;
  logic [15:0] dump_request;
  logic [31:0] written;
  logic [31:0] refused;
  logic [31:0] aborted;
  logic [31:0] dumps;
  logic [31:0] dumps_refused;

  logic        status_valid;
  logic [15:0] status_addr;
  logic        status_ready;
  logic        status_error;
  logic [31:0] status_answer;

  // processing side in reset, seen in sys_clk
  logic peer_down;

  reset_sync peer_reset (.clk(sys_clk), .arst_in(sys_rst | proc_rst), .rst_out(peer_down));

  pulse_registers registers (
    .clk             (sys_clk),
    .rst             (sys_rst),
    .vpg_valid       (vpg_valid),
    .vpg_write       (vpg_write),
    .vpg_addr        (vpg_addr),
    .vpg_wdata       (vpg_wdata),
    .vpg_ready       (vpg_ready),
    .vpg_error       (vpg_error),
    .vpg_rdata       (vpg_rdata),
    .list_enable     (list_enable),
    .histogram_clear (histogram_clear),
    .dump_command    (dump_command),
    .count_clear     (count_clear),
    .polarity        (polarity),
    .fast_length     (fast_length),
    .bl_shift        (bl_shift),
    .holdoff         (holdoff),
    .threshold       (threshold),
    .cfd_delay       (cfd_delay),
    .cfd_fraction    (cfd_fraction),
    .rise            (rise),
    .flat            (flat),
    .pole_zero       (pole_zero),
    .energy_shift    (energy_shift),
    .gain            (gain),
    .peak            (peak),
    .pileup          (pileup),
    .pulse_threshold (pulse_threshold),
    .bl_holdoff      (bl_holdoff),
    .bl_weight       (bl_weight),
    .hist_pileup     (hist_pileup),
    .clear_done      (clear_done_sys),
    .settled         (settled_sys),
    .peer_down       (peer_down),
    .dump_request    (dump_request),
    .written         (written),
    .refused         (refused),
    .aborted         (aborted),
    .dumps           (dumps),
    .dumps_refused   (dumps_refused),
    .status_valid    (status_valid),
    .status_addr     (status_addr),
    .status_ready    (status_ready),
    .status_error    (status_error),
    .status_data     (status_answer)
  );

  // global settings in proc_clk, and the histogram state back in sys_clk
  logic [15:0] list_enable_p;
  logic [15:0][3:0] histogram_clear_p;
  logic        count_clear_p;
  logic        global_loaded;
  logic [15:0][3:0] clear_done;
  logic [15:0]      histogram_settled;

  settings_copy #(.W(81)) global_settings (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_data   ({list_enable, histogram_clear, count_clear}),
    .dst_clk    (proc_clk),
    .dst_rst    (proc_rst),
    .dst_data   ({list_enable_p, histogram_clear_p, count_clear_p}),
    .dst_loaded (global_loaded)
  );

  settings_copy #(.W(65)) histogram_state (
    .src_clk    (proc_clk),
    .src_rst    (proc_rst),
    .src_data   ({clear_done, &histogram_settled}),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_rst),
    .dst_data   ({clear_done_sys, settled_sys}),
    .dst_loaded ()
  );

  // channels and their histograms
  logic [15:0]        event_valid;
  logic [15:0][127:0] event_data;
  logic [15:0]        event_ready;
  wire  [15:0][31:0]  channel_status;
  logic [1:0]         status_select;
  logic [15:0]        host_read;
  logic [10:0]        host_bin;
  logic [15:0]        host_done;
  logic [15:0]        dump_start;
  logic               dump_allow;
  logic [15:0]        dump_done;
  logic [15:0][31:0]  read_data;

  for (genvar c = 0; c < 16; c++) begin : channel
    localparam bit LEFT = c < 8;

    logic               polarity_p;
    logic [1:0]         fast_length_p;
    logic [3:0]         bl_shift_p;
    logic [11:0]        holdoff_p;
    logic signed [15:0] threshold_p;
    logic [3:0]         cfd_delay_p;
    logic [7:0]         cfd_fraction_p;
    logic [10:0]        rise_p;
    logic [10:0]        flat_p;
    logic [23:0]        pole_zero_p;
    logic [4:0]         energy_shift_p;
    logic [16:0]        gain_p;
    logic [10:0]        peak_p;
    logic [10:0]        pileup_p;
    logic signed [15:0] pulse_threshold_p;
    logic [11:0]        bl_holdoff_p;
    logic [15:0]        bl_weight_p;
    logic               hist_pileup_p;
    logic               loaded;
    logic               channel_rst;
    logic               histogram_rst;
    logic [47:0]        timestamp;
    logic               hist_valid;
    logic [10:0]        hist_bin;

    settings_copy #(.W(182)) settings (
      .src_clk    (sys_clk),
      .src_rst    (sys_rst),
      .src_data   ({polarity[c], fast_length[c], bl_shift[c], holdoff[c], threshold[c],
                    cfd_delay[c], cfd_fraction[c], rise[c], flat[c], pole_zero[c], energy_shift[c],
                    gain[c], peak[c], pileup[c], pulse_threshold[c], bl_holdoff[c], bl_weight[c],
                    hist_pileup[c]}),
      .dst_clk    (proc_clk),
      .dst_rst    (proc_rst),
      .dst_data   ({polarity_p, fast_length_p, bl_shift_p, holdoff_p, threshold_p,
                    cfd_delay_p, cfd_fraction_p, rise_p, flat_p, pole_zero_p, energy_shift_p,
                    gain_p, peak_p, pileup_p, pulse_threshold_p, bl_holdoff_p, bl_weight_p,
                    hist_pileup_p}),
      .dst_loaded (loaded)
    );

    // Each channel and each histogram has its own copy of the processing
    // reset, asserted with it and released one cycle later, so the domain
    // reset reaches one flop per unit instead of the unit's logic.
    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) channel_rst <= 1'b1;
      else          channel_rst <= 1'b0;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) histogram_rst <= 1'b1;
      else          histogram_rst <= 1'b0;

    // the side's timestamp replica, one register per channel
    // The register holds the next sample's timestamp, one more than the
    // replica's. Only the sample at an epoch clear gets a wrong value, which
    // no event uses, because a channel is armed from that sample on and takes
    // an event's timestamp from a sample after the pulse.
    always_ff @(posedge proc_clk)
      timestamp <= (LEFT ? timestamp_l : timestamp_r) + 1'b1;

    pulse_channel #(.CHANNEL(4'(c))) unit (
      .proc_clk        (proc_clk),
      .proc_rst        (channel_rst),
      .run             (run && loaded),
      .sample          (samples[14*c +: 14]),
      .timestamp       (timestamp),
      .armed           (armed_proc && loaded),
      .polarity        (polarity_p),
      .fast_length     (fast_length_p),
      .bl_shift        (bl_shift_p),
      .holdoff         (holdoff_p),
      .threshold       (threshold_p),
      .rise            (rise_p),
      .flat            (flat_p),
      .pole_zero       (pole_zero_p),
      .energy_shift    (energy_shift_p),
      .gain            (gain_p),
      .peak            (peak_p),
      .pileup          (pileup_p),
      .pulse_threshold (pulse_threshold_p),
      .bl_holdoff      (bl_holdoff_p),
      .bl_weight       (bl_weight_p),
      .cfd_delay       (cfd_delay_p),
      .cfd_fraction    (cfd_fraction_p),
      .hist_pileup     (hist_pileup_p),
      .crossing        (crossing[c]),
      .above           (above[c]),
      .event_valid     (event_valid[c]),
      .event_data      (event_data[c]),
      .event_ready     (event_ready[c]),
      .hist_valid      (hist_valid),
      .hist_bin        (hist_bin),
      .status_select   (status_select),
      .status_data     (channel_status[c])
    );

    pulse_histogram histogram (
      .clk           (proc_clk),
      .rst           (histogram_rst),
      .loaded        (global_loaded),
      .clear_request (histogram_clear_p[c]),
      .clear_done    (clear_done[c]),
      .settled       (histogram_settled[c]),
      .update_valid  (hist_valid),
      .update_bin    (hist_bin),
      .host_valid    (host_read[c]),
      .host_bin      (host_bin),
      .dump_start    (dump_start[c]),
      .dump_allow    (dump_allow),
      .host_done     (host_done[c]),
      .dump_done     (dump_done[c]),
      .read_data     (read_data[c])
    );
  end

  // list mode and histogram dumps
  logic [31:0] merged;
  logic [31:0] merge_lost;
  logic        dump_result_valid;
  logic [31:0] dump_result_data;

  // only one histogram dumps at a time
  always_ff @(posedge proc_clk) begin
    logic [31:0] selected;
    selected = '0;
    for (int c = 0; c < 16; c++)
      selected = selected | (read_data[c] & {32{dump_done[c]}});
    dump_result_valid <= dump_done != '0;
    dump_result_data  <= selected;
  end

  pulse_listmode listmode (
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .enable            (list_enable_p),
    .merge_clear       (count_clear_p),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .event_ready       (event_ready),
    .merged            (merged),
    .merge_lost        (merge_lost),
    .dump_start        (dump_start),
    .dump_allow        (dump_allow),
    .dump_result_valid (dump_result_valid),
    .dump_result_data  (dump_result_data),
    .sys_clk           (sys_clk),
    .sys_rst           (sys_rst),
    .peer_down         (peer_down),
    .abort             (abort),
    .clear             (count_clear),
    .dump_command      (dump_command),
    .dump_request      (dump_request),
    .prod_req          (prod_req),
    .prod_req_words    (prod_req_words),
    .prod_grant        (prod_grant),
    .prod_refuse       (prod_refuse),
    .prod_valid        (prod_valid),
    .prod_data         (prod_data),
    .prod_ready        (prod_ready),
    .prod_abort        (prod_abort),
    .written           (written),
    .refused           (refused),
    .aborted           (aborted),
    .dumps             (dumps),
    .dumps_refused     (dumps_refused)
  );

  // status of the processing domain: window bins, merge and channel counts
  logic [15:0] far_addr;
  logic        far_strobe;
  logic [31:0] far_data;

  status_bridge #(.AW(16), .FAR_LATENCY(6)) status (
    .sys_clk    (sys_clk),
    .sys_rst    (sys_rst),
    .req_valid  (status_valid),
    .req_addr   (status_addr),
    .req_ready  (status_ready),
    .req_error  (status_error),
    .rsp_data   (status_answer),
    .far_clk    (proc_clk),
    .far_rst    (proc_rst),
    .far_addr   (far_addr),
    .far_strobe (far_strobe),
    .far_data   (far_data)
  );

  // A window read reaches its histogram one cycle after the strobe, takes the
  // issue slot at once and returns three cycles later. Each side keeps its
  // answer, and the answer leaves through one more register, six cycles
  // after the strobe in all.
  logic [31:0] window_left;
  logic [31:0] window_right;
  logic [31:0] status_left;
  logic [31:0] status_right;
  logic [31:0] status_global;
  logic [31:0] answer;

  always_ff @(posedge proc_clk)
    if (proc_rst) host_read <= '0;
    else          host_read <= far_strobe && far_addr[15] ? 16'd1 << far_addr[14:11] : '0;

  always_ff @(posedge proc_clk)
    host_bin <= far_addr[10:0];

  always_ff @(posedge proc_clk) begin
    logic [31:0] left;
    logic [31:0] right;
    left  = '0;
    right = '0;
    for (int c = 0; c < 8; c++) begin
      left  = left | (read_data[c] & {32{host_done[c]}});
      right = right | (read_data[c + 8] & {32{host_done[c + 8]}});
    end
    if (host_done[7:0] != '0)
      window_left <= left;
    if (host_done[15:8] != '0)
      window_right <= right;
  end

  always_ff @(posedge proc_clk) begin
    status_left   <= channel_status[{1'b0, far_addr[4:2]}];
    status_right  <= channel_status[{1'b1, far_addr[4:2]}];
    status_global <= far_addr[0] ? merge_lost : merged;
  end

  always_ff @(posedge proc_clk)
    if (far_addr[15])
      answer <= far_addr[14] ? window_right : window_left;
    else if (far_addr[6])
      answer <= far_addr[5] ? status_right : status_left;
    else
      answer <= status_global;

  assign status_select = far_addr[1:0];
  assign far_data      = answer;

endmodule
