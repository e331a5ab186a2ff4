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

  // the access again, one registered copy for each of shell pages 0 to 6
  output logic [6:0]        page_write,
  output logic [6:0][8:0]   page_addr,
  output logic [6:0][31:0]  page_wdata,

  output logic [31:0]       bus_errors
);

  localparam int CW = $clog2(TIMEOUT);

  // The access is registered on its way to the pages and on its way back, so
  // the bus spans the die in two flop-to-flop hops. The bridge sees rb_ready
  // two cycles after the page ends, the timeout still counts from rb_valid.
  logic          active;
  logic          shell;
  logic [2:0]    slot;
  logic [CW-1:0] elapsed;
  logic          ended;
  logic          error;
  logic [31:0]   data;
  logic          expire;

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

  assign expire = elapsed == CW'(TIMEOUT - 3);

  always_ff @(posedge clk)
    if (rst) begin
      active     <= 1'b0;
      shell      <= 1'b1;
      slot       <= '0;
      elapsed    <= '0;
      pg_valid   <= '0;
      pg_write   <= 1'b0;
      pg_addr    <= '0;
      pg_wdata   <= '0;
      vpg_valid  <= 1'b0;
      vpg_write  <= 1'b0;
      vpg_addr   <= '0;
      vpg_wdata  <= '0;
      rb_ready   <= 1'b0;
      rb_status  <= '0;
      rb_rdata   <= '0;
      bus_errors <= '0;
    end else begin
      rb_ready <= 1'b0;

      if (!active && rb_valid && !rb_ready) begin
        // page select from address bits 15 to 11
        active    <= 1'b1;
        elapsed   <= '0;
        shell     <= rb_addr[13:12] == 2'b00;
        slot      <= rb_addr[11:9];
        pg_write  <= rb_write;
        pg_addr   <= rb_addr[8:0];
        pg_wdata  <= rb_wdata;
        vpg_write <= rb_write;
        vpg_addr  <= rb_addr;
        vpg_wdata <= rb_wdata;
        if (rb_addr[13:12] == 2'b00)
          pg_valid[rb_addr[11:9]] <= 1'b1;
        else
          vpg_valid <= 1'b1;
      end else if (active) begin
        elapsed <= elapsed + 1'b1;
        // a page that ends in the cycle of the timeout wins, since it has already acted
        if (ended || expire) begin
          active    <= 1'b0;
          pg_valid  <= '0;
          vpg_valid <= 1'b0;
          rb_ready  <= 1'b1;
          rb_status <= ended ? (error ? 2'd2 : 2'd0) : 2'd1;
          rb_rdata  <= ended ? data : 32'h0;
          if (!ended && bus_errors != 32'hFFFF_FFFF)
            bus_errors <= bus_errors + 1'b1;
        end
      end
    end

  // Every page decodes its own copy. With one shared register the synthesis
  // shares decode logic between pages, and the access path crosses the die
  // several times.
  for (genvar p = 0; p < 7; p++) begin : copy
    logic        write;
    logic [8:0]  addr;
    logic [31:0] wdata;

    (* keep *) always_ff @(posedge clk)
      if (rst) begin
        write <= 1'b0;
        addr  <= '0;
        wdata <= '0;
      end else if (!active && rb_valid && !rb_ready) begin
        write <= rb_write;
        addr  <= rb_addr[8:0];
        wdata <= rb_wdata;
      end

    assign page_write[p] = write;
    assign page_addr[p]  = addr;
    assign page_wdata[p] = wdata;
  end

endmodule
