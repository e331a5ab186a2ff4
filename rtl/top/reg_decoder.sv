module reg_decoder #(
  parameter int TIMEOUT = 4096
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rb_valid,
  input  logic              rb_write,
  input  logic [13:0]       rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic              rb_ready,
  output logic [1:0]        rb_status,
  output logic [31:0]       rb_rdata,

  // shell pages 0 to 7
  output logic [7:0]        pg_valid,
  output logic              pg_write,
  output logic [8:0]        pg_addr,
  output logic [31:0]       pg_wdata,
  input  logic [7:0]        pg_ready,
  input  logic [7:0]        pg_error,
  input  logic [7:0][31:0]  pg_rdata,

  // variant region, pages 8 to 31
  output logic              vpg_valid,
  output logic              vpg_write,
  output logic [13:0]       vpg_addr,
  output logic [31:0]       vpg_wdata,
  input  logic              vpg_ready,
  input  logic              vpg_error,
  input  logic [31:0]       vpg_rdata,

  output logic [31:0]       bus_errors
);

  localparam int CW = $clog2(TIMEOUT);

  logic [4:0]    page;
  logic [2:0]    slot;
  logic [CW-1:0] elapsed;
  logic          expire;
  logic          shell;
  logic          ended;
  logic          error;
  logic [31:0]   data;

  assign page   = rb_addr[13:9];
  assign slot   = rb_addr[11:9];
  assign shell  = page < 5'd8;
  assign expire = rb_valid && elapsed == CW'(TIMEOUT - 1);

  // page select, dropped in the cycle of a timeout
  always_comb begin
    pg_valid = '0;
    if (rb_valid && shell && !expire)
      pg_valid[slot] = 1'b1;
  end

  assign vpg_valid = rb_valid && !shell && !expire;
  assign pg_write  = rb_write;
  assign pg_addr   = rb_addr[8:0];
  assign pg_wdata  = rb_wdata;
  assign vpg_write = rb_write;
  assign vpg_addr  = rb_addr;
  assign vpg_wdata = rb_wdata;

  always_comb begin
    if (shell) begin
      ended = pg_ready[slot];
      error = pg_error[slot];
      data  = pg_rdata[slot];
    end else begin
      ended = vpg_ready;
      error = vpg_error;
      data  = vpg_rdata;
    end
  end

  // a page that ends in the cycle of the timeout wins, since it has already acted
  logic timeout;

  assign timeout   = expire && !ended;
  assign rb_ready  = rb_valid && (expire || ended);
  assign rb_status = timeout ? 2'd1 : (error ? 2'd2 : 2'd0);
  assign rb_rdata  = timeout ? 32'h0 : data;

  // timeout and its saturating count
  always_ff @(posedge clk)
    if (rst) begin
      elapsed    <= '0;
      bus_errors <= '0;
    end else begin
      if (!rb_valid || rb_ready)
        elapsed <= '0;
      else
        elapsed <= elapsed + 1'b1;
      if (timeout && bus_errors != 32'hFFFF_FFFF)
        bus_errors <= bus_errors + 1'b1;
    end

endmodule
