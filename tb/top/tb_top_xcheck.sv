`timescale 1ns / 1ps

// The top-level testbench in four-state simulation. Every output pin and every
// handshake between the units of the top level must be 0 or 1 from 1 us after
// the system reset ends until the script is done.
module tb_top_xcheck #(
  parameter int VARIANT = 0
);

  tb_top #(.VARIANT(VARIANT)) bench ();

  localparam int PINS = 47;
  localparam int SIGNALS = 114;

  wire [SIGNALS-1:0] controls = {
    bench.adc_sclk, bench.adc_sdio, bench.adc_a_csb, bench.adc_b_csb, bench.adc_pdwn, bench.sdram_clk,
    bench.sdram_cke, bench.sdram_ras_n, bench.sdram_cas_n, bench.sdram_we_n, bench.sdram_ba[1],
    bench.sdram_ba[0], bench.sdram_a[12], bench.sdram_a[11], bench.sdram_a[10], bench.sdram_a[9],
    bench.sdram_a[8], bench.sdram_a[7], bench.sdram_a[6], bench.sdram_a[5], bench.sdram_a[4],
    bench.sdram_a[3], bench.sdram_a[2], bench.sdram_a[1], bench.sdram_a[0], bench.sdram_dqm[3],
    bench.sdram_dqm[2], bench.sdram_dqm[1], bench.sdram_dqm[0], bench.eth_txc, bench.eth_tx_ctl,
    bench.eth_txd[3], bench.eth_txd[2], bench.eth_txd[1], bench.eth_txd[0], bench.eth_mdc, bench.eth_mdio,
    bench.eth_rst_n, bench.flash_cs_n, bench.flash_mosi, bench.flash_wp_n, bench.trig_out, bench.reboot_n,
    bench.led[3], bench.led[2], bench.led[1], bench.led[0],
    bench.dut.rb_valid, bench.dut.rb_ready, bench.dut.net_valid, bench.dut.buffer_valid,
    bench.dut.pg_valid[5], bench.dut.pg_valid[4], bench.dut.pg_valid[3], bench.dut.pg_valid[2],
    bench.dut.pg_valid[1], bench.dut.pg_valid[0], bench.dut.net_ready, bench.dut.buffer_ready,
    bench.dut.pg_ready[5], bench.dut.pg_ready[4], bench.dut.pg_ready[3], bench.dut.pg_ready[2],
    bench.dut.pg_ready[1], bench.dut.pg_ready[0], bench.dut.req_valid[5], bench.dut.ans_ready[5],
    bench.dut.side_valid_l, bench.dut.side_ready_l, bench.dut.side_valid_r, bench.dut.side_ready_r,
    bench.dut.align_request, bench.dut.align_start_l, bench.dut.align_start_r, bench.dut.aligned_l,
    bench.dut.aligned_r, bench.dut.capture_ready, bench.dut.samples_valid_l, bench.dut.samples_valid_r,
    bench.dut.stream_valid, bench.dut.stream_ready, bench.dut.cmd_valid, bench.dut.cmd_ready,
    bench.dut.wr_req, bench.dut.rd_valid, bench.dut.prod_req[1], bench.dut.prod_req[0],
    bench.dut.prod_grant[1], bench.dut.prod_grant[0], bench.dut.prod_refuse[1], bench.dut.prod_refuse[0],
    bench.dut.prod_valid[1], bench.dut.prod_valid[0], bench.dut.prod_ready[1], bench.dut.prod_ready[0],
    bench.dut.prod_abort[1], bench.dut.prod_abort[0], bench.dut.variant_req, bench.dut.variant_grant,
    bench.dut.variant_refuse, bench.dut.variant_valid, bench.dut.variant_ready, bench.dut.variant_abort,
    bench.dut.marker_request, bench.dut.marker_done, bench.dut.response_done, bench.dut.unit_reset,
    bench.dut.reboot, bench.dut.arm, bench.dut.armed, bench.dut.run, bench.dut.running,
    bench.dut.sdram_init_done, bench.dut.refresh_strobe
  };

  string names [SIGNALS];

  initial begin
    names = '{
    "adc_sclk", "adc_sdio", "adc_a_csb", "adc_b_csb", "adc_pdwn", "sdram_clk", "sdram_cke", "sdram_ras_n",
    "sdram_cas_n", "sdram_we_n", "sdram_ba[1]", "sdram_ba[0]", "sdram_a[12]", "sdram_a[11]", "sdram_a[10]",
    "sdram_a[9]", "sdram_a[8]", "sdram_a[7]", "sdram_a[6]", "sdram_a[5]", "sdram_a[4]", "sdram_a[3]",
    "sdram_a[2]", "sdram_a[1]", "sdram_a[0]", "sdram_dqm[3]", "sdram_dqm[2]", "sdram_dqm[1]", "sdram_dqm[0]",
    "eth_txc", "eth_tx_ctl", "eth_txd[3]", "eth_txd[2]", "eth_txd[1]", "eth_txd[0]", "eth_mdc", "eth_mdio",
    "eth_rst_n", "flash_cs_n", "flash_mosi", "flash_wp_n", "trig_out", "reboot_n", "led[3]", "led[2]",
    "led[1]", "led[0]", "rb_valid", "rb_ready", "net_valid", "buffer_valid", "pg_valid[5]", "pg_valid[4]",
    "pg_valid[3]", "pg_valid[2]", "pg_valid[1]", "pg_valid[0]", "net_ready", "buffer_ready", "pg_ready[5]",
    "pg_ready[4]", "pg_ready[3]", "pg_ready[2]", "pg_ready[1]", "pg_ready[0]", "vpg_valid", "vpg_ready",
    "side_valid_l", "side_ready_l", "side_valid_r", "side_ready_r", "align_request", "align_start_l",
    "align_start_r", "aligned_l", "aligned_r", "capture_ready", "samples_valid_l", "samples_valid_r",
    "stream_valid", "stream_ready", "cmd_valid", "cmd_ready", "wr_req", "rd_valid", "prod_req[1]",
    "prod_req[0]", "prod_grant[1]", "prod_grant[0]", "prod_refuse[1]", "prod_refuse[0]", "prod_valid[1]",
    "prod_valid[0]", "prod_ready[1]", "prod_ready[0]", "prod_abort[1]", "prod_abort[0]", "variant_req",
    "variant_grant", "variant_refuse", "variant_valid", "variant_ready", "variant_abort", "marker_request",
    "marker_done", "response_done", "unit_reset", "reboot", "arm", "armed", "run", "running",
    "sdram_init_done", "refresh_strobe"
    };
  end

  int      unknown = 0;
  bit      checking = 1'b0;
  realtime release_ns = 0.0;

  initial begin
    wait (bench.dut.system_lock === 1'b1);
    wait (bench.dut.sys_rst === 1'b0);
    release_ns = $realtime;
    #1000;
    checking = 1'b1;
    $display("xcheck from %0.0f ns", $realtime);
  end

  // Sampled every nanosecond rather than on every change, because the logic between registers
  // of one edge can show an unknown value for zero time while the updates of that edge settle.
  // Every unknown level that lasts 1 ns is reported.
  always #1.0
    if (checking && ^controls === 1'bx)
      for (int i = 0; i < SIGNALS; i++)
        if (controls[SIGNALS - 1 - i] !== 1'b0 && controls[SIGNALS - 1 - i] !== 1'b1) begin
          if (unknown < 400) $display("unknown %s %b %0.0f", names[i], controls[SIGNALS - 1 - i], $realtime);
          unknown++;
        end

  // a run that never leaves reset checks nothing
  final begin
    if (!checking) $display("ERROR xcheck: the system reset never ended");
    $display("xcheck %0d signals, %0d unknown values, reset released at %0.0f ns", SIGNALS, unknown, release_ns);
  end

endmodule
