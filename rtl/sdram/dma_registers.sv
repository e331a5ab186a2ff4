module dma_registers
  import regmap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,

  input  logic [31:0] fill,
  input  logic [31:0] unread,
  input  logic [31:0] records,
  input  logic [31:0] grants,
  input  logic [31:0] refusals,
  input  logic [31:0] skips,
  input  logic [31:0] words_written,
  input  logic [31:0] words_read,
  input  logic        init_done,
  input  logic        granted,
  input  logic        skip_pending,
  input  logic        empty,
  input  logic [31:0] refreshes
);

  logic [31:0] read_value, status;
  logic page_ready;

  always_comb begin
    status = '0;
    status[DMA_STATUS_INIT_DONE_LSB] = init_done;
    status[DMA_STATUS_GRANTED_LSB] = granted;
    status[DMA_STATUS_SKIP_PENDING_LSB] = skip_pending;
    status[DMA_STATUS_EMPTY_LSB] = empty;
  end

  always_comb
    case (pg_addr)
      DMA_FILL: read_value = fill;
      DMA_UNREAD: read_value = unread;
      DMA_RECORDS: read_value = records;
      DMA_GRANTS: read_value = grants;
      DMA_REFUSALS: read_value = refusals;
      DMA_SKIPS: read_value = skips;
      DMA_WORDS_WRITTEN: read_value = words_written;
      DMA_WORDS_READ: read_value = words_read;
      DMA_STATUS: read_value = status;
      DMA_REFRESHES: read_value = refreshes;
      default: read_value = '0;
    endcase

  // every register is read-only, so a write ends without effect
  always_ff @(posedge clk)
    if (rst) begin
      page_ready <= 1'b0;
      pg_rdata <= '0;
    end else begin
      page_ready <= pg_valid && !page_ready;
      pg_rdata <= read_value;
    end

  assign pg_ready = page_ready && !rst;
  assign pg_error = 1'b0;

endmodule
