module variant_core #(
  parameter int          VARIANT  = 0,
  parameter bit          GOLDEN   = 1'b0,
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic         proc_clk,
  input  logic         proc_rst,
  input  logic         run,
  input  logic [223:0] samples,
  input  logic [47:0]  timestamp_l,
  input  logic [47:0]  timestamp_r,
  input  logic         armed_proc,
  output logic [15:0]  crossing,
  output logic [15:0]  above,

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
  input  logic         armed_sys,
  input  logic         abort,

  output logic         prod_req,
  output logic [23:0]  prod_req_words,
  input  logic         prod_grant,
  input  logic         prod_refuse,
  output logic         prod_valid,
  output logic [31:0]  prod_data,
  input  logic         prod_ready,
  output logic         prod_abort,
  output logic         drained,

  output logic [7:0]   ident_variant,
  output logic         ident_golden,
  output logic [31:0]  ident_build
);

  // image identity, read by page 0 of the shell
  assign ident_variant = 8'(VARIANT);
  assign ident_golden  = GOLDEN;
  assign ident_build   = BUILD_ID;

  // local reset copies
  logic core_proc_rst;
  logic core_sys_rst;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) core_proc_rst <= 1'b1;
    else          core_proc_rst <= 1'b0;

  (* keep *) always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) core_sys_rst <= 1'b1;
    else         core_sys_rst <= 1'b0;

  // Processing inputs. The samples land in the input register of every
  // channel's discriminator and not here, to keep that register out of the
  // trigger-out path. A sample therefore belongs to the run, armed and
  // timestamp values of the cycle before it.
  logic         core_run;
  logic [47:0]  core_timestamp_l;
  logic [47:0]  core_timestamp_r;
  logic         core_armed_proc;

  always_ff @(posedge proc_clk) begin
    core_timestamp_l <= timestamp_l;
    core_timestamp_r <= timestamp_r;
  end

  always_ff @(posedge proc_clk)
    if (core_proc_rst) begin
      core_run        <= 1'b0;
      core_armed_proc <= 1'b0;
    end else begin
      core_run        <= run;
      core_armed_proc <= armed_proc;
    end

  // system inputs
  logic core_armed_sys;
  logic core_abort;

  always_ff @(posedge sys_clk)
    if (core_sys_rst) begin
      core_armed_sys <= 1'b0;
      core_abort     <= 1'b0;
    end else begin
      core_armed_sys <= armed_sys;
      core_abort     <= abort;
    end

  // Register port. The access lands in a register at the boundary and reaches
  // the core through a page stage of its own. The answer leaves with the tag
  // that the core returns with it.
  logic        land_valid;
  logic        land_write;
  logic [13:0] land_addr;
  logic [31:0] land_wdata;
  logic [3:0]  land_tag;
  logic        core_vpg_valid;
  logic        core_vpg_write;
  logic [13:0] core_vpg_addr;
  logic [31:0] core_vpg_wdata;
  logic [3:0]  core_vpg_tag;
  logic        core_vpg_ready;
  logic        core_vpg_error;
  logic [31:0] core_vpg_rdata;
  logic [3:0]  core_answer_tag;
  logic [3:0]  answer_tag;

  always_ff @(posedge sys_clk) begin
    land_write     <= vpg_write;
    land_addr      <= vpg_addr;
    land_wdata     <= vpg_wdata;
    vpg_error      <= core_vpg_error;
    vpg_rdata      <= core_vpg_rdata;
    vpg_answer_tag <= answer_tag;
  end

  always_ff @(posedge sys_clk)
    if (core_sys_rst) begin
      land_valid <= 1'b0;
      land_tag   <= '0;
      vpg_ready  <= 1'b0;
    end else begin
      land_valid <= vpg_valid;
      land_tag   <= vpg_tag;
      vpg_ready  <= core_vpg_ready;
    end

  reg_page_port #(.ADDRESS_BITS(14), .OWN_TAG(1'b1)) page (
    .clk           (sys_clk),
    .rst           (core_sys_rst),
    .in_valid      (land_valid),
    .in_write      (land_write),
    .in_addr       (land_addr),
    .in_wdata      (land_wdata),
    .in_tag        (land_tag),
    .pg_valid      (core_vpg_valid),
    .pg_write      (core_vpg_write),
    .pg_addr       (core_vpg_addr),
    .pg_wdata      (core_vpg_wdata),
    .pg_tag        (core_vpg_tag),
    .pg_ready      (core_vpg_ready),
    .pg_answer_tag (core_answer_tag),
    .answer_tag    (answer_tag)
  );

  // Producer port. prod_ready is a credit from the shell, so a word is sent
  // whenever the core moves one. The request falls for one cycle after every
  // answer, which marks the start of the next request for the shell.
  logic        core_grant;
  logic        core_refuse;
  logic        core_ready;
  logic        core_req;
  logic [23:0] core_req_words;
  logic        core_valid;
  logic [31:0] core_data;
  logic        core_prod_abort;

  always_ff @(posedge sys_clk) begin
    prod_req_words <= core_req_words;
    prod_data      <= core_data;
  end

  always_ff @(posedge sys_clk)
    if (core_sys_rst) begin
      core_grant  <= 1'b0;
      core_refuse <= 1'b0;
      core_ready  <= 1'b0;
      prod_req    <= 1'b0;
      prod_valid  <= 1'b0;
      prod_abort  <= 1'b0;
    end else begin
      core_grant  <= prod_grant;
      core_refuse <= prod_refuse;
      core_ready  <= prod_ready;
      prod_req    <= core_req && !core_grant && !core_refuse;
      prod_valid  <= core_valid && core_ready;
      prod_abort  <= core_prod_abort;
    end

  // The core reports drained only 64 cycles after the disarm at the earliest,
  // so a flag from before the arm reached the processing side is never taken.
  logic       core_drained;
  logic [5:0] disarmed_for;

  always_ff @(posedge sys_clk)
    if (core_sys_rst) begin
      disarmed_for <= '1;
      drained      <= 1'b1;
    end else begin
      if (core_armed_sys)
        disarmed_for <= '0;
      else if (disarmed_for != '1)
        disarmed_for <= disarmed_for + 1'b1;
      drained <= core_drained && !core_armed_sys && disarmed_for == '1;
    end

  // channel logic of the image
  if (VARIANT == 0) begin : waveform
    wave_core core (
      .proc_clk       (proc_clk),
      .proc_rst       (core_proc_rst),
      .run            (core_run),
      .samples        (samples),
      .timestamp_l    (core_timestamp_l),
      .timestamp_r    (core_timestamp_r),
      .armed_proc     (core_armed_proc),
      .crossing       (crossing),
      .above          (above),
      .sys_clk        (sys_clk),
      .sys_rst        (core_sys_rst),
      .vpg_valid      (core_vpg_valid),
      .vpg_write      (core_vpg_write),
      .vpg_addr       (core_vpg_addr),
      .vpg_wdata      (core_vpg_wdata),
      .vpg_tag        (core_vpg_tag),
      .vpg_ready      (core_vpg_ready),
      .vpg_error      (core_vpg_error),
      .vpg_rdata      (core_vpg_rdata),
      .vpg_answer_tag (core_answer_tag),
      .abort          (core_abort),
      .prod_req       (core_req),
      .prod_req_words (core_req_words),
      .prod_grant     (core_grant),
      .prod_refuse    (core_refuse),
      .prod_valid     (core_valid),
      .prod_data      (core_data),
      .prod_ready     (core_ready),
      .prod_abort     (core_prod_abort),
      .drained        (core_drained)
    );
  end else begin : pulse
    pulse_core core (
      .proc_clk       (proc_clk),
      .proc_rst       (core_proc_rst),
      .run            (core_run),
      .samples        (samples),
      .timestamp_l    (core_timestamp_l),
      .timestamp_r    (core_timestamp_r),
      .armed_proc     (core_armed_proc),
      .crossing       (crossing),
      .above          (above),
      .sys_clk        (sys_clk),
      .sys_rst        (core_sys_rst),
      .vpg_valid      (core_vpg_valid),
      .vpg_write      (core_vpg_write),
      .vpg_addr       (core_vpg_addr),
      .vpg_wdata      (core_vpg_wdata),
      .vpg_tag        (core_vpg_tag),
      .vpg_ready      (core_vpg_ready),
      .vpg_error      (core_vpg_error),
      .vpg_rdata      (core_vpg_rdata),
      .vpg_answer_tag (core_answer_tag),
      .abort          (core_abort),
      .prod_req       (core_req),
      .prod_req_words (core_req_words),
      .prod_grant     (core_grant),
      .prod_refuse    (core_refuse),
      .prod_valid     (core_valid),
      .prod_data      (core_data),
      .prod_ready     (core_ready),
      .prod_abort     (core_prod_abort),
      .drained        (core_drained)
    );
  end

endmodule
