`timescale 1ns / 1ps

// Top-level testbench. It drives snowpack_top through its pins only and runs the
// command script that the Python test writes; responses, stream packets, trigger-out
// edges and reboot pulses go to files that the test decodes and compares.
module tb_top #(
  parameter int VARIANT = 0,
  parameter int STABLE_CYCLES = 2000,
  parameter int FILE_SAMPLES = 32768,
  parameter int STIMULUS_MAX = 16384,
  parameter int JITTER_PS = 0
);

  // clock sources, each with its own offset in ppm
  real  osc_ppm = 0.0;
  real  osc_drift = 0.0;
  real  sample_ppm = 0.0;
  real  phy_ppm = 0.0;
  real  phase_a = 1.0;
  real  phase_b = 4.0;
  bit   sample_run = 1'b1;
  bit   osc_run = 1'b1;
  logic clk25 = 1'b0;
  logic clk_sample = 1'b0;
  logic adc_a_clock = 1'b0;
  logic adc_b_clock = 1'b0;

  initial begin
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("osc_drift=%f", osc_drift));
    void'($value$plusargs("sample_ppm=%f", sample_ppm));
    void'($value$plusargs("phy_ppm=%f", phy_ppm));
    void'($value$plusargs("phase_a=%f", phase_a));
    void'($value$plusargs("phase_b=%f", phase_b));
  end

  // the oscillator drifts by osc_drift ppm per millisecond
  initial begin
    #0.3;
    forever #(20.0 * (1.0 + (osc_ppm + osc_drift * $realtime / 1.0e6) * 1.0e-6)) clk25 = osc_run ? !clk25 : 1'b0;
  end

  initial begin
    #1.1;
    forever begin
      #(6.25 * (1.0 + sample_ppm * 1.0e-6));
      clk_sample = sample_run ? !clk_sample : 1'b0;
    end
  end

  always @(clk_sample) adc_a_clock <= #(phase_a) clk_sample;
  always @(clk_sample) adc_b_clock <= #(phase_b) clk_sample;

  // device
  wire        adc_a_dco, adc_a_fco, adc_b_dco, adc_b_fco;
  wire [15:0] adc_a_data, adc_b_data;
  wire        adc_sclk, adc_a_csb, adc_b_csb, adc_pdwn;
  wire        adc_sdio;
  wire        sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  wire [3:0]  eth_rxd, eth_txd;
  wire        eth_mdio;
  wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n;
  wire        trig_out;
  wire        reboot_n;
  wire [3:0]  led;

  pullup (adc_sdio);
  pullup (eth_mdio);
  pullup (reboot_n);

  // a synthesized netlist has its parameters fixed
`ifdef NETLIST
  `define TOP_PARAMETERS
`else
  `define TOP_PARAMETERS #(.VARIANT(VARIANT), .BUILD_ID(32'h600D_B11D), .STABLE_CYCLES(STABLE_CYCLES))
`endif

  snowpack_top `TOP_PARAMETERS dut (
    .clk_sample (clk_sample), .clk25 (clk25),
    .adc_a_dco (adc_a_dco), .adc_a_fco (adc_a_fco), .adc_a_data (adc_a_data),
    .adc_b_dco (adc_b_dco), .adc_b_fco (adc_b_fco), .adc_b_data (adc_b_data),
    .adc_sclk (adc_sclk), .adc_sdio (adc_sdio), .adc_a_csb (adc_a_csb), .adc_b_csb (adc_b_csb),
    .adc_pdwn (adc_pdwn),
    .sdram_clk (sdram_clk), .sdram_cke (sdram_cke), .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n),
    .sdram_we_n (sdram_we_n), .sdram_ba (sdram_ba), .sdram_a (sdram_a), .sdram_dqm (sdram_dqm),
    .sdram_dq (sdram_dq),
    .eth_rxc (eth_rxc), .eth_rx_ctl (eth_rx_ctl), .eth_rxd (eth_rxd), .eth_txc (eth_txc),
    .eth_tx_ctl (eth_tx_ctl), .eth_txd (eth_txd), .eth_mdc (eth_mdc), .eth_mdio (eth_mdio),
    .eth_rst_n (eth_rst_n),
    .flash_cs_n (flash_cs_n), .flash_mosi (flash_mosi), .flash_miso (flash_miso), .flash_wp_n (flash_wp_n),
    .trig_out (trig_out), .reboot_n (reboot_n), .led (led)
  );

  // converters, sample files in the run folder
`ifndef NO_ADC
  adc_model #(.NAME("adc_a"), .FILE_SAMPLES(FILE_SAMPLES), .JITTER_PS(JITTER_PS), .SEED(11)) adc_left (
    .clk_sample (adc_a_clock), .pdwn (adc_pdwn), .sclk (adc_sclk), .csb (adc_a_csb), .sdio (adc_sdio),
    .dco (adc_a_dco), .fco (adc_a_fco), .lanes (adc_a_data)
  );

  adc_model #(.NAME("adc_b"), .FILE_SAMPLES(FILE_SAMPLES), .JITTER_PS(JITTER_PS), .SEED(23)) adc_right (
    .clk_sample (adc_b_clock), .pdwn (adc_pdwn), .sclk (adc_sclk), .csb (adc_b_csb), .sdio (adc_sdio),
    .dco (adc_b_dco), .fco (adc_b_fco), .lanes (adc_b_data)
  );
