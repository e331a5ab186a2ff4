`timescale 1ns / 1ps

module tb_pulse_merge;

  parameter int EVENT_LOG2 = 6;

  // clocks, sys_clk slightly off 100 MHz so the phases drift
  logic proc_clk = 1'b0;
  logic sys_clk = 1'b0;

  always #6.25 proc_clk = !proc_clk;
  initial begin
    #2.3;
    forever #4.997 sys_clk = !sys_clk;
  end

  logic proc_rst = 1'b1;
  logic sys_rst = 1'b1;
  logic peer_down;

  reset_sync peer_reset (.clk(sys_clk), .arst_in(sys_rst | proc_rst), .rst_out(peer_down));

  // channel sources with the timing of pulse_events: a take is registered,
  // the offer falls and the four words follow from the next cycle on
  logic [15:0]       offer = '0;
  logic [15:0]       take;
  logic [15:0]       word_valid = '0;
  logic [15:0][31:0] word = '0;
  logic [15:0]       enable = 16'hffff;

  logic [127:0] pending [16][$];
  logic [127:0] sending [16];
  int           phase [16];
  logic [15:0]  taking = '0;
  int           rate = 30;
  bit           making = 1'b0;
  int           made = 0;
  int           cycle = 0;
  int           log_file;
  logic [31:0]  random = 32'h1f2e_3d4c;

  function automatic logic [31:0] next_random();
    random = random ^ (random << 13);
    random = random ^ (random >> 17);
    random = random ^ (random << 5);
    return random;
  endfunction

  int errors = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %s", what);
  endfunction

  always @(posedge proc_clk) begin
    cycle <= cycle + 1;
    if (proc_rst) begin
      for (int c = 0; c < 16; c++) begin
        if (pending[c].size() != 0) $fdisplay(log_file, "dropped %0d %0d", c, pending[c].size());
        pending[c].delete();
        phase[c] = 0;
      end
      offer      <= '0;
      taking     <= '0;
      word_valid <= '0;
      word       <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        logic [127:0] event_words;
        taking[c] <= take[c] && offer[c];
        if (taking[c]) begin
          sending[c] = pending[c].pop_front();
          phase[c] = 1;
          $fdisplay(log_file, "take %0d %0t", c, $realtime);
        end
        if (phase[c] != 0) begin
          word_valid[c] <= 1'b1;
          word[c]       <= sending[c][127 - 32 * (phase[c] - 1) -: 32];
          phase[c]       = phase[c] == 4 ? 0 : phase[c] + 1;
        end else begin
          word_valid[c] <= 1'b0;
          word[c]       <= '0;
        end
        if (making && (next_random() % 10000) < rate) begin
          event_words = {next_random() & 32'h000f_ffff, next_random(), next_random(), next_random()};
          pending[c].push_back(event_words);
          made++;
          $fdisplay(log_file, "offer %0d %032x %0t", c, event_words, $realtime);
        end
        offer[c] <= pending[c].size() != 0 && !(take[c] && offer[c]) && !taking[c] && (phase[c] == 0 || phase[c] == 4);
      end
    end
  end

  // one channel of a side sends at a time
  always @(negedge proc_clk)
    if (!proc_rst && ($countones(word_valid[7:0]) > 1 || $countones(word_valid[15:8]) > 1))
      fault($sformatf("cycle %0d: two channels of a side send at once (%04x)", cycle, word_valid));

  logic [1:0]       side_valid;
  logic [1:0][31:0] side_word;
  logic [1:0]       side_full;

  for (genvar s = 0; s < 2; s++) begin : side
    pulse_side_merge #(.SIDE(s == 1)) merge (
      .clk        (proc_clk),
      .rst        (proc_rst),
      .enable     (enable[8*s +: 8]),
      .offer      (offer[8*s +: 8]),
      .take       (take[8*s +: 8]),
      .word_valid (word_valid[8*s +: 8]),
      .word       (word[8*s +: 8]),
      .full       (side_full[s]),
      .out_valid  (side_valid[s]),
      .out_word   (side_word[s])
    );
  end

  logic [31:0] merged;
  logic [31:0] merge_lost;
  logic        prod_req;
  logic [23:0] prod_req_words;
  logic        prod_grant;
  logic        prod_refuse;
  logic        prod_valid;
  logic [31:0] prod_data;
  logic        prod_ready;
  logic        prod_abort;
  logic [31:0] count_value;

  pulse_listmode #(.EVENT_LOG2(EVENT_LOG2)) listmode (
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .merge_clear       (1'b0),
    .side_valid        (side_valid),
    .side_word         (side_word),
    .side_full         (side_full),
    .merged            (merged),
    .merge_lost        (merge_lost),
    .dump_start        (),
    .dump_allow        (),
    .dump_result_valid (1'b0),
    .dump_result_data  ('0),
    .sys_clk           (sys_clk),
    .sys_rst           (sys_rst),
    .peer_down         (peer_down),
    .abort             (1'b0),
    .clear             (1'b0),
    .dump_command      ('0),
    .dump_request      (),
    .prod_req          (prod_req),
    .prod_req_words    (prod_req_words),
    .prod_grant        (prod_grant),
    .prod_refuse       (prod_refuse),
    .prod_valid        (prod_valid),
    .prod_data         (prod_data),
    .prod_ready        (prod_ready),
    .prod_abort        (prod_abort),
    .count_read        (1'b0),
    .count_select      ('0),
    .count_value       (count_value)
  );

  int     sink_errors;
  int     requests;
  int     granted;
  int     refusals;
  int     aborts;
  longint last_activity;
  bit     hold = 1'b0;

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
    .hold           (hold),
    .errors         (sink_errors),
    .requests       (requests),
    .granted        (granted),
    .refusals       (refusals),
    .aborts         (aborts),
    .last_activity  (last_activity)
  );

  // pressure seen inside: a side told to wait and the crossing without room
  int side_waits = 0;
  int crossing_waits = 0;

  always @(posedge proc_clk)
    if (!proc_rst) begin
      if (side_full != '0) side_waits++;
      if (!listmode.room) crossing_waits++;
    end

  // resets in the middle of an event, with its words between the sides and
  // the crossing
  task automatic reset_mid_event(input bit processing, input int length);
    int waited = 0;
    while (!(listmode.moving && listmode.moved == 2'd1) && waited < 100000) begin
      @(posedge proc_clk);
      waited++;
    end
    if (waited >= 100000) fault("no event moved into the crossing");
    #1;
    if (processing) proc_rst = 1'b1;
    else            sys_rst = 1'b1;
    $fdisplay(log_file, "reset %s start %0t", processing ? "proc" : "sys", $realtime);
    repeat (length) @(posedge proc_clk);
    #1;
    if (processing) proc_rst = 1'b0;
    else            sys_rst = 1'b0;
    $fdisplay(log_file, "reset %s end %0t", processing ? "proc" : "sys", $realtime);
  endtask

  initial begin
    string log_path, sink_path;
    int resets, sys_resets, stalls, cycles;

    if (!$value$plusargs("log=%s", log_path)) log_path = "sources.txt";
    if (!$value$plusargs("sink=%s", sink_path)) sink_path = "sink.txt";
    if (!$value$plusargs("resets=%d", resets)) resets = 0;
    if (!$value$plusargs("sys_resets=%d", sys_resets)) sys_resets = 0;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    // events per 10,000 cycles of each channel
    void'($value$plusargs("rate=%d", rate));
    if (!$value$plusargs("ready=%d", sink.ready_percent)) sink.ready_percent = 60;
    void'($value$plusargs("enable=%h", enable));
    log_file = $fopen(log_path, "w");
    sink.open_log(sink_path);
    sink.grant_delay = 3;

    repeat (5) @(posedge sys_clk);
    sys_rst = 1'b0;
    repeat (5) @(posedge proc_clk);
    proc_rst = 1'b0;
    repeat (20) @(posedge proc_clk);

    making = 1'b1;
    fork
      begin
        // stall windows of the event buffer, long enough to fill the crossing
        for (int i = 0; i < stalls; i++) begin
          repeat (cycles / (stalls + 1)) @(posedge sys_clk);
          hold = 1'b1;
          repeat (1500 + next_random() % 1500) @(posedge sys_clk);
          hold = 1'b0;
        end
      end
      begin
        for (int i = 0; i < resets + sys_resets; i++) begin
          repeat (cycles / (resets + sys_resets + 1)) @(posedge proc_clk);
          reset_mid_event(i < resets, 5 + next_random() % 20);
        end
      end
      begin
        repeat (cycles) @(posedge proc_clk);
      end
    join
    making = 1'b0;

    // drain
    hold = 1'b0;
    sink.ready_percent = 100;
    begin
      int quiet = 0;
      while (quiet < 3000) begin
        @(posedge sys_clk);
        quiet = (sink.cycle - last_activity > 100 && !prod_req) ? quiet + 1 : 0;
      end
    end
    for (int c = 0; c < 16; c++)
      if (pending[c].size() != 0 || phase[c] != 0) fault($sformatf("channel %0d still holds events", c));

    $fdisplay(log_file, "counts %0d %0d %0d %0d %0d %0d %0d", made, merged, merge_lost, granted, aborts,
              side_waits, crossing_waits);
    $fclose(log_file);
    $fclose(sink.log_file);
    $display("made %0d, merged %0d, merge_lost %0d, granted %0d, aborted %0d, side waits %0d, crossing waits %0d",
             made, merged, merge_lost, granted, aborts, side_waits, crossing_waits);
    if (errors == 0 && sink_errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors, %0d producer port errors", errors, sink_errors);
    $finish;
  end

endmodule
