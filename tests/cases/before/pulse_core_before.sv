// rtl/pulse/pulse_core.sv at ddffc44, it and its changed units renamed
module pulse_core_before (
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
  input  logic [3:0]   vpg_tag,
  output logic         vpg_ready,
  output logic         vpg_error,
  output logic [31:0]  vpg_rdata,
  output logic [3:0]   vpg_answer_tag,
  input  logic         abort,

  output logic         prod_req,
  output logic [23:0]  prod_req_words,
  input  logic         prod_grant,
  input  logic         prod_refuse,
  output logic         prod_valid,
  output logic [31:0]  prod_data,
  input  logic         prod_ready,
  output logic         prod_abort,
  output logic         drained
);

  // commands in sys_clk
  logic [15:0] dump_command;
  logic        count_clear;

  logic [15:0][3:0] clear_done_sys;
  logic        settled_sys;
  logic [15:0] dump_request;
  logic        count_read;
  logic [2:0]  count_select;
  logic [31:0] count_value;

  logic         settings_valid;
  logic [266:0] settings_data;
  logic         settings_ready;

  logic        status_valid;
  logic [15:0] status_addr;
  logic        status_ready;
  logic        status_error;
  logic [31:0] status_answer;
  logic [3:0]  status_tag;
  logic [3:0]  status_answer_tag;

  // processing side in reset, seen in sys_clk
  logic peer_down;

  reset_sync peer_reset (.clk(sys_clk), .arst_in(sys_rst | proc_rst), .rst_out(peer_down));

  // unit reset seen in proc_clk, which restarts the histograms' clear counts
  logic unit_rst;

  reset_sync unit_reset (.clk(proc_clk), .arst_in(sys_rst), .rst_out(unit_rst));

  pulse_registers_before registers (
    .clk             (sys_clk),
    .rst             (sys_rst),
    .vpg_valid       (vpg_valid),
    .vpg_write       (vpg_write),
    .vpg_addr        (vpg_addr),
    .vpg_wdata       (vpg_wdata),
    .vpg_tag         (vpg_tag),
    .vpg_ready       (vpg_ready),
    .vpg_error       (vpg_error),
    .vpg_rdata       (vpg_rdata),
    .vpg_answer_tag  (vpg_answer_tag),
    .dump_command    (dump_command),
    .count_clear     (count_clear),
    .settings_valid  (settings_valid),
    .settings_data   (settings_data),
    .settings_ready  (settings_ready),
    .clear_done      (clear_done_sys),
    .settled         (settled_sys),
    .peer_down       (peer_down),
    .dump_request    (dump_request),
    .count_read      (count_read),
    .count_select    (count_select),
    .count_value     (count_value),
    .status_valid    (status_valid),
    .status_addr     (status_addr),
    .status_tag      (status_tag),
    .status_ready    (status_ready),
    .status_error    (status_error),
    .status_data     (status_answer),
    .status_answer_tag (status_answer_tag)
  );

  // Settings reach proc_clk one channel at a time through one handshake, each
  // copy with the global settings beside it. Every channel keeps its own
  // registers, loaded when a copy of its channel arrives.
  logic [15:0][208:0] settings_p;
  logic [15:0]        loaded;
  logic [15:0]        list_enable_p;
  logic [15:0][3:0]   histogram_clear_p;
  logic               count_clear_p;
  logic               global_loaded;

  pulse_settings_before settings (
    .sys_clk          (sys_clk),
    .sys_rst          (sys_rst),
    .copy_valid       (settings_valid),
    .copy_data        (settings_data),
    .copy_ready       (settings_ready),
    .proc_clk         (proc_clk),
    .proc_rst         (proc_rst),
    .channel_settings (settings_p),
    .channel_loaded   (loaded),
    .global_settings  ({list_enable_p, histogram_clear_p, count_clear_p}),
    .global_loaded    (global_loaded)
  );

  // histogram state back in sys_clk
  logic [15:0][3:0] clear_done;
  logic [15:0]      histogram_settled;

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
  logic [15:0]        offer;
  logic [15:0]        take;
  logic [15:0]        word_valid;
  logic [15:0][31:0]  word;
  logic [15:0][3:0]   increments;
  logic [15:0]        channel_drained;
  logic [3:0]         group_drained;
  logic               channels_drained;
  logic               quiet;
  logic               producer_idle;
  logic [15:0]        host_read;
  logic [10:0]        host_bin;
  logic [15:0]        host_done;
  logic [15:0]        dump_start;
  logic               dump_allow;
  logic               dump_offered;
  logic [15:0]        dump_done;
  logic [15:0][31:0]  read_data;
  logic [3:0][47:0]   timestamp_group;

  // A group of four channels reads its side's replica through one register,
  // and each channel through one more. The group register holds the replica
  // plus two, so the channel sees the timestamp of its own sample. Only the two
  // samples after an epoch clear get wrong values, which no event uses,
  // because a channel is armed from the clear on and takes an event's
  // timestamp from a sample after the pulse.
  for (genvar g = 0; g < 4; g++) begin : group
    (* keep *) always_ff @(posedge proc_clk)
      timestamp_group[g] <= (g < 2 ? timestamp_l : timestamp_r) + 48'd2;
  end

  for (genvar c = 0; c < 16; c++) begin : channel
    logic               polarity_p;
    logic [1:0]         fast_length_p;
    logic [3:0]         bl_shift_p;
    logic [11:0]        holdoff_p;
    logic signed [15:0] threshold_p;
    logic [3:0]         cfd_delay_p;
    logic [7:0]         cfd_fraction_p;
    logic [10:0]        rise_p;
    logic [23:0]        pole_zero_p;
    logic [4:0]         energy_shift_p;
    logic [16:0]        gain_p;
    logic [10:0]        peak_p;
    logic [10:0]        pileup_p;
    logic signed [15:0] pulse_threshold_p;
    logic [11:0]        bl_holdoff_p;
    logic [15:0]        bl_weight_p;
    logic               hist_pileup_p;
    logic [10:0]        length2_p;
    logic [10:0]        window_p;
    logic [15:0]        fit_mask_p;
    logic               channel_rst;
    logic               histogram_rst;
    logic               histogram_unit_rst;
    logic [47:0]        timestamp;
    logic               hist_valid;
    logic [10:0]        hist_bin;

    assign {polarity_p, fast_length_p, bl_shift_p, holdoff_p, threshold_p,
            cfd_delay_p, cfd_fraction_p, rise_p, pole_zero_p, energy_shift_p,
            gain_p, peak_p, pileup_p, pulse_threshold_p, bl_holdoff_p, bl_weight_p,
            hist_pileup_p, length2_p, window_p, fit_mask_p} = settings_p[c];

    // Each channel and each histogram has its own copy of the processing
    // reset, asserted with it and released one cycle later, so the domain
    // reset reaches one flop per unit instead of the unit's logic.
    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) channel_rst <= 1'b1;
      else          channel_rst <= 1'b0;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) histogram_rst <= 1'b1;
      else          histogram_rst <= 1'b0;

    (* keep *) always_ff @(posedge proc_clk or posedge unit_rst)
      if (unit_rst) histogram_unit_rst <= 1'b1;
      else          histogram_unit_rst <= 1'b0;

    (* keep *) always_ff @(posedge proc_clk)
      timestamp <= timestamp_group[c / 4];

    pulse_channel_before unit (
      .proc_clk        (proc_clk),
      .proc_rst        (channel_rst),
      .run             (run && loaded[c]),
      .sample          (samples[14*c +: 14]),
      .timestamp       (timestamp),
      .armed           (armed_proc && loaded[c]),
      .polarity        (polarity_p),
      .fast_length     (fast_length_p),
      .bl_shift        (bl_shift_p),
      .holdoff         (holdoff_p),
      .threshold       (threshold_p),
      .rise            (rise_p),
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
      .length2         (length2_p),
      .window          (window_p),
      .fit_mask        (fit_mask_p),
      .crossing        (crossing[c]),
      .above           (above[c]),
      .offer           (offer[c]),
      .take            (take[c]),
      .word_valid      (word_valid[c]),
      .word            (word[c]),
      .hist_valid      (hist_valid),
      .hist_bin        (hist_bin),
      .increments      (increments[c]),
      .drained         (channel_drained[c])
    );

    // A window read passes one kept register beside its histogram, so the read
    // that crosses the die ends at a flop and not in the issue logic.
    logic        host_valid;
    logic [10:0] host_bin_c;

    (* keep *) always_ff @(posedge proc_clk)
      if (histogram_rst) host_valid <= 1'b0;
      else               host_valid <= host_read[c];

    (* keep *) always_ff @(posedge proc_clk)
      host_bin_c <= host_bin;

    pulse_histogram histogram (
      .clk           (proc_clk),
      .rst           (histogram_rst),
      .unit_rst      (histogram_unit_rst),
      .loaded        (global_loaded),
      .clear_request (histogram_clear_p[c]),
      .clear_done    (clear_done[c]),
      .settled       (histogram_settled[c]),
      .update_valid  (hist_valid),
      .update_bin    (hist_bin),
      .host_valid    (host_valid),
      .host_bin      (host_bin_c),
      .dump_start    (dump_start[c]),
      .dump_allow    (dump_offered),
      .host_done     (host_done[c]),
      .dump_done     (dump_done[c]),
      .read_data     (read_data[c])
    );
  end

  // list mode, one merge per side beside its channels
  logic [1:0]       side_valid;
  logic [1:0][31:0] side_word;
  logic [1:0]       side_full;

  for (genvar s = 0; s < 2; s++) begin : side
    logic merge_rst;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) merge_rst <= 1'b1;
      else          merge_rst <= 1'b0;

    pulse_side_merge #(.SIDE(s == 1)) merge (
      .clk        (proc_clk),
      .rst        (merge_rst),
      .enable     (list_enable_p[8*s +: 8]),
      .offer      (offer[8*s +: 8]),
      .take       (take[8*s +: 8]),
      .word_valid (word_valid[8*s +: 8]),
      .word       (word[8*s +: 8]),
      .full       (side_full[s]),
      .out_valid  (side_valid[s]),
      .out_word   (side_word[s])
    );
  end

  // drained flags, one register per group of four channels and one at list mode
  for (genvar g = 0; g < 4; g++) begin : drained_group
    (* keep *) always_ff @(posedge proc_clk)
      group_drained[g] <= &channel_drained[4*g +: 4];
  end

  always_ff @(posedge proc_clk)
    channels_drained <= &group_drained;

  // list mode and histogram dumps
  logic [31:0] merged;
  logic [31:0] merge_lost;
  logic        dump_result_valid;
  logic [31:0] dump_result_data;

  pulse_listmode listmode (
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .merge_clear       (count_clear_p),
    .side_valid        (side_valid),
    .side_word         (side_word),
    .side_full         (side_full),
    .merged            (merged),
    .merge_lost        (merge_lost),
    .channels_drained  (channels_drained),
    .quiet             (quiet),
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
    .count_read        (count_read),
    .count_select      (count_select),
    .count_value       (count_value),
    .producer_idle     (producer_idle)
  );

  // every event of the armed time written
  logic quiet_seen;

  sync_bit quiet_sync (.clk(sys_clk), .d(quiet), .q(quiet_seen));

  always_ff @(posedge sys_clk)
    if (sys_rst) drained <= 1'b1;
    else         drained <= quiet_seen && producer_idle;

  // status of the processing domain: window bins, merge and channel counts
  logic [15:0] far_addr;
  logic        far_strobe;
  logic [31:0] far_data;

  status_bridge #(.AW(16), .FAR_LATENCY(7)) status (
    .sys_clk    (sys_clk),
    .sys_rst    (sys_rst),
    .req_valid  (status_valid),
    .req_addr   (status_addr),
    .req_tag    (status_tag),
    .req_ready  (status_ready),
    .req_error  (status_error),
    .rsp_data   (status_answer),
    .rsp_tag    (status_answer_tag),
    .far_clk    (proc_clk),
    .far_rst    (proc_rst),
    .far_addr   (far_addr),
    .far_strobe (far_strobe),
    .far_data   (far_data)
  );

  // A window read reaches its histogram two cycles after the strobe, takes the
  // issue slot at once and returns three cycles later. Window reads and dump
  // words share one read path per side, since no dump read is allowed in a
  // cycle with a window read and both return after the same number of cycles.
  // The answer leaves through the side's register and one more, seven cycles
  // after the strobe in all.
  logic        window_read;
  logic        window_issue;
  logic [31:0] side_left;
  logic [31:0] side_right;
  logic [31:0] read_word;
  logic [31:0] status_word;
  logic [31:0] answer;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      host_read    <= '0;
      window_read  <= 1'b0;
      window_issue <= 1'b0;
    end else begin
      host_read    <= far_strobe && far_addr[15] ? 16'd1 << far_addr[14:11] : '0;
      window_read  <= far_strobe && far_addr[15];
      window_issue <= window_read;
    end

  always_ff @(posedge proc_clk)
    host_bin <= far_addr[10:0];

  assign dump_offered = dump_allow && !window_issue;

  always_ff @(posedge proc_clk) begin
    logic [31:0] left;
    logic [31:0] right;
    left  = '0;
    right = '0;
    for (int c = 0; c < 8; c++) begin
      left  = left | (read_data[c] & {32{host_done[c] | dump_done[c]}});
      right = right | (read_data[c + 8] & {32{host_done[c + 8] | dump_done[c + 8]}});
    end
    side_left  <= left;
    side_right <= right;
  end

  always_ff @(posedge proc_clk)
    if (proc_rst) dump_result_valid <= 1'b0;
    else          dump_result_valid <= dump_done != '0;

  assign read_word        = side_left | side_right;
  assign dump_result_data = read_word;

  // channel counts, one adder for every four channels, each with its own copy
  // of the processing reset like the channels
  logic [3:0][31:0] group_count;

  for (genvar g = 0; g < 4; g++) begin : counts
    logic counts_rst;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) counts_rst <= 1'b1;
      else          counts_rst <= 1'b0;

    pulse_counts #(.CHANNELS(4)) group (
      .clk        (proc_clk),
      .rst        (counts_rst),
      .increments (increments[4*g +: 4]),
      .select     (far_addr[3:0]),
      .count      (group_count[g])
    );
  end

  always_ff @(posedge proc_clk)
    status_word <= group_count[far_addr[5:4]];

  always_ff @(posedge proc_clk)
    if (far_addr[15])
      answer <= read_word;
    else if (far_addr[6])
      answer <= status_word;
    else
      answer <= far_addr[0] ? merge_lost : merged;

  assign far_data = answer;

endmodule
