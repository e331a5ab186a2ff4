module wave_core (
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

  // settings in sys_clk
  logic [15:0]       coinc_mask;
  logic [4:0]        multiplicity;
  logic [7:0]        window;
  logic [15:0]       readout_mask;
  logic              readout_self;
  logic              global_clear;
  logic [15:0]       polarity;
  logic [15:0][1:0]  fast_length;
  logic [15:0][3:0]  bl_shift;
  logic [15:0][11:0] holdoff;
  logic [15:0][15:0] threshold;
  logic [15:0][12:0] record_length;
  logic [15:0][12:0] pretrigger;
  logic [15:0][3:0]  cfd_delay;
  logic [15:0][7:0]  cfd_fraction;
  logic [15:0]       zs_enable;
  logic [15:0][14:0] zs_threshold;
  logic [15:0]       channel_clear;

  logic [3:0]  builder_state;
  logic [31:0] builder_written;
  logic [31:0] builder_refused;
  logic [31:0] builder_aborted;
  logic [31:0] builder_mismatched;
  logic        event_empty;

  logic        status_valid;
  logic [6:0]  status_addr;
  logic        status_ready;
  logic        status_error;
  logic [31:0] status_answer;
  logic [3:0]  status_tag;
  logic [3:0]  status_answer_tag;

  wave_registers registers (
    .clk                (sys_clk),
    .rst                (sys_rst),
    .vpg_valid          (vpg_valid),
    .vpg_write          (vpg_write),
    .vpg_addr           (vpg_addr),
    .vpg_wdata          (vpg_wdata),
    .vpg_tag            (vpg_tag),
    .vpg_ready          (vpg_ready),
    .vpg_error          (vpg_error),
    .vpg_rdata          (vpg_rdata),
    .vpg_answer_tag     (vpg_answer_tag),
    .coinc_mask         (coinc_mask),
    .multiplicity       (multiplicity),
    .window             (window),
    .readout_mask       (readout_mask),
    .readout_self       (readout_self),
    .global_clear       (global_clear),
    .polarity           (polarity),
    .fast_length        (fast_length),
    .bl_shift           (bl_shift),
    .holdoff            (holdoff),
    .threshold          (threshold),
    .record_length      (record_length),
    .pretrigger         (pretrigger),
    .cfd_delay          (cfd_delay),
    .cfd_fraction       (cfd_fraction),
    .zs_enable          (zs_enable),
    .zs_threshold       (zs_threshold),
    .channel_clear      (channel_clear),
    .builder_state      (builder_state),
    .builder_pending    (!event_empty),
    .builder_written    (builder_written),
    .builder_refused    (builder_refused),
    .builder_aborted    (builder_aborted),
    .builder_mismatched (builder_mismatched),
    .status_valid       (status_valid),
    .status_addr        (status_addr),
    .status_tag         (status_tag),
    .status_ready       (status_ready),
    .status_error       (status_error),
    .status_data        (status_answer),
    .status_answer_tag  (status_answer_tag)
  );

  // settings in proc_clk
  logic [15:0] coinc_mask_p;
  logic [4:0]  multiplicity_p;
  logic [7:0]  window_p;
  logic [15:0] readout_mask_p;
  logic        readout_self_p;
  logic        global_clear_p;
  logic        global_loaded;

  settings_copy #(.W(47)) global_settings (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_data   ({coinc_mask, multiplicity, window, readout_mask, readout_self, global_clear}),
    .dst_clk    (proc_clk),
    .dst_rst    (proc_rst),
    .dst_data   ({coinc_mask_p, multiplicity_p, window_p, readout_mask_p, readout_self_p,
                  global_clear_p}),
    .dst_loaded (global_loaded)
  );

  // channel side reset in sys_clk follows either domain
  logic channel_sys_rst;

  reset_sync channel_reset (.clk(sys_clk), .arst_in(sys_rst | proc_rst), .rst_out(channel_sys_rst));

  // channels
  wire [15:0]       live;
  logic [15:0]       cmd_write;
  logic [15:0]       cmd_write_buffer;
  logic [15:0]       cmd_trigger;
  logic [15:0]       cmd_trigger_buffer;
  logic [15:0][12:0] cmd_length;
  logic [15:0][12:0] cmd_pretrigger;
  logic [15:0]       cmd_done;
  logic [15:0]       cmd_done_buffer;
  logic [15:0]       cmd_cut;
  logic [15:0]       cmd_lost;
  wire [15:0]       release_valid;
  wire [15:0]       release_buffer;
  logic [15:0][12:0] record_length_p;
  logic [15:0][12:0] pretrigger_p;
  wire [15:0][31:0] channel_status;
  logic [1:0]        status_select;

  logic [1:0][15:0]  event_time_low;
  wire [15:0]       record_ready;
  wire [15:0][11:0] record_words;
  wire [15:0]       record_match;
  wire [15:0]       record_cut;
  logic [15:0]       read_advance;
  logic [15:0]       read_release;
  wire [15:0]       channel_valid;
  wire [15:0][31:0] channel_data;

  // Each group of four channels takes its settings through one crossing, whose
  // copies load in the same cycle, and its timestamp through one register.
  logic [15:0][73:0] channel_settings;
  logic [15:0]       channel_loaded;
  logic [3:0][15:0]  timestamp_group;

  for (genvar g = 0; g < 4; g++) begin : group
    localparam bit LEFT = g < 2;

    logic             group_sys_rst;
    logic             group_rst;
    logic [3:0][73:0] shadow;

    (* keep *) always_ff @(posedge sys_clk or posedge channel_sys_rst)
      if (channel_sys_rst) group_sys_rst <= 1'b1;
      else                 group_sys_rst <= 1'b0;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) group_rst <= 1'b1;
      else          group_rst <= 1'b0;

    for (genvar k = 0; k < 4; k++) begin : member
      localparam int C = 4 * g + k;

      assign shadow[k] = {polarity[C], fast_length[C], bl_shift[C], holdoff[C], threshold[C],
                          record_length[C], pretrigger[C], cfd_delay[C], cfd_fraction[C], channel_clear[C]};
    end

    settings_tree #(.W(74), .COPIES(4)) settings (
      .src_clk    (sys_clk),
      .src_rst    (group_sys_rst),
      .src_data   (shadow),
      .dst_clk    (proc_clk),
      .dst_rst    (group_rst),
      .dst_data   (channel_settings[4*g +: 4]),
      .dst_loaded (channel_loaded[4*g +: 4])
    );

    (* keep *) always_ff @(posedge proc_clk)
      timestamp_group[g] <= LEFT ? timestamp_l[15:0] : timestamp_r[15:0];
  end

  for (genvar c = 0; c < 16; c++) begin : channel
    logic               polarity_p;
    logic [1:0]         fast_length_p;
    logic [3:0]         bl_shift_p;
    logic [11:0]        holdoff_p;
    logic signed [15:0] threshold_p;
    logic [3:0]         cfd_delay_p;
    logic [7:0]         cfd_fraction_p;
    logic               clear_p;
    logic [7:0]         window_c;
    logic               channel_rst;
    logic               channel_sys_copy;
    logic [15:0]        timestamp_c;

    assign {polarity_p, fast_length_p, bl_shift_p, holdoff_p, threshold_p,
            record_length_p[c], pretrigger_p[c], cfd_delay_p, cfd_fraction_p, clear_p} = channel_settings[c];

    // the coincidence window, one cycle behind the global copy
    (* keep *) always_ff @(posedge proc_clk)
      window_c <= window_p;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) channel_rst <= 1'b1;
      else          channel_rst <= 1'b0;

    (* keep *) always_ff @(posedge proc_clk)
      timestamp_c <= timestamp_group[c / 4];

    (* keep *) always_ff @(posedge sys_clk or posedge channel_sys_rst)
      if (channel_sys_rst) channel_sys_copy <= 1'b1;
      else                 channel_sys_copy <= 1'b0;

    wave_channel #(.CHANNEL(4'(c)), .TIMESTAMP_LAG(8)) unit (
      .proc_clk           (proc_clk),
      .proc_rst           (channel_rst),
      .run                (run && channel_loaded[c]),
      .sample             (samples[14*c +: 14]),
      .timestamp_low      (timestamp_c),
      .polarity           (polarity_p),
      .fast_length        (fast_length_p),
      .bl_shift           (bl_shift_p),
      .holdoff            (holdoff_p),
      .threshold          (threshold_p),
      .cfd_delay          (cfd_delay_p),
      .cfd_fraction       (cfd_fraction_p),
      .window             (window_c),
      .clear              (clear_p),
      .crossing           (crossing[c]),
      .above              (above[c]),
      .live               (live[c]),
      .cmd_write          (cmd_write[c]),
      .cmd_write_buffer   (cmd_write_buffer[c]),
      .cmd_trigger        (cmd_trigger[c]),
      .cmd_trigger_buffer (cmd_trigger_buffer[c]),
      .cmd_length         (cmd_length[c]),
      .cmd_pretrigger     (cmd_pretrigger[c]),
      .cmd_done           (cmd_done[c]),
      .cmd_done_buffer    (cmd_done_buffer[c]),
      .cmd_cut            (cmd_cut[c]),
      .cmd_lost           (cmd_lost[c]),
      .release_valid      (release_valid[c]),
      .release_buffer     (release_buffer[c]),
      .status_select      (status_select),
      .status_data        (channel_status[c]),
      .sys_clk            (sys_clk),
      .sys_rst            (channel_sys_copy),
      .zs_enable          (zs_enable[c]),
      .zs_threshold       (zs_threshold[c]),
      .event_time_low     (event_time_low[c / 8]),
      .record_ready       (record_ready[c]),
      .record_words       (record_words[c]),
      .record_match       (record_match[c]),
      .record_cut         (record_cut[c]),
      .read_advance       (read_advance[c]),
      .read_release       (read_release[c]),
      .out_valid          (channel_valid[c]),
      .out_data           (channel_data[c])
    );
  end

  // coincidence and admission
  logic        event_pop;
  logic [95:0] event_data;
  logic [31:0] global_status;
  logic        coincidence_drained;

  logic coincidence_rst;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) coincidence_rst <= 1'b1;
    else          coincidence_rst <= 1'b0;

  wave_coincidence coincidence (
    .proc_clk           (proc_clk),
    .proc_rst           (coincidence_rst),
    .armed              (armed_proc && global_loaded),
    .timestamp          (timestamp_l),
    .crossing           (crossing),
    .live               (live),
    .coinc_mask         (coinc_mask_p),
    .multiplicity       (multiplicity_p),
    .window             (window_p),
    .readout_mask       (readout_mask_p),
    .readout_self       (readout_self_p),
    .clear              (global_clear_p),
    .record_length      (record_length_p),
    .pretrigger         (pretrigger_p),
    .cmd_write          (cmd_write),
    .cmd_write_buffer   (cmd_write_buffer),
    .cmd_trigger        (cmd_trigger),
    .cmd_trigger_buffer (cmd_trigger_buffer),
    .cmd_length         (cmd_length),
    .cmd_pretrigger     (cmd_pretrigger),
    .cmd_done           (cmd_done),
    .cmd_done_buffer    (cmd_done_buffer),
    .cmd_cut            (cmd_cut),
    .cmd_lost           (cmd_lost),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .status_select      (status_select[0]),
    .status_data        (global_status),
    .sys_clk            (sys_clk),
    .sys_rst            (sys_rst),
    .event_pop          (event_pop),
    .event_empty        (event_empty),
    .event_data         (event_data),
    .drained            (coincidence_drained)
  );

  // event builder
  logic builder_peer_down;

  (* keep *) always_ff @(posedge sys_clk or posedge channel_sys_rst)
    if (channel_sys_rst) builder_peer_down <= 1'b1;
    else                 builder_peer_down <= 1'b0;

  wave_builder builder (
    .clk             (sys_clk),
    .rst             (sys_rst),
    .abort           (abort),
    .peer_down       (builder_peer_down),
    .clear           (global_clear),
    .event_empty     (event_empty),
    .event_data      (event_data),
    .event_pop       (event_pop),
    .record_ready    (record_ready),
    .record_words    (record_words),
    .record_match    (record_match),
    .record_cut      (record_cut),
    .event_time_low  (event_time_low),
    .read_advance    (read_advance),
    .read_release    (read_release),
    .channel_valid   (channel_valid),
    .channel_data    (channel_data),
    .prod_req        (prod_req),
    .prod_req_words  (prod_req_words),
    .prod_grant      (prod_grant),
    .prod_refuse     (prod_refuse),
    .prod_valid      (prod_valid),
    .prod_data       (prod_data),
    .prod_ready      (prod_ready),
    .prod_abort      (prod_abort),
    .state_code      (builder_state),
    .written         (builder_written),
    .refused         (builder_refused),
    .aborted         (builder_aborted),
    .mismatched      (builder_mismatched)
  );

  // every admitted event written, for the marker of the next epoch
  logic drained_seen;

  sync_bit drained_sync (.clk(sys_clk), .d(coincidence_drained), .q(drained_seen));

  always_ff @(posedge sys_clk)
    if (sys_rst) drained <= 1'b1;
    else         drained <= drained_seen && event_empty && builder_state == 4'd0;

  // status of the processing domain, channel pages and page 8
  logic [6:0]  far_addr;
  logic        far_strobe;
  logic [31:0] far_data;

  status_bridge #(.AW(7), .FAR_LATENCY(3)) status (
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

  // far_data is taken four cycles after far_addr changes. Each source takes
  // the select into a register of its own and its word into the next, each
  // side selects its channel into one more, and the final selection is
  // combinational.
  logic [31:0] status_left;
  logic [31:0] status_right;
  logic [31:0] status_global;

  always_ff @(posedge proc_clk) begin
    status_left   <= channel_status[{1'b0, far_addr[4:2]}];
    status_right  <= channel_status[{1'b1, far_addr[4:2]}];
    status_global <= global_status;
  end

  assign status_select = far_addr[1:0];
  assign far_data      = !far_addr[6] ? status_global : (far_addr[5] ? status_right : status_left);

endmodule
