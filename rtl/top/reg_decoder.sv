module reg_decoder #(
  parameter int TIMEOUT  = 4096,
  parameter int TAG_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         rb_valid,
  input  logic                         rb_write,
  input  logic [13:0]                  rb_addr,
  input  logic [31:0]                  rb_wdata,
  output logic                         rb_ready,
  output logic [1:0]                   rb_status,
  output logic [31:0]                  rb_rdata,

  // one registered copy of the access for each group: centre pages, network,
  // event buffer, left side, right side, variant region
  output logic [5:0]                   req_valid,
  output logic [5:0]                   req_write,
  output logic [5:0][13:0]             req_addr,
  output logic [5:0][31:0]             req_wdata,
  output logic [5:0][TAG_BITS-1:0]     req_tag,
  input  logic [5:0]                   ans_ready,
  input  logic [5:0]                   ans_error,
  input  logic [5:0][31:0]             ans_rdata,
  input  logic [5:0][TAG_BITS-1:0]     ans_tag,

  output logic [31:0]                  bus_errors,
  output logic [31:0]                  stale_answers
);

  localparam int CW = $clog2(TIMEOUT);
  localparam int GROUPS = 6;
  localparam int CENTRE = 0;
  localparam int NETWORK = 1;
  localparam int BUFFER = 2;
  localparam int LEFT = 3;
  localparam int RIGHT = 4;
  localparam int VARIANT = 5;

  // Every access gets the next tag, and only an answer that returns the tag
  // of the active access ends it. Any other answer is counted and dropped,
  // so a page that answers after a timeout never ends a later access. The
  // timeout still ends an access 4,096 cycles after rb_valid rises.
  logic                active;
  logic                start;
  logic [TAG_BITS-1:0] tag;
  logic [TAG_BITS-1:0] next_tag;
  logic [CW-1:0]       elapsed;
  logic                expire;
  logic                expired;
  logic [GROUPS-1:0]   target;
  logic                ended;

  assign start    = !active && rb_valid && !rb_ready;
  assign next_tag = tag + 1'b1;
  assign expire   = elapsed == CW'(TIMEOUT - 4);

  // group from address bits 15 to 9, and bit 8 and 7 in page 3
  always_comb begin
    target = '0;
    if (rb_addr[13:12] != 2'b00)
      target[VARIANT] = 1'b1;
    else if (rb_addr[11:9] == 3'd4)
      target[NETWORK] = 1'b1;
    else if (rb_addr[11:9] == 3'd5)
      target[BUFFER] = 1'b1;
    else if (rb_addr[11:9] == 3'd3 && rb_addr[8])
      target[rb_addr[7] ? RIGHT : LEFT] = 1'b1;
    else
      target[CENTRE] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst)
      req_valid <= 6'd0;
    else if (start)
      req_valid <= target;
    else if (ended || expire)
      req_valid <= '0;

  // Each group takes its access from a copy of its own, so that the copies
  // can be placed towards their groups.
  for (genvar g = 0; g < GROUPS; g++) begin : copy
    logic                write;
    logic [13:0]         addr;
    logic [31:0]         wdata;
    logic [TAG_BITS-1:0] access_tag;

    (* keep *) always_ff @(posedge clk)
      if (rst) begin
        write      <= 1'b0;
        addr       <= '0;
        wdata      <= '0;
        access_tag <= '0;
      end else if (start) begin
        write      <= rb_write;
        addr       <= rb_addr;
        wdata      <= rb_wdata;
        access_tag <= next_tag;
      end

    assign req_write[g] = write;
    assign req_addr[g]  = addr;
    assign req_wdata[g] = wdata;
    assign req_tag[g]   = access_tag;
  end

  // landing registers of the answers
  logic [GROUPS-1:0]               landed;
  logic [GROUPS-1:0]               landed_error;
  logic [GROUPS-1:0][31:0]         landed_rdata;

  // The tag is compared as the answer lands. An answer that lands in the
  // cycle of a start is compared with the new access's tag.
  logic [GROUPS-1:0]   landed_match;
  logic [TAG_BITS-1:0] expected;

  assign expected = start ? next_tag : tag;

  always_ff @(posedge clk)
    if (rst) begin
      landed       <= '0;
      landed_match <= '0;
    end else begin
      landed <= ans_ready;
      for (int g = 0; g < GROUPS; g++)
        landed_match[g] <= ans_ready[g] && ans_tag[g] == expected;
    end

  always_ff @(posedge clk) begin
    landed_error <= ans_error;
    landed_rdata <= ans_rdata;
  end

  // answers of the active access, the rest dropped
  logic [GROUPS-1:0] current;
  logic [GROUPS-1:0] stale;
  logic              error;
  logic [31:0]       data;
  logic [2:0]        dropped;

  always_comb begin
    data    = '0;
    error   = 1'b0;
    dropped = '0;
    for (int g = 0; g < GROUPS; g++) begin
      current[g] = landed_match[g] && active;
      stale[g]   = landed[g] && !current[g];
      if (current[g]) begin
        data  = data | landed_rdata[g];
        error = error | landed_error[g];
      end
      dropped = dropped + 3'(stale[g]);
    end
  end

  assign ended = current != '0;

  // The count saturates on a flag that lags it by one cycle, which is exact
  // because accesses are more than a cycle apart.
  logic errors_full;

  always_ff @(posedge clk)
    if (rst) errors_full <= 1'b0;
    else     errors_full <= bus_errors == 32'hFFFF_FFFF;

  // end of the access
  always_ff @(posedge clk)
    if (rst) begin
      active     <= 1'b0;
      tag        <= '0;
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
        tag    <= next_tag;
      end else if (active && (ended || expired)) begin
        // a page that ends in the cycle of the timeout wins, since it has already acted
        active    <= 1'b0;
        rb_ready  <= 1'b1;
        rb_status <= ended ? (error ? 2'd2 : 2'd0) : 2'd1;
        rb_rdata  <= data;
        if (!ended && !errors_full)
          bus_errors <= bus_errors + 1'b1;
      end
    end

  // the count of dropped answers lags by one cycle
  logic [2:0] dropped_step;

  always_ff @(posedge clk)
    if (rst) begin
      dropped_step  <= '0;
      stale_answers <= '0;
    end else begin
      dropped_step  <= dropped;
      stale_answers <= {1'b0, stale_answers} + 33'(dropped_step) > 33'hFFFF_FFFF ? 32'hFFFF_FFFF
                                                                                 : stale_answers + 32'(dropped_step);
    end

endmodule
