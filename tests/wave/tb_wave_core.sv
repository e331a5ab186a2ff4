`timescale 1ns / 1ps

module tb_wave_core;

  // clocks, sys_clk slightly off 100 MHz so the phases drift
  logic proc_clk = 1'b0;
  logic sys_clk = 1'b0;
  logic proc_clock_on = 1'b1;

  always #6.25 if (proc_clock_on) proc_clk = !proc_clk;
  initial begin
    #3.1;
    forever #4.999 sys_clk = !sys_clk;
  end

  logic         proc_rst = 1'b1;
  logic         sys_rst = 1'b1;
  logic         run = 1'b0;
  logic [223:0] samples = '0;
  logic [47:0]  timestamp = '0;
  logic         armed_proc = 1'b0;
  logic [15:0]  crossing;
  logic [15:0]  above;

  logic         vpg_valid = 1'b0;
  logic         vpg_write = 1'b0;
  logic [13:0]  vpg_addr = '0;
  logic [31:0]  vpg_wdata = '0;
  logic [3:0]   vpg_tag = '0;
  logic         vpg_ready;
  logic         vpg_error;
  logic [31:0]  vpg_rdata;
  logic [3:0]   vpg_answer_tag;
  logic         abort = 1'b0;

  logic         prod_req;
  logic [23:0]  prod_req_words;
  logic         prod_grant;
  logic         prod_refuse;
  logic         prod_valid;
  logic [31:0]  prod_data;
  logic         prod_ready;
  logic         prod_abort;

  logic         variant_req;
  logic [23:0]  variant_req_words;
  logic         variant_grant;
  logic         variant_refuse;
  logic         variant_valid;
  logic [31:0]  variant_data;
  logic         variant_ready;
  logic         variant_abort;

  variant_core #(.VARIANT(0)) dut (
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .run            (run),
    .samples        (samples),
    .timestamp_l    (timestamp),
    .timestamp_r    (timestamp),
    .armed_proc     (armed_proc),
    .crossing       (crossing),
    .above          (above),
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .vpg_valid      (vpg_valid),
    .vpg_write      (vpg_write),
    .vpg_addr       (vpg_addr),
    .vpg_wdata      (vpg_wdata),
    .vpg_tag        (vpg_tag),
    .vpg_ready      (vpg_ready),
    .vpg_error      (vpg_error),
    .vpg_rdata      (vpg_rdata),
    .vpg_answer_tag (vpg_answer_tag),
    .armed_sys      (armed_proc),
    .abort          (abort),
    .prod_req       (variant_req),
    .prod_req_words (variant_req_words),
    .prod_grant     (variant_grant),
    .prod_refuse    (variant_refuse),
    .prod_valid     (variant_valid),
    .prod_data      (variant_data),
    .prod_ready     (variant_ready),
    .prod_abort     (variant_abort),
    .ident_variant  (),
    .ident_golden   (),
    .ident_build    ()
  );

  // the shell's end of the producer port, as in the top level
  producer_boundary boundary (
    .clk               (sys_clk),
    .rst               (sys_rst),
    .variant_req       (variant_req),
    .variant_req_words (variant_req_words),
    .variant_grant     (variant_grant),
    .variant_refuse    (variant_refuse),
    .variant_valid     (variant_valid),
    .variant_data      (variant_data),
    .variant_ready     (variant_ready),
    .variant_abort     (variant_abort),
    .prod_req          (prod_req),
    .prod_req_words    (prod_req_words),
    .prod_grant        (prod_grant),
    .prod_refuse       (prod_refuse),
    .prod_valid        (prod_valid),
    .prod_data         (prod_data),
    .prod_ready        (prod_ready),
    .prod_abort        (prod_abort)
  );

  // the sink holds its grants while the playback is below hold_until
  int     errors = 0;
  int     sink_errors;
  int     requests;
  int     granted;
  int     refusals;
  int     aborts;
  longint last_activity;
  int     play_index = -1;
  int     hold_until = -1;

  producer_sink sink (
    .clk            (sys_clk),
    .rst            (sys_rst),
    .prod_req       (prod_req),
    .prod_req_words (prod_req_words),
    .prod_grant     (prod_grant),
    .prod_refuse    (prod_refuse),
    .prod_valid     (prod_valid),
    .prod_data      (prod_data),
    .prod_ready     (prod_ready),
    .prod_abort     (prod_abort),
    .hold           (hold_until >= 0),
    .errors         (sink_errors),
    .requests       (requests),
    .granted        (granted),
    .refusals       (refusals),
    .aborts         (aborts),
    .last_activity  (last_activity)
  );

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %s", what);
  endfunction

  // Each group of four channels sees one timestamp, and its settings copies
  // load in the same cycle.
  for (genvar g = 0; g < 4; g++) begin : group_check
    always @(posedge proc_clk) begin
      for (int k = 1; k < 4; k++) begin
        if (dut.waveform.core.channel_loaded[4*g+k] != dut.waveform.core.channel_loaded[4*g])
          fault($sformatf("channel %0d loaded %b, channel %0d loaded %b", 4*g+k,
                          dut.waveform.core.channel_loaded[4*g+k], 4*g, dut.waveform.core.channel_loaded[4*g]));
      end
      if (dut.waveform.core.channel[4*g+1].timestamp_c != dut.waveform.core.channel[4*g].timestamp_c
          || dut.waveform.core.channel[4*g+2].timestamp_c != dut.waveform.core.channel[4*g].timestamp_c
          || dut.waveform.core.channel[4*g+3].timestamp_c != dut.waveform.core.channel[4*g].timestamp_c)
        fault($sformatf("timestamps of group %0d differ: %h %h %h %h", g,
                        dut.waveform.core.channel[4*g].timestamp_c, dut.waveform.core.channel[4*g+1].timestamp_c,
                        dut.waveform.core.channel[4*g+2].timestamp_c, dut.waveform.core.channel[4*g+3].timestamp_c));
    end
  end

  // Every access gets exactly one answer. The page still sees vpg_valid in
  // the cycle of its answer, and a page that took that for a new access would
  // answer again after vpg_valid fell.
  int answers = 0;
  int accesses = 0;

  always @(posedge sys_clk)
    if (!sys_rst && vpg_ready)
      answers++;

  task automatic check_answers;
    if (answers != accesses)
      fault($sformatf("%0d answers to %0d accesses", answers, accesses));
    answers = accesses;
  endtask

  // register port
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] answer, output logic failed);
    int cycles = 0;
    @(posedge sys_clk);
    check_answers();
    vpg_valid <= 1'b1;
    vpg_write <= write;
    vpg_addr  <= address[15:2];
    vpg_wdata <= data;
    vpg_tag   <= vpg_tag + 1'b1;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!vpg_ready && cycles < 5000);
    answer = vpg_rdata;
    failed = vpg_error;
    if (!vpg_ready) fault($sformatf("no answer to an access of 0x%04x", address));
    if (vpg_ready && vpg_answer_tag != vpg_tag)
      fault($sformatf("answer with tag %0d to an access of 0x%04x with tag %0d", vpg_answer_tag, address, vpg_tag));
    accesses++;
    vpg_valid <= 1'b0;
    vpg_write <= 1'b0;
  endtask

  // playback of one run
  localparam int MAX_SAMPLES = 262144;

  logic [223:0] bus [MAX_SAMPLES];
  logic [35:0]  lanes [MAX_SAMPLES];
  int           latency = 6;
  int           cross_checked = 0;
  int           cross_seen = 0;

  task automatic play(input string directory, input int count, input int arm, input logic [47:0] base,
                      input int reset_at);
    if (count > MAX_SAMPLES) fault($sformatf("a run of %0d samples is longer than %0d", count, MAX_SAMPLES));
    $readmemh({directory, "/samples.hex"}, bus);
    $readmemh({directory, "/discriminator.hex"}, lanes);
    // A sample enters one cycle after its run, armed and timestamp values,
    // because it lands in the discriminator's input register.
    for (int k = 0; k < count + latency + 3; k++) begin
      @(negedge proc_clk);
      if (k >= latency + 1 && k - latency - 1 < count) begin
        int n = k - latency - 1;
        cross_checked++;
        if (crossing != 0) cross_seen++;
        if (crossing != lanes[n][15:0] || above != lanes[n][31:16])
          fault($sformatf("sample %0d: cross %04x above %04x, model %04x %04x", n, crossing, above,
                          lanes[n][15:0], lanes[n][31:16]));
      end
      play_index = k;
      if (hold_until >= 0 && k >= hold_until) hold_until = -1;
      if (k == reset_at) begin
        // the processing domain is reset in mid-traffic and the run ends with it
        run = 1'b0;
        armed_proc = 1'b0;
        samples = '0;
        proc_rst = 1'b1;
        repeat (20) @(negedge proc_clk);
        proc_rst = 1'b0;
        break;
      end
      run        = k < count;
      samples    = k >= 1 && k <= count ? bus[k-1] : '0;
      armed_proc = k < count && k >= arm;
      timestamp  = base + 48'(k - arm);
    end
    play_index = -1;
  endtask

  // training pattern and misaligned words with run low, nothing may come out
  task automatic train(input int count);
    logic [31:0] random = 32'h1234567;
    for (int k = 0; k < count; k++) begin
      @(negedge proc_clk);
      if (crossing != 0 || above != 0) fault($sformatf("cross %04x above %04x with run low", crossing, above));
      run = 1'b0;
      armed_proc = 1'b0;
      for (int c = 0; c < 16; c++) begin
        random = random ^ (random << 13);
        random = random ^ (random >> 17);
        random = random ^ (random << 5);
        samples[14*c +: 14] = k % 3 == 0 ? 14'h2ca6 : random[13:0];
      end
    end
    samples = '0;
  endtask

  task automatic wait_idle(input int quiet_cycles, input int limit);
    int waited = 0;
    do begin
      @(posedge sys_clk);
      waited++;
    end while ((sink.cycle - last_activity < quiet_cycles || prod_req) && waited < limit);
    if (waited >= limit) fault("the producer port did not go idle");
  endtask

  initial begin
    string script_path, log_path, command, text;
    int script;
    int value, count, arm;
    logic [47:0] base;
    logic [31:0] address, data, answer;
    logic failed;

    if (!$value$plusargs("script=%s", script_path)) script_path = "script.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "received.txt";
    script = $fopen(script_path, "r");
    if (script == 0) begin
      $display("ERROR cannot open %s", script_path);
      $finish;
    end
    sink.open_log(log_path);

    repeat (5) @(posedge sys_clk);
    sys_rst = 1'b0;
    repeat (5) @(posedge proc_clk);
    proc_rst = 1'b0;
    repeat (50) @(posedge sys_clk);

    while ($fscanf(script, "%s", command) == 1) begin
      if (command == "write") begin
        void'($fscanf(script, "%h %h", address, data));
        access(1'b1, address[15:0], data, answer, failed);
        if (failed) fault($sformatf("write of 0x%04x failed", address));
      end else if (command == "read") begin
        void'($fscanf(script, "%h %h", address, data));
        access(1'b0, address[15:0], 32'd0, answer, failed);
        if (failed || answer !== data)
          fault($sformatf("read of 0x%04x gave 0x%08x%s, expected 0x%08x", address, answer,
                          failed ? " with an error" : "", data));
      end else if (command == "read_error") begin
        void'($fscanf(script, "%h", address));
        access(1'b0, address[15:0], 32'd0, answer, failed);
        if (!failed) fault($sformatf("read of 0x%04x ended without an error", address));
      end else if (command == "wait") begin
        void'($fscanf(script, "%d", value));
        repeat (value) @(posedge sys_clk);
      end else if (command == "play") begin
        void'($fscanf(script, "%s %d %d %h %d", text, count, arm, base, value));
        play(text, count, arm, base, value);
      end else if (command == "idle") begin
        void'($fscanf(script, "%d", value));
        wait_idle(2000, value);
      end else if (command == "proc_reset") begin
        void'($fscanf(script, "%d", value));
        @(negedge proc_clk);
        proc_rst = 1'b1;
        repeat (value) @(negedge proc_clk);
        proc_rst = 1'b0;
      end else if (command == "train") begin
        void'($fscanf(script, "%d", value));
        train(value);
      end else if (command == "refuse") begin
        void'($fscanf(script, "%d", value));
        sink.refuse(value);
      end else if (command == "ready") begin
        void'($fscanf(script, "%d", value));
        sink.ready_percent = value;
      end else if (command == "hold") begin
        void'($fscanf(script, "%d", value));
        hold_until = value;
      end else if (command == "mark") begin
        void'($fscanf(script, "%s", text));
        $fdisplay(sink.log_file, "mark %s %0t", text, $realtime);
      end else begin
        fault($sformatf("unknown command %s", command));
        break;
      end
    end

    $fclose(sink.log_file);
    $display("requests %0d, granted %0d, refused %0d, aborted %0d, samples with a cross %0d of %0d",
             requests, granted, refusals, aborts, cross_seen, cross_checked);
    if (cross_checked == 0 && !$test$plusargs("registers_only")) fault("no sample was played");
    repeat (2) @(posedge sys_clk);
    check_answers();
    if (errors == 0 && sink_errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors, %0d producer port errors", errors, sink_errors);
    $finish;
  end

endmodule
