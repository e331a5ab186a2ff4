module reg_page_port #(
  parameter int ADDRESS_BITS = 9,
  parameter int TAG_BITS     = 4,
  parameter bit OWN_TAG      = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic                    in_write,
  input  logic [ADDRESS_BITS-1:0] in_addr,
  input  logic [31:0]             in_wdata,
  input  logic [TAG_BITS-1:0]     in_tag,

  output logic                    pg_valid,
  output logic                    pg_write,
  output logic [ADDRESS_BITS-1:0] pg_addr,
  output logic [31:0]             pg_wdata,
  output logic [TAG_BITS-1:0]     pg_tag,
  input  logic                    pg_ready,
  input  logic [TAG_BITS-1:0]     pg_answer_tag,

  output logic [TAG_BITS-1:0]     answer_tag
);

  // A page with a crossing returns the tag of its access itself (OWN_TAG).
  // For any other page an answer in the first cycle of pg_valid takes the new
  // tag, and an answer after pg_valid fell keeps the tag of the access that
  // fell.
  logic [TAG_BITS-1:0] held_tag;

  always_ff @(posedge clk)
    if (rst)           held_tag <= '0;
    else if (pg_valid) held_tag <= pg_tag;

  assign answer_tag = OWN_TAG ? pg_answer_tag : pg_valid ? pg_tag : held_tag;

  // The request upstream stays high until the decoder has seen the answer, a
  // few cycles after pg_ready. The page's own copy falls in the cycle after
  // the answer and stays low for the rest of the access with that tag.
  logic same;
  logic answered;
  logic finished;

  assign same     = in_tag == pg_tag;
  assign answered = pg_ready && answer_tag == pg_tag;

  always_ff @(posedge clk)
    if (rst) begin
      pg_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      pg_valid <= in_valid && !(same && (finished || answered));
      finished <= in_valid && same && (finished || answered);
    end

  (* keep *) always_ff @(posedge clk)
    if (rst) pg_tag <= '0;
    else     pg_tag <= in_tag;

  (* keep *) always_ff @(posedge clk) begin
    pg_write <= in_write;
    pg_addr  <= in_addr;
    pg_wdata <= in_wdata;
  end

endmodule
