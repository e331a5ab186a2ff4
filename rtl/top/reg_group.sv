module reg_group #(
  parameter int                    PAGES        = 1,
  parameter logic [3*PAGES-1:0]    NUMBERS      = '0,
  parameter int                    ADDRESS_BITS = 9,
  parameter int                    TAG_BITS     = 4,
  parameter logic [PAGES-1:0]      OWN_TAGS     = '0
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 in_valid,
  input  logic                                 in_write,
  input  logic [13:0]                          in_addr,
  input  logic [31:0]                          in_wdata,
  input  logic [TAG_BITS-1:0]                  in_tag,
  output logic                                 out_ready,
  output logic                                 out_error,
  output logic [31:0]                          out_rdata,
  output logic [TAG_BITS-1:0]                  out_tag,

  output logic [PAGES-1:0]                     pg_valid,
  output logic [PAGES-1:0]                     pg_write,
  output logic [PAGES-1:0][ADDRESS_BITS-1:0]   pg_addr,
  output logic [PAGES-1:0][31:0]               pg_wdata,
  output logic [PAGES-1:0][TAG_BITS-1:0]       pg_tag,
  input  logic [PAGES-1:0]                     pg_ready,
  input  logic [PAGES-1:0]                     pg_error,
  input  logic [PAGES-1:0][31:0]               pg_rdata,
  input  logic [PAGES-1:0][TAG_BITS-1:0]       pg_answer_tag
);

  // landing stage
  logic                valid;
  logic                write;
  logic [11:0]         addr;
  logic [31:0]         wdata;
  logic [TAG_BITS-1:0] tag;

  always_ff @(posedge clk)
    if (rst) begin
      valid <= 1'b0;
      tag   <= '0;
    end else begin
      valid <= in_valid;
      tag   <= in_tag;
    end

  always_ff @(posedge clk) begin
    write <= in_write;
    addr  <= in_addr[11:0];
    wdata <= in_wdata;
  end

  // page stage, the page selected by address bits 11 to 9 where the group has several
  logic [PAGES-1:0][TAG_BITS-1:0] port_tag;

  for (genvar p = 0; p < PAGES; p++) begin : page
    logic selected;

    assign selected = PAGES == 1 || addr[11:9] == NUMBERS[3*p +: 3];

    reg_page_port #(.ADDRESS_BITS(ADDRESS_BITS), .TAG_BITS(TAG_BITS), .OWN_TAG(OWN_TAGS[p])) port (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (valid && selected),
      .in_write      (write),
      .in_addr       (addr[ADDRESS_BITS-1:0]),
      .in_wdata      (wdata),
      .in_tag        (tag),
      .pg_valid      (pg_valid[p]),
      .pg_write      (pg_write[p]),
      .pg_addr       (pg_addr[p]),
      .pg_wdata      (pg_wdata[p]),
      .pg_tag        (pg_tag[p]),
      .pg_ready      (pg_ready[p]),
      .pg_answer_tag (pg_answer_tag[p]),
      .answer_tag    (port_tag[p])
    );
  end

  // answers, each zero unless its page ends an access
  logic [31:0]         merged_rdata;
  logic [TAG_BITS-1:0] merged_tag;

  always_comb begin
    merged_rdata = '0;
    merged_tag   = '0;
    for (int p = 0; p < PAGES; p++)
      if (pg_ready[p]) begin
        merged_rdata = merged_rdata | pg_rdata[p];
        merged_tag   = merged_tag | port_tag[p];
      end
  end

  always_ff @(posedge clk)
    if (rst) begin
      out_ready <= 1'b0;
      out_error <= 1'b0;
      out_rdata <= '0;
      out_tag   <= '0;
    end else begin
      out_ready <= pg_ready != '0;
      out_error <= (pg_ready & pg_error) != '0;
      out_rdata <= merged_rdata;
      out_tag   <= merged_tag;
    end

endmodule
