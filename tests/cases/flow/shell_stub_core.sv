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
  output logic         prod_abort,

  output logic [7:0]   ident_variant,
  output logic         ident_golden,
  output logic [31:0]  ident_build
);
  logic [31:0] proc_state;
  logic [63:0] sys_state;

  // every input ends in a register
  always_ff @(posedge proc_clk)
    if (proc_rst) proc_state <= '0;
    else          proc_state <= {proc_state[30:0], ^samples ^ ^timestamp_l ^ ^timestamp_r ^ run ^ armed_proc};

  always_ff @(posedge sys_clk)
    if (sys_rst) sys_state <= '0;
    else         sys_state <= {sys_state[62:0], ^vpg_wdata ^ ^vpg_addr ^ vpg_valid ^ vpg_write ^ armed_sys ^ abort
                                                 ^ prod_grant ^ prod_refuse ^ prod_ready};

  // outputs from logic, so core LUTs drive shell registers across the boundary
  assign crossing       = proc_state[15:0] ^ samples[15:0];
  assign above          = proc_state[31:16] & samples[31:16];
  assign vpg_ready      = sys_state[0] | vpg_valid;
  assign vpg_error      = sys_state[1] & vpg_write;
  assign vpg_rdata      = sys_state[31:0] ^ vpg_wdata;
  assign prod_req       = sys_state[2];
  assign prod_req_words = sys_state[47:24];
  assign prod_valid     = sys_state[3] & prod_ready;
  assign prod_data      = sys_state[63:32];
  assign prod_abort     = sys_state[4] & abort;
  assign ident_variant  = 8'(VARIANT);
  assign ident_golden   = GOLDEN;
  assign ident_build    = BUILD_ID;
endmodule
