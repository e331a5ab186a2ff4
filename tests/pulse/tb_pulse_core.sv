`timescale 1ns / 1ps

module tb_pulse_core;

  // clocks, sys_clk slightly off 100 MHz so the phases drift
  logic proc_clk = 1'b0;
  logic sys_clk = 1'b0;

  always #6.25 proc_clk = !proc_clk;
  initial begin
    #3.1;
    forever #4.999 sys_clk = !sys_clk;
  end

  logic         proc_rst = 1'b1;
  logic         sys_rst = 1'b1;
  logic         run = 1'b0;
  logic [223:0] samples = '0;
  logic [47:0]  timestamp_l = '0;
  logic [47:0]  timestamp_r = '0;
  logic         armed_proc = 1'b0;
  wire  [15:0]  crossing;
  wire  [15:0]  above;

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
  logic         drained;

  pulse_core dut (.*);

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

  // register port, one access at a time from the script
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] answer, output logic failed);
    int cycles = 0;
    @(posedge sys_clk);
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
    vpg_valid <= 1'b0;
    vpg_write <= 1'b0;
  endtask

  // playback of one run, in the background while the script goes on
  localparam int MAX_SAMPLES = 262144;

  logic [223:0] bus [MAX_SAMPLES];
  logic [35:0]  lanes [MAX_SAMPLES];
  int           latency = 6;
  int           cross_checked = 0;
  bit           playing = 1'b0;
  int           reset_at = -1;
  int           reset_length = 20;

  task automatic play(input string directory, input int count, input int arm, input logic [47:0] base);
    if (count > MAX_SAMPLES) fault($sformatf("a run of %0d samples is longer than %0d", count, MAX_SAMPLES));
    $readmemh({directory, "/samples.hex"}, bus);
    $readmemh({directory, "/discriminator.hex"}, lanes);
    playing = 1'b1;
    for (int k = 0; k < count + latency + 2; k++) begin
      @(negedge proc_clk);
      if (k >= latency && k - latency < count) begin
        int n = k - latency;
        cross_checked++;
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
        repeat (reset_length) @(negedge proc_clk);
        proc_rst = 1'b0;
        $fdisplay(sink.log_file, "released %0d", k);
        break;
      end
      run         = k < count;
      samples     = k < count ? bus[k] : '0;
      armed_proc  = k < count && k >= arm;
      timestamp_l = base + 48'(k - arm);
      timestamp_r = base + 48'(k - arm);
    end
    play_index = -1;
    reset_at = -1;
    playing = 1'b0;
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
    int value, count, arm, start;
    logic [31:0] mask;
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
        if (failed) fault($sformatf("read of 0x%04x ended with an error, expected 0x%08x", address, data));
        else if (answer !== data)
          fault($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x", address, answer, data));
      end else if (command == "read_settling") begin
        // a status read at the release may still meet the reset, but never a wrong value
        void'($fscanf(script, "%h %h", address, data));
        access(1'b0, address[15:0], 32'd0, answer, failed);
        if (!failed && answer !== data)
          fault($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x", address, answer, data));
      end else if (command == "read_error") begin
        void'($fscanf(script, "%h", address));
        access(1'b0, address[15:0], 32'd0, answer, failed);
        if (!failed) fault($sformatf("read of 0x%04x ended without an error", address));
      end else if (command == "read_log") begin
        // a read whose value the test judges, with the samples in play when it started and ended
        void'($fscanf(script, "%h %d", address, count));
        for (int i = 0; i < count; i++) begin
          start = play_index;
          access(1'b0, address[15:0] + 16'(4 * i), 32'd0, answer, failed);
          $fdisplay(sink.log_file, "value %04x %08x %0d %0d %0d", address[15:0] + 16'(4 * i), answer, failed,
                    start, play_index);
        end
      end else if (command == "write_log") begin
        void'($fscanf(script, "%h %h", address, data));
        start = play_index;
        access(1'b1, address[15:0], data, answer, failed);
        if (failed) fault($sformatf("write of 0x%04x failed", address));
        $fdisplay(sink.log_file, "written %04x %08x %0d %0d", address[15:0], data, start, play_index);
      end else if (command == "poll") begin
        // read until the masked value shows up
        void'($fscanf(script, "%h %h %h %d", address, mask, data, count));
        for (start = 0; start < count; start++) begin
          access(1'b0, address[15:0], 32'd0, answer, failed);
          if (!failed && (answer & mask) == data) break;
          repeat (20) @(posedge sys_clk);
        end
        if (start == count) fault($sformatf("0x%04x never read 0x%08x under mask 0x%08x", address, data, mask));
      end else if (command == "wait") begin
        void'($fscanf(script, "%d", value));
        repeat (value) @(posedge sys_clk);
      end else if (command == "at") begin
        // wait until the playback reaches a sample
        void'($fscanf(script, "%d", value));
        while (playing && play_index < value) @(posedge sys_clk);
      end else if (command == "play") begin
        void'($fscanf(script, "%s %d %d %h", text, count, arm, base));
        play(text, count, arm, base);
      end else if (command == "start") begin
        void'($fscanf(script, "%s %d %d %h", text, count, arm, base));
        fork
          play(text, count, arm, base);
        join_none
        wait (playing);
      end else if (command == "finish") begin
        while (playing) @(posedge sys_clk);
      end else if (command == "reset_at") begin
        void'($fscanf(script, "%d %d", reset_at, reset_length));
      end else if (command == "idle") begin
        void'($fscanf(script, "%d", value));
        wait_idle(2000, value);
      end else if (command == "proc_reset") begin
        void'($fscanf(script, "%d", value));
        @(negedge proc_clk);
        proc_rst = 1'b1;
        repeat (value) @(negedge proc_clk);
        proc_rst = 1'b0;
      end else if (command == "proc_hold") begin
        @(negedge proc_clk);
        proc_rst = 1'b1;
      end else if (command == "proc_release") begin
        @(negedge proc_clk);
        proc_rst = 1'b0;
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

    while (playing) @(posedge sys_clk);
    $fclose(sink.log_file);
    $display("requests %0d, granted %0d, refused %0d, aborted %0d, samples compared %0d", requests, granted,
             refusals, aborts, cross_checked);
    if (cross_checked == 0 && !$test$plusargs("registers_only")) fault("no sample was played");
    if (errors == 0 && sink_errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors, %0d producer port errors", errors, sink_errors);
    $finish;
  end

endmodule
