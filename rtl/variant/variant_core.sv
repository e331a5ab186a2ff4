module variant_core #(
  parameter int VARIANT = 0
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
  output logic         vpg_ready,
  output logic         vpg_error,
  output logic [31:0]  vpg_rdata,
  input  logic         armed_sys,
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

  if (VARIANT == 0) begin : waveform
    wave_core core (
      .proc_clk       (proc_clk),
      .proc_rst       (proc_rst),
      .run            (run),
      .samples        (samples),
      .timestamp_l    (timestamp_l),
      .timestamp_r    (timestamp_r),
      .armed_proc     (armed_proc),
      .crossing       (crossing),
      .above          (above),
      .sys_clk        (sys_clk),
      .sys_rst        (sys_rst),
      .vpg_valid      (vpg_valid),
      .vpg_write      (vpg_write),
      .vpg_addr       (vpg_addr),
      .vpg_wdata      (vpg_wdata),
      .vpg_ready      (vpg_ready),
      .vpg_error      (vpg_error),
      .vpg_rdata      (vpg_rdata),
      .abort          (abort),
      .prod_req       (prod_req),
      .prod_req_words (prod_req_words),
      .prod_grant     (prod_grant),
      .prod_refuse    (prod_refuse),
      .prod_valid     (prod_valid),
      .prod_data      (prod_data),
      .prod_ready     (prod_ready),
      .prod_abort     (prod_abort)
    );
  end else begin : pulse
    // The pulse channels are not built yet. Every page access ends at once and
    // reads zero, and nothing is produced.
    logic answered;
    logic ignored;

    assign ignored = ^{proc_clk, proc_rst, run, samples, timestamp_l, timestamp_r, armed_proc,
                       vpg_write, vpg_addr, vpg_wdata, armed_sys, abort, prod_grant, prod_refuse,
                       prod_ready};

    always_ff @(posedge sys_clk)
      if (sys_rst) answered <= 1'b0;
      else         answered <= vpg_valid && !answered;

    assign crossing       = '0;
    assign above          = '0;
    assign vpg_ready      = answered;
    assign vpg_error      = 1'b0;
    assign vpg_rdata      = '0;
    assign prod_req       = 1'b0;
    assign prod_req_words = '0;
    assign prod_valid     = 1'b0;
    assign prod_data      = '0;
    assign prod_abort     = 1'b0;
  end

endmodule
