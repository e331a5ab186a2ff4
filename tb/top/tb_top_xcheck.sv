`timescale 1ns / 1ps

// Four-state run: every unknown level of a control output of snowpack_top from 1 us
// after the system PLL locks is listed. Converter and network inputs stay idle.
module tb_top_xcheck #(
  parameter int VARIANT = 0,
  parameter int RUN_NS = 40000
);

  logic clk25 = 1'b0;
  logic clk_sample = 1'b0;
  logic eth_rxc = 1'b0;

  always #20.0 clk25 = !clk25;
  always #6.25 clk_sample = !clk_sample;
  always #4.0 eth_rxc = !eth_rxc;

  wire        adc_sdio, eth_mdio;
  wire [31:0] sdram_dq;
  wire        adc_sclk, adc_a_csb, adc_b_csb, adc_pdwn;
  wire        sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  wire [3:0]  eth_txd;
  wire        flash_cs_n, flash_mosi, flash_wp_n;
  wire        trig_out, reboot_n;
  wire [3:0]  led;

  pullup (adc_sdio);
  pullup (eth_mdio);
  pullup (reboot_n);

  snowpack_top #(.VARIANT(VARIANT), .STABLE_CYCLES(2000)) dut (
    .clk_sample (clk_sample), .clk25 (clk25),
    .adc_a_dco (1'b0), .adc_a_fco (1'b0), .adc_a_data (16'h0000),
    .adc_b_dco (1'b0), .adc_b_fco (1'b0), .adc_b_data (16'h0000),
    .adc_sclk (adc_sclk), .adc_sdio (adc_sdio), .adc_a_csb (adc_a_csb), .adc_b_csb (adc_b_csb),
    .adc_pdwn (adc_pdwn),
    .sdram_clk (sdram_clk), .sdram_cke (sdram_cke), .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n),
    .sdram_we_n (sdram_we_n), .sdram_ba (sdram_ba), .sdram_a (sdram_a), .sdram_dqm (sdram_dqm),
    .sdram_dq (sdram_dq),
    .eth_rxc (eth_rxc), .eth_rx_ctl (1'b0), .eth_rxd (4'h0), .eth_txc (eth_txc),
    .eth_tx_ctl (eth_tx_ctl), .eth_txd (eth_txd), .eth_mdc (eth_mdc), .eth_mdio (eth_mdio),
    .eth_rst_n (eth_rst_n),
    .flash_cs_n (flash_cs_n), .flash_mosi (flash_mosi), .flash_miso (1'b0), .flash_wp_n (flash_wp_n),
    .trig_out (trig_out), .reboot_n (reboot_n), .led (led)
  );

  // control outputs; data lanes such as sdram_dq may float
  wire [39:0] controls = {adc_sclk, adc_a_csb, adc_b_csb, adc_pdwn,
                          sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                          sdram_dqm, eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n,
                          flash_cs_n, flash_mosi, flash_wp_n, trig_out};

  string names [40];

  initial begin
    names = '{"adc_sclk", "adc_a_csb", "adc_b_csb", "adc_pdwn", "sdram_clk", "sdram_cke",
      "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba[1]", "sdram_ba[0]", "sdram_a[12]", "sdram_a[11]",
      "sdram_a[10]", "sdram_a[9]", "sdram_a[8]", "sdram_a[7]", "sdram_a[6]", "sdram_a[5]", "sdram_a[4]",
      "sdram_a[3]", "sdram_a[2]", "sdram_a[1]", "sdram_a[0]", "sdram_dqm[3]", "sdram_dqm[2]", "sdram_dqm[1]",
      "sdram_dqm[0]", "eth_txc", "eth_tx_ctl", "eth_txd[3]", "eth_txd[2]", "eth_txd[1]", "eth_txd[0]",
      "eth_mdc", "eth_rst_n", "flash_cs_n", "flash_mosi", "flash_wp_n", "trig_out"};
  end

  int  unknown = 0;
  bit  checking = 1'b0;
  real release_ns = 0.0;

  // the system reset ends a few cycles after the PLL locks
  initial begin
    wait (dut.clocks.system_lock === 1'b1);
    release_ns = $realtime;
    #1000;
    checking = 1'b1;
    $display("checking from %0t", $realtime);
  end

  always @(controls or reboot_n or led or checking) begin
    if (checking) begin
      for (int i = 0; i < 40; i++)
        if (controls[39 - i] !== 1'b0 && controls[39 - i] !== 1'b1) begin
          if (unknown < 400) $display("unknown %s %b %0t", names[i], controls[39 - i], $realtime);
          unknown++;
        end
      if (reboot_n !== 1'b1) begin
        $display("unknown reboot_n %b %0t", reboot_n, $realtime);
        unknown++;
      end
      for (int i = 0; i < 4; i++)
        if (led[i] !== 1'b0 && led[i] !== 1'b1) begin
          $display("unknown led[%0d] %b %0t", i, led[i], $realtime);
          unknown++;
        end
    end
  end

  initial begin
    #(RUN_NS);
    for (int i = 0; i < 40; i++)
      if (controls[39 - i] !== 1'b0 && controls[39 - i] !== 1'b1)
        $display("unknown %s %b end", names[i], controls[39 - i]);
    if (!checking) $display("ERROR xcheck: the system PLL never locked");
    else $display("TEST PASSED after %0t, checked from %0.0f ns, %0d unknown values", $realtime,
                  release_ns + 1000.0, unknown);
    $finish;
  end

endmodule
