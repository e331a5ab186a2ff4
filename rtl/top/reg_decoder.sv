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
  localparam int PAGES = 9;

  // The access is registered on its way to the pages, and the answer of every
  // page is registered on its own before the answers are merged, so the bus
  // spans the die in flop-to-flop hops. A page drops out of its request on its
  // own ready alone. The bridge sees rb_ready three cycles after the page ends.
  // The timeout still counts from rb_valid, so a page has to end the access one
  // cycle before the decoder ends it.
  logic                   active;
  logic                   start;
  logic [CW-1:0]          elapsed;
  logic                   expire;
  logic                   expired;
  logic [PAGES-1:0]       request;
  logic [PAGES-1:0]       ready;
  logic [PAGES-1:0]       failed;
  logic [PAGES-1:0][31:0] rdata;

  assign start   = !active && rb_valid && !rb_ready;
  assign expire  = elapsed == CW'(TIMEOUT - 4);
  assign request = {vpg_valid, pg_valid};
  assign ready   = {vpg_ready, pg_ready};
  assign failed  = {vpg_error, pg_error};
  assign rdata   = {vpg_rdata, pg_rdata};

  // requests, page select from address bits 15 to 11
  always_ff @(posedge clk)
    if (rst) begin
      pg_valid  <= '0;
      vpg_valid <= 1'b0;
    end else if (start) begin
      pg_valid  <= rb_addr[13:12] == 2'b00 ? 8'd1 << rb_addr[11:9] : 8'd0;
      vpg_valid <= rb_addr[13:12] != 2'b00;
    end else begin
      pg_valid  <= pg_valid & ~pg_ready & ~{8{expire}};
      vpg_valid <= vpg_valid & !vpg_ready & !expire;
    end

  always_ff @(posedge clk)
    if (rst) begin
      pg_write  <= 1'b0;
      pg_addr   <= '0;
      pg_wdata  <= '0;
      vpg_write <= 1'b0;
      vpg_addr  <= '0;
      vpg_wdata <= '0;
    end else if (start) begin
      pg_write  <= rb_write;
      pg_addr   <= rb_addr[8:0];
      pg_wdata  <= rb_wdata;
      vpg_write <= rb_write;
      vpg_addr  <= rb_addr;
      vpg_wdata <= rb_wdata;
    end

  // answers, each page on its own, zero unless the page ends its request
  logic [PAGES-1:0]       answered;
  logic [PAGES-1:0]       refused;
  logic [PAGES-1:0][31:0] answer;
  logic                   ended;
  logic                   error;
  logic [31:0]            data;

  always_ff @(posedge clk)
    if (rst) begin
      answered <= '0;
      refused  <= '0;
      answer   <= '0;
    end else
      for (int p = 0; p < PAGES; p++) begin
        answered[p] <= request[p] && ready[p];
        refused[p]  <= request[p] && ready[p] && failed[p];
        answer[p]   <= request[p] && ready[p] ? rdata[p] : '0;
      end

  always_comb begin
    data = '0;
    for (int p = 0; p < PAGES; p++)
      data = data | answer[p];
  end

  assign ended = answered != '0;
  assign error = refused != '0;

  // end of the access
  always_ff @(posedge clk)
    if (rst) begin
      active     <= 1'b0;
      elapsed    <= '0;
      expired    <= 1'b0;
      rb_ready   <= 1'b0;
      rb_status  <= '0;
      rb_rdata   <= '0;
      bus_errors <= '0;
    end else begin
      rb_ready <= 1'b0;
      elapsed  <= start ? '0 : elapsed + CW'(active);
      expired  <= !start && active && (expired || expire);

      if (start) begin
        active <= 1'b1;
      end else if (active && (ended || expired)) begin
        // a page that ends in the cycle of the timeout wins, since it has already acted
        active    <= 1'b0;
        rb_ready  <= 1'b1;
        rb_status <= ended ? (error ? 2'd2 : 2'd0) : 2'd1;
        rb_rdata  <= data;
        if (!ended && bus_errors != 32'hFFFF_FFFF)
          bus_errors <= bus_errors + 1'b1;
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
      end else if (start) begin
        write <= rb_write;
        addr  <= rb_addr[8:0];
        wdata <= rb_wdata;
      end

    assign page_write[p] = write;
    assign page_addr[p]  = addr;
    assign page_wdata[p] = wdata;
  end

endmodule
