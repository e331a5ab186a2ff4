module ident_page
  import regmap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  variant_code,
  input  logic        golden,
  input  logic [31:0] build_id,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,

  input  logic [31:0] bus_errors,
  input  logic [31:0] stale_answers,
  input  logic        response_done,
  output logic        unit_reset,
  output logic        reboot
);

  logic [31:0] switch_key;
  logic [31:0] variant_word;
  logic [31:0] scratch;
  logic        reset_pending;
  logic        reboot_pending;
  logic [6:0]  reboot_timer;
  logic        access;

  // the image identity comes from constants of the variant core
  always_comb begin
    variant_word = IDENT_VARIANT_RESET;
    variant_word[IDENT_VARIANT_CODE_LSB +: IDENT_VARIANT_CODE_WIDTH] = variant_code;
    variant_word[IDENT_VARIANT_GOLDEN_LSB] = golden;
  end

  assign switch_key = 32'h5EB0_0000 | 32'(variant_code == 8'd0);

  assign access   = pg_valid && !pg_ready;
  assign pg_error = 1'b0;

  // PROGRAMN is pulled low for 1.27 us
  assign reboot   = reboot_timer != '0;

  always_ff @(posedge clk)
    if (rst) begin
      pg_ready       <= 1'b0;
      pg_rdata       <= '0;
      scratch        <= IDENT_SCRATCH_RESET;
      reset_pending  <= 1'b0;
      reboot_pending <= 1'b0;
      unit_reset     <= 1'b0;
      reboot_timer   <= '0;
    end else begin
      pg_ready <= access;
      pg_rdata <= '0;

      // act on the first response that leaves after the write, a write in the
      // same cycle waits for the next one
      if (reboot_timer != '0)
        reboot_timer <= reboot_timer - 1'b1;
      if (response_done) begin
        unit_reset     <= reset_pending;
        reset_pending  <= 1'b0;
        reboot_pending <= 1'b0;
        if (reboot_pending)
          reboot_timer <= '1;
      end

      if (access) begin
        case (pg_addr)
          IDENT_MAGIC:        pg_rdata <= IDENT_MAGIC_RESET;
          IDENT_VARIANT:      pg_rdata <= variant_word;
          IDENT_BUILD:        pg_rdata <= build_id;
          IDENT_SCRATCH:      pg_rdata <= scratch;
          IDENT_BUS_ERRORS:   pg_rdata <= bus_errors;
          IDENT_STALE_ANSWERS: pg_rdata <= stale_answers;
          IDENT_IMAGE_SELECT: pg_rdata <= 32'(variant_code);
          default:            pg_rdata <= '0;
        endcase

        if (pg_write) begin
          if (pg_addr == IDENT_SCRATCH)
            scratch <= pg_wdata;
          if (pg_addr == IDENT_RESET && pg_wdata[IDENT_RESET_UNIT_LSB])
            reset_pending <= 1'b1;
          if (pg_addr == IDENT_IMAGE_SELECT && pg_wdata == switch_key)
            reboot_pending <= 1'b1;
        end
      end
    end

endmodule