`endif

  // latest read data of the timing budget: clock pin 2.8 ns, board 0.2 ns each way, input 0.9 ns
  int sdram_errors;
  int sdram_refreshes;
  int sdram_reinitializations;
  int sdram_written;
  int sdram_read;
  int sdram_unwritten;

  sdram_model #(.DQ_DELAY_NS(4.1), .RESET_EXCEPTION(1)) memory (
    .clk (sdram_clk), .cke (sdram_cke), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n), .we_n (sdram_we_n),
    .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm), .dq (sdram_dq),
    .errors (sdram_errors), .refreshes (sdram_refreshes), .reinitializations (sdram_reinitializations),
    .words_written (sdram_written), .words_read (sdram_read), .unwritten_reads (sdram_unwritten)
  );

  rgmii_host host (
    .rxc (eth_rxc), .rx_ctl (eth_rx_ctl), .rxd (eth_rxd), .txc (eth_txc), .tx_ctl (eth_tx_ctl),
    .txd (eth_txd), .phy_rst_n (eth_rst_n)
  );

  mdio_phy phy_management (.mdc (eth_mdc), .mdio (eth_mdio));

  // flash clock through the USRMCLK model
  wire programn = reboot_n !== 1'b0;
  wire flash_clock;

`ifdef NETLIST
  assign flash_clock = 1'b0;
