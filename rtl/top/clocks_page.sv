module clocks_page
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

  input  logic        system_lock,
  input  logic        sample_lock,
  input  logic        proc_good,
  input  logic        cap_l_good,
  input  logic        cap_r_good,
  input  logic        stable,
  input  logic        capture_ready,
  input  logic        running,
  input  logic [3:0]  state,
  input  logic [15:0] loss_flags,
  input  logic [31:0] loss_count,
  input  logic [15:0] last_cause,
  input  logic [15:0] proc_count,
  input  logic [15:0] cap_l_count,
  input  logic [15:0] cap_r_count,
  input  logic [31:0] epoch,
  input  logic [31:0] markers_lost,

  output logic [15:0] flags_clear,
  output logic [4:0]  soft_reset
);

  logic [31:0] status;
  logic        system_seen;
  logic        sample_seen;
  logic        access;

  sync_bit system_sync (.clk(clk), .d(system_lock), .q(system_seen));
  sync_bit sample_sync (.clk(clk), .d(sample_lock), .q(sample_seen));

  always_comb begin
    status = '0;
    status[CLOCKS_STATUS_SYSTEM_LOCK_LSB]   = system_seen;
    status[CLOCKS_STATUS_SAMPLE_LOCK_LSB]   = sample_seen;
    status[CLOCKS_STATUS_PROC_GOOD_LSB]     = proc_good;
    status[CLOCKS_STATUS_CAP_L_GOOD_LSB]    = cap_l_good;
    status[CLOCKS_STATUS_CAP_R_GOOD_LSB]    = cap_r_good;
    status[CLOCKS_STATUS_STABLE_LSB]        = stable;
    status[CLOCKS_STATUS_CAPTURE_READY_LSB] = capture_ready;
    status[CLOCKS_STATUS_RUNNING_LSB]       = running;
    status[CLOCKS_STATUS_STATE_LSB +: CLOCKS_STATUS_STATE_WIDTH] = state;
  end

  assign access   = pg_valid && !pg_ready;
  assign pg_error = 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      pg_ready    <= 1'b0;
      pg_rdata    <= '0;
      flags_clear <= '0;
      soft_reset  <= CLOCKS_SOFT_RESET_RESET[4:0];
    end else begin
      pg_ready    <= access;
      pg_rdata    <= '0;
      flags_clear <= '0;

      if (access) begin
        case (pg_addr)
          CLOCKS_STATUS:       pg_rdata <= status;
          CLOCKS_LOSS_FLAGS:   pg_rdata <= 32'(loss_flags);
          CLOCKS_LOSS_COUNT:   pg_rdata <= loss_count;
          CLOCKS_LAST_CAUSE:   pg_rdata <= 32'(last_cause);
          CLOCKS_SOFT_RESET:   pg_rdata <= 32'(soft_reset);
          CLOCKS_PROC_COUNT:   pg_rdata <= 32'(proc_count);
          CLOCKS_CAP_L_COUNT:  pg_rdata <= 32'(cap_l_count);
          CLOCKS_CAP_R_COUNT:  pg_rdata <= 32'(cap_r_count);
          CLOCKS_EPOCH:        pg_rdata <= epoch;
          CLOCKS_MARKERS_LOST: pg_rdata <= markers_lost;
          default:             pg_rdata <= '0;
        endcase

        if (pg_write) begin
          if (pg_addr == CLOCKS_LOSS_FLAGS)
            flags_clear <= pg_wdata[15:0];
          if (pg_addr == CLOCKS_SOFT_RESET)
            soft_reset <= pg_wdata[4:0];
        end
      end
    end

endmodule