`else
  assign flash_clock = dut.flash_window.configuration_clock.MCLK;
`endif

  flash_model flash (
    .clk (flash_clock), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso), .wp_n (flash_wp_n),
    .programn (programn)
  );

  // output files
  int log_file;
  int failures = 0;

  initial begin
    log_file = $fopen("top.log", "w");
    host.log_file = log_file;
    host.stream_file = $fopen("stream.txt", "w");
    flash.log_file = log_file;
    phy_management.log_file = log_file;
  end

  // trigger-out and the sample edges of each converter; unknown levels are left to the four-state check
  always @(trig_out)
    if (trig_out === 1'b0 || trig_out === 1'b1) $fdisplay(log_file, "trig %0d %0d %0d %0d %0d %0d", trig_out, longint'($realtime * 1000.0), adc_left.edges,
              longint'(adc_left.edge_time[(adc_left.edges - 1) % 4096] * 1000.0), adc_right.edges,
              longint'(adc_right.edge_time[(adc_right.edges - 1) % 4096] * 1000.0));

  always @(reboot_n) $fdisplay(log_file, "programn %b %0d", reboot_n, longint'($realtime * 1000.0));

  always @(eth_rst_n) $fdisplay(log_file, "phy_reset %0d %0d", eth_rst_n, longint'($realtime));

  // constant baselines until the stimulus arrives; the rings are filled here because
  // the converter model does not expand the channel number in its file name
  logic [13:0] baselines [16];

  initial begin
    $readmemh("baselines.hex", baselines);
    for (int c = 0; c < 8; c++)
      for (int n = 0; n < FILE_SAMPLES; n++) begin
        adc_left.file_samples[c][n] = baselines[c];
        adc_right.file_samples[c][n] = baselines[8 + c];
      end
    adc_left.from_file = 1'b1;
    adc_right.from_file = 1'b1;
  end

  // stimulus, copied into both converters ahead of their sample counts
  logic [111:0] stimulus_a [STIMULUS_MAX];
  logic [111:0] stimulus_b [STIMULUS_MAX];
  int           stimulus_count = 0;

  initial begin
    if ($value$plusargs("stimulus=%d", stimulus_count)) begin
      $readmemh("stimulus_a.hex", stimulus_a, 0, stimulus_count - 1);
      $readmemh("stimulus_b.hex", stimulus_b, 0, stimulus_count - 1);
    end
  end

  // the ring goes back to the baseline once the stimulus has left both converters
  bit                 restore_pending = 1'b0;
  longint             restore_a;
  longint             restore_b;
  logic signed [13:0] restore_baseline_a [8];
  logic signed [13:0] restore_baseline_b [8];

  always @(posedge adc_a_clock) begin
    if (restore_pending && adc_left.edges > restore_a + stimulus_count + 64
        && adc_right.edges > restore_b + stimulus_count + 64) begin
      for (int k = 0; k < stimulus_count; k++)
        for (int c = 0; c < 8; c++) begin
          adc_left.file_samples[c][int'((restore_a + k) % FILE_SAMPLES)] = restore_baseline_a[c];
          adc_right.file_samples[c][int'((restore_b + k) % FILE_SAMPLES)] = restore_baseline_b[c];
        end
      restore_pending = 1'b0;
    end
  end

  task automatic inject(input string tag, input longint margin);
    longint start_a = adc_left.edges + margin;
    longint start_b = adc_right.edges + margin;
    logic signed [13:0] baseline_a [8];
    logic signed [13:0] baseline_b [8];
    if (stimulus_count + margin > FILE_SAMPLES) begin
      $display("ERROR tb: stimulus of %0d samples does not fit the converter ring", stimulus_count);
      failures++;
      return;
    end
    // an earlier stimulus belongs to an epoch that has ended
    if (restore_pending) begin
      for (int k = 0; k < stimulus_count; k++)
        for (int c = 0; c < 8; c++) begin
          adc_left.file_samples[c][int'((restore_a + k) % FILE_SAMPLES)] = restore_baseline_a[c];
          adc_right.file_samples[c][int'((restore_b + k) % FILE_SAMPLES)] = restore_baseline_b[c];
        end
      restore_pending = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      baseline_a[c] = adc_left.file_samples[c][int'(start_a % FILE_SAMPLES)];
      baseline_b[c] = adc_right.file_samples[c][int'(start_b % FILE_SAMPLES)];
    end
    for (int k = 0; k < stimulus_count; k++)
      for (int c = 0; c < 8; c++) begin
        adc_left.file_samples[c][int'((start_a + k) % FILE_SAMPLES)] = stimulus_a[k][14*c +: 14];
        adc_right.file_samples[c][int'((start_b + k) % FILE_SAMPLES)] = stimulus_b[k][14*c +: 14];
      end
    $fdisplay(log_file, "inject %s %0d %0d %0d", tag, start_a, start_b, longint'($realtime));
    restore_a = start_a;
    restore_b = start_b;
    for (int c = 0; c < 8; c++) begin
      restore_baseline_a[c] = baseline_a[c];
      restore_baseline_b[c] = baseline_b[c];
    end
    restore_pending = 1'b1;
  endtask

  // script
  int    script;
  string command;
  string tag;

  function automatic logic [31:0] next_number();
    logic [31:0] value;
    if ($fscanf(script, "%h", value) != 1) begin
      $display("ERROR tb: script line %s %s is short", command, tag);
      failures++;
      return 0;
    end
    return value;
  endfunction

  task automatic poll(input string name, input logic [15:0] port, input logic [15:0] address,
                      input logic [31:0] mask, input logic [31:0] value, input realtime timeout);
    realtime limit = $realtime + timeout;
    int reads = 0;
    forever begin
      host.operations.delete();
      host.operations.push_back({2'b00, 14'd0, address});
      host.request({name, "_poll"}, 0, port, 200000.0);
      reads++;
      if (host.result.size() >= 6 && host.result[3] == 32'h1 && host.result[4] == 32'h0
          && (host.result[5] & mask) == value) begin
        $fdisplay(log_file, "poll %s done %0d %0d %08x", name, longint'($realtime), reads, host.result[5]);
        return;
      end
      if ($realtime > limit) begin
        $display("ERROR tb: poll %s of %04x timed out, last %08x", name, address,
                 host.result.size() >= 6 ? host.result[5] : 32'hx);
        $fdisplay(log_file, "poll %s timeout %0d", name, longint'($realtime));
        failures++;
        return;
      end
      #2000;
    end
  endtask

  // a pause of the sample clock that runs beside the script
  task automatic pause_sample_clock(input logic [31:0] nanoseconds);
    fork
      begin
        sample_run = 1'b0;
        $fdisplay(log_file, "sample_clock 0 %0d", longint'($realtime));
        #(real'(nanoseconds));
        sample_run = 1'b1;
        $fdisplay(log_file, "sample_clock 1 %0d", longint'($realtime));
      end
    join_none
  endtask

  // a stop of the 25 MHz oscillator, which takes the system PLL out of lock
  task automatic pause_oscillator(input logic [31:0] nanoseconds);
    fork
      begin
        osc_run = 1'b0;
        $fdisplay(log_file, "oscillator 0 %0d", longint'($realtime));
        #(real'(nanoseconds));
        osc_run = 1'b1;
        $fdisplay(log_file, "oscillator 1 %0d", longint'($realtime));
      end
    join_none
  endtask

  // The supervisor's loss inputs are held at good, so that a pause stays shorter than
  // its window. The late page answer of the design review needs a window above the bus timeout.
  task automatic hold_monitors(input bit hold);
`ifndef NETLIST
    if (hold) begin
      force dut.recovery.sample_lock = 1'b1;
      force dut.recovery.proc_good = 1'b1;
      force dut.recovery.cap_l_good = 1'b1;
      force dut.recovery.cap_r_good = 1'b1;
      force dut.recovery.frame_error_l = 1'b0;
      force dut.recovery.frame_error_r = 1'b0;
      force dut.recovery.fifo_error_l = 1'b0;
      force dut.recovery.fifo_error_r = 1'b0;
    end else begin
      release dut.recovery.sample_lock;
      release dut.recovery.proc_good;
      release dut.recovery.cap_l_good;
      release dut.recovery.cap_r_good;
      release dut.recovery.frame_error_l;
      release dut.recovery.frame_error_r;
      release dut.recovery.fifo_error_l;
      release dut.recovery.fifo_error_r;
    end
    $fdisplay(log_file, "hold_monitors %0d %0d", hold, longint'($realtime));
`endif
  endtask

  initial begin
    string path;
    logic [31:0] a, b, c, d, e;
    int count;
    if (!$value$plusargs("script=%s", path)) path = "script.txt";
    script = $fopen(path, "r");
    if (script == 0) begin
      $display("ERROR tb: no script %s", path);
      $finish;
    end
    while ($fscanf(script, "%s", command) == 1) begin
      if (command == "#") begin
        void'($fgets(tag, script));
        continue;
      end
      void'($fscanf(script, "%s", tag));
      $fdisplay(log_file, "step %s %s %0d", command, tag, longint'($realtime));
      // an if chain on the command name, because Icarus Verilog runs no case on a string
      if (command == "wait") begin
        a = next_number();
        #(real'(a));
      end else if (command == "open") begin
        a = next_number();
        host.operations.delete();
        host.request(tag, 32'h10, a[15:0], 200000.0);
      end else if (command == "req") begin
        a = next_number();
        b = next_number();
        c = next_number();
        d = next_number();
        host.operations.delete();
        for (int i = 0; i < int'(d); i++) host.operations.push_back(next_number());
        host.request(tag, a, b[15:0], real'(c));
      end else if (command == "keep") begin
        a = next_number();
        d = next_number();
        host.operations.delete();
        for (int i = 0; i < int'(d); i++) host.operations.push_back(next_number());
        host.keep(tag, a[15:0]);
      end else if (command == "send") begin
        host.send_kept(tag);
      end else if (command == "poll") begin
        a = next_number();
        b = next_number();
        c = next_number();
        d = next_number();
        e = next_number();
        poll(tag, a[15:0], b[15:0], c, d, real'(e) * 1000.0);
      end else if (command == "quiet") begin
        realtime limit;
        a = next_number();
        b = next_number();
        limit = $realtime + real'(b) * 1000.0;
        while ($realtime - host.last_stream < real'(a) * 1000.0 && $realtime < limit) #1000;
        if ($realtime >= limit) begin
          $display("ERROR tb: the stream did not go quiet");
          failures++;
        end
      end else if (command == "sample_clock") begin
        a = next_number();
        sample_run = a[0];
        $fdisplay(log_file, "sample_clock %0d %0d", a[0], longint'($realtime));
      end else if (command == "pause") begin
        a = next_number();
        pause_sample_clock(a);
      end else if (command == "until") begin
        a = next_number();
        if (real'(a) * 1000.0 > $realtime) #(real'(a) * 1000.0 - $realtime);
      end else if (command == "osc_pause") begin
        a = next_number();
        pause_oscillator(a);
      end else if (command == "hold_monitors") begin
        a = next_number();
        hold_monitors(a[0]);
      end else if (command == "phase") begin
        a = next_number();
        b = next_number();
        if (a == 0) phase_a = real'(b) / 1000.0;
        else phase_b = real'(b) / 1000.0;
      end else if (command == "gap") begin
        a = next_number();
        host.frame_gap = int'(a);
      end else if (command == "inject") begin
        a = next_number();
        inject(tag, longint'(a));
      end else if (command == "slip") begin
        a = next_number();
        b = next_number();
        c = next_number();
        if (a == 0) adc_left.slip(int'(signed'(b)), int'(signed'(c)));
        else adc_right.slip(int'(signed'(b)), int'(signed'(c)));
        $fdisplay(log_file, "slip %0d %0d %0d %0d", a, int'(signed'(b)), int'(signed'(c)), longint'($realtime));
      end else if (command == "drop") begin
        $fdisplay(log_file, "dropped %0d", host.drop_stale());
      end else if (command == "end") begin
        break;
      end else begin
        $display("ERROR tb: unknown script command %s", command);
        failures++;
      end
    end
    conclude();
  end

  task automatic conclude();
    $fdisplay(log_file, "sdram %0d %0d %0d %0d %0d %0d", sdram_errors, sdram_refreshes, sdram_reinitializations,
              sdram_written, sdram_read, sdram_unwritten);
    $fdisplay(log_file, "host %0d %0d %0d %0d", host.frames_received, host.fcs_errors, host.stream_packets,
              host.errors);
    $fdisplay(log_file, "end %0d", longint'($realtime));
    $fflush(log_file);
    $fflush(host.stream_file);
    if (sdram_errors != 0) $display("ERROR tb: %0d SDRAM timing errors", sdram_errors);
    if (failures + host.errors + sdram_errors + phy_management.errors == 0) $display("TEST PASSED");
    else $display("FAIL tb: %0d failures", failures + host.errors + sdram_errors + phy_management.errors);
    $finish;
  endtask

endmodule
