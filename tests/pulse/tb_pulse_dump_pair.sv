`timescale 1ns / 1ps

module record_sink (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready_pattern,
  input  logic        prod_req,
  input  logic [23:0] prod_req_words,
  output logic        prod_grant,
  output logic        prod_refuse,
  input  logic        prod_valid,
  input  logic [31:0] prod_data,
  output logic        prod_ready,
  input  logic        prod_abort
);

  logic [31:0] words [$];
  int          lengths [$];
  int          aborts = 0;
  int          delay = 0;
  int          words_left = 0;
  int          taken = 0;
  bit          granted = 1'b0;

  initial begin
    prod_grant  = 1'b0;
    prod_refuse = 1'b0;
    prod_ready  = 1'b0;
  end

  always @(posedge clk) begin
    prod_grant <= 1'b0;
    prod_ready <= ready_pattern;
    if (rst) begin
      granted <= 1'b0;
      delay   <= 0;
    end else if (!granted) begin
      if (prod_req && !prod_grant) begin
        if (delay == 3) begin
          prod_grant <= 1'b1;
          granted    <= 1'b1;
          words_left <= int'(prod_req_words);
          taken      <= 0;
          delay      <= 0;
        end else begin
          delay <= delay + 1;
        end
      end
    end else begin
      if (prod_valid && prod_ready) begin
        words.push_back(prod_data);
        taken      <= taken + 1;
        words_left <= words_left - 1;
        if (words_left == 1) begin
          lengths.push_back(taken + 1);
          granted <= 1'b0;
        end
      end
      if (prod_abort) begin
        aborts  <= aborts + 1;
        granted <= 1'b0;
      end
    end
  end

endmodule

module tb_pulse_dump_pair;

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
  logic         vpg_valid = 1'b0;
  logic         vpg_write = 1'b0;
  logic [13:0]  vpg_addr = '0;
  logic [31:0]  vpg_wdata = '0;
  logic [3:0]   vpg_tag = '0;
  logic         abort = 1'b0;
  logic         ready_pattern = 1'b0;

  // ports of each form
  wire  [15:0] crossing;
  wire  [15:0] above;
  logic        vpg_ready;
  logic        vpg_error;
  logic [31:0] vpg_rdata;
  logic [3:0]  vpg_answer_tag;
  logic        prod_req;
  logic [23:0] prod_req_words;
  logic        prod_grant;
  logic        prod_refuse;
  logic        prod_valid;
  logic [31:0] prod_data;
  logic        prod_ready;
  logic        prod_abort;
  logic        drained;

  wire  [15:0] earlier_crossing;
  wire  [15:0] earlier_above;
  logic        earlier_vpg_ready;
  logic        earlier_vpg_error;
  logic [31:0] earlier_vpg_rdata;
  logic [3:0]  earlier_vpg_answer_tag;
  logic        earlier_prod_req;
  logic [23:0] earlier_prod_req_words;
  logic        earlier_prod_grant;
  logic        earlier_prod_refuse;
  logic        earlier_prod_valid;
  logic [31:0] earlier_prod_data;
  logic        earlier_prod_ready;
  logic        earlier_prod_abort;
  logic        earlier_drained;

  pulse_core present (.*);

  pulse_core_before earlier (
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .run            (run),
    .samples        (samples),
    .timestamp_l    (timestamp_l),
    .timestamp_r    (timestamp_r),
    .armed_proc     (armed_proc),
    .crossing       (earlier_crossing),
    .above          (earlier_above),
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .vpg_valid      (vpg_valid),
    .vpg_write      (vpg_write),
    .vpg_addr       (vpg_addr),
    .vpg_wdata      (vpg_wdata),
    .vpg_tag        (vpg_tag),
    .vpg_ready      (earlier_vpg_ready),
    .vpg_error      (earlier_vpg_error),
    .vpg_rdata      (earlier_vpg_rdata),
    .vpg_answer_tag (earlier_vpg_answer_tag),
    .abort          (abort),
    .prod_req       (earlier_prod_req),
    .prod_req_words (earlier_prod_req_words),
    .prod_grant     (earlier_prod_grant),
    .prod_refuse    (earlier_prod_refuse),
    .prod_valid     (earlier_prod_valid),
    .prod_data      (earlier_prod_data),
    .prod_ready     (earlier_prod_ready),
    .prod_abort     (earlier_prod_abort),
    .drained        (earlier_drained)
  );

  record_sink sink (.clk(sys_clk), .rst(sys_rst), .*);

  record_sink earlier_sink (
    .clk            (sys_clk),
    .rst            (sys_rst),
    .ready_pattern  (ready_pattern),
    .prod_req       (earlier_prod_req),
    .prod_req_words (earlier_prod_req_words),
    .prod_grant     (earlier_prod_grant),
    .prod_refuse    (earlier_prod_refuse),
    .prod_valid     (earlier_prod_valid),
    .prod_data      (earlier_prod_data),
    .prod_ready     (earlier_prod_ready),
    .prod_abort     (earlier_prod_abort)
  );

  int errors = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %s", what);
  endfunction

  logic [63:0] state = 64'h853c49e6748fea9b;

  function automatic logic [31:0] random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // register answers, compared in every sys_clk cycle
  longint sys_cycle = 0;

  always @(posedge sys_clk) begin
    sys_cycle <= sys_cycle + 1;
    ready_pattern <= below(100) < 45;
    if (!sys_rst && {vpg_ready, vpg_error, vpg_rdata, vpg_answer_tag}
                    !== {earlier_vpg_ready, earlier_vpg_error, earlier_vpg_rdata, earlier_vpg_answer_tag})
      fault($sformatf("mismatch at sys_clk cycle %0d: answer %b %b %h %h, the earlier form %b %b %h %h",
                      sys_cycle, vpg_ready, vpg_error, vpg_rdata, vpg_answer_tag, earlier_vpg_ready,
                      earlier_vpg_error, earlier_vpg_rdata, earlier_vpg_answer_tag));
  end

  // histogram updates, each channel's at least two cycles apart, many on a few busy bins
  bit          updating = 1'b0;
  int          update_odds = 4;
  int          updates = 0;
  realtime     last_update [16][2048];
  realtime     last_clear [16];
  logic [10:0] busy [16][8];
  logic [15:0] resting = '0;

  initial
    for (int c = 0; c < 16; c++) begin
      last_clear[c] = -1.0;
      for (int b = 0; b < 2048; b++) last_update[c][b] = -1.0;
      for (int k = 0; k < 8; k++) busy[c][k] = 11'(random32());
    end

  always @(posedge proc_clk) begin
    logic [223:0] next;
    next = '0;
    for (int c = 0; c < 16; c++) begin
      if (updating && !resting[c] && below(update_odds) == 0) begin
        logic [10:0] bin;
        bin = below(2) == 0 ? busy[c][below(8)] : 11'(random32());
        next[14 * c + 13] = 1'b1;
        next[14 * c +: 11] = bin;
        last_update[c][bin] = $realtime;
        resting[c] = 1'b1;
        updates++;
      end else begin
        resting[c] = 1'b0;
      end
    end
    samples <= next;
  end

  // what the comparison of the forms saw happen in proc_clk
  logic [15:0] present_dumping;
  logic [15:0] present_issue;
  logic [15:0] earlier_issue;

  for (genvar c = 0; c < 16; c++) begin : peek
    assign present_dumping[c] = present.channel[c].histogram.dumping;
    assign present_issue[c]   = present.channel[c].histogram.dump_issue;
    assign earlier_issue[c]   = earlier.channel[c].histogram.dump_issue;
  end

  int window_beside_dump = 0;
  int held_back = 0;
  int issue_apart = 0;

  always @(posedge proc_clk) begin
    if (present.window_read && present.dump_allow && present_dumping != '0) window_beside_dump++;
    if (!present.dump_allow && present_dumping != '0) held_back++;
    if (present_issue != earlier_issue) issue_apart++;
  end

  // dump records of both forms, compared in order; bins may differ only where
  // an update or a clear of that channel fell within the dump
  bit      strict = 1'b1;
  int      compared = 0;
  int      compared_strict = 0;
  int      after_update = 0;
  int      after_clear = 0;
  realtime command_time [16];

  always @(posedge sys_clk)
    if (sink.lengths.size() > 0 && earlier_sink.lengths.size() > 0) begin
      int length;
      int earlier_length;
      logic [31:0] header;
      int channel;
      length         = sink.lengths.pop_front();
      earlier_length = earlier_sink.lengths.pop_front();
      header         = sink.words[0];
      channel        = int'(sink.words[1] >> 28);
      if (length != earlier_length || length != 2050)
        fault($sformatf("mismatch at %0.1f ns: records of %0d and %0d words", $realtime, length, earlier_length));
      for (int i = 0; i < length && i < earlier_length; i++) begin
        logic [31:0] word;
        logic [31:0] earlier_word;
        word         = sink.words.pop_front();
        earlier_word = earlier_sink.words.pop_front();
        if (word != earlier_word) begin
          int bin;
          bit updated;
          bit cleared;
          bin     = i - 2;
          updated = i >= 2 && last_update[channel][bin] >= command_time[channel] - 200.0;
          cleared = last_clear[channel] >= command_time[channel] - 200.0;
          if (strict || i < 2 || !(updated || cleared)) begin
            fault($sformatf("mismatch at %0.1f ns: word %0d of the dump of channel %0d is %h, the earlier form gives %h",
                            $realtime, i, channel, word, earlier_word));
          end else if (cleared) begin
            if (after_clear == 0)
              $display("first bin that differs beside a clear: channel %0d bin %0d, %0d against %0d, dump written at %0.1f ns, clear at %0.1f ns, record done at %0.1f ns",
                       channel, bin, word, earlier_word, command_time[channel], last_clear[channel], $realtime);
            after_clear++;
          end else begin
            if (after_update == 0)
              $display("first bin that differs beside an update: channel %0d bin %0d, %0d against %0d, dump written at %0.1f ns, last update at %0.1f ns, record done at %0.1f ns",
                       channel, bin, word, earlier_word, command_time[channel], last_update[channel][bin], $realtime);
            after_update++;
          end
        end
      end
      for (int i = length; i < earlier_length; i++) void'(earlier_sink.words.pop_front());
      for (int i = earlier_length; i < length; i++) void'(sink.words.pop_front());
      compared++;
      if (strict) compared_strict++;
    end

  // register port, one access at a time
  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data);
    int cycles = 0;
    vpg_valid <= 1'b1;
    vpg_write <= write;
    vpg_addr  <= address;
    vpg_wdata <= data;
    vpg_tag   <= vpg_tag + 1'b1;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!vpg_ready && cycles < 5000);
    if (!vpg_ready) fault($sformatf("no answer to an access of word 0x%04x", address));
    if (vpg_error) fault($sformatf("an access of word 0x%04x ended with an error", address));
    vpg_valid <= 1'b0;
    vpg_write <= 1'b0;
    @(posedge sys_clk);
  endtask

  localparam logic [13:0] WINDOW_CHANNEL = 14'h1001;
  localparam logic [13:0] CLEAR          = 14'h1002;
  localparam logic [13:0] DUMP           = 14'h1003;
  localparam logic [13:0] WINDOW_BINS    = 14'h1200;

  int window_reads = 0;

  task automatic window_burst();
    int channel;
    channel = below(16);
    access(1'b1, WINDOW_CHANNEL, 32'(channel));
    repeat (4 + below(12)) begin
      logic [10:0] bin;
      bin = below(2) == 0 ? busy[channel][below(8)] : 11'(random32());
      access(1'b0, WINDOW_BINS + 14'(bin), '0);
      window_reads++;
    end
  endtask

  task automatic clear_some();
    logic [15:0] channels;
    channels = 16'(random32()) & 16'(random32());
    for (int c = 0; c < 16; c++)
      if (channels[c]) last_clear[c] = $realtime;
    access(1'b1, CLEAR, 32'(channels));
  endtask

  // one dump command, window reads until both forms have written its records
  task automatic dump_some(input bit with_clears);
    logic [15:0] channels;
    int expected;
    longint start;
    start = sys_cycle;
    channels = 16'(random32()) & 16'(random32());
    if (channels == '0) channels[below(16)] = 1'b1;
    for (int c = 0; c < 16; c++)
      if (channels[c]) command_time[c] = $realtime;
    expected = compared + $countones(channels);
    access(1'b1, DUMP, 32'(channels));
    while (compared < expected && sys_cycle - start < 300000) begin
      window_burst();
      if (with_clears && below(30) == 0) clear_some();
    end
    if (compared < expected) fault($sformatf("%0d of %0d dump records compared", compared, expected));
  endtask

  initial begin
    int rounds;

    if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;

    repeat (5) @(posedge sys_clk);
    sys_rst = 1'b0;
    repeat (5) @(posedge proc_clk);
    proc_rst = 1'b0;
    run = 1'b1;
    repeat (2000) @(posedge sys_clk);

    // histograms filled while the window reads them, with clears between
    updating = 1'b1;
    repeat (40 * rounds) begin
      window_burst();
      if (below(40) == 0) clear_some();
    end
    repeat (3000) @(posedge sys_clk);

    // dumps of settled histograms beside window reads, every word compared
    updating = 1'b0;
    repeat (100) @(posedge sys_clk);
    repeat (rounds) dump_some(1'b0);

    // dumps while the histograms fill and clear
    strict = 1'b0;
    update_odds = 12;
    updating = 1'b1;
    repeat (rounds) dump_some(1'b1);
    updating = 1'b0;
    repeat (100) @(posedge sys_clk);

    if (compared_strict < rounds) fault($sformatf("%0d dump records compared word by word", compared_strict));
    if (compared - compared_strict < rounds) fault($sformatf("%0d dump records during updates", compared - compared_strict));
    if (window_reads < 1000) fault($sformatf("%0d window reads", window_reads));
    if (window_beside_dump < 20) fault($sformatf("%0d window reads in the issue slot of a dump", window_beside_dump));
    if (held_back < 100) fault($sformatf("the dumps were held back in %0d cycles", held_back));
    if (updates < 10000) fault($sformatf("%0d histogram updates", updates));
    if (sink.aborts + earlier_sink.aborts != 0) fault("a dump record was abandoned");

    $display("%0d dump records compared, %0d of them word by word; in the others %0d bins differ beside an update and %0d beside a clear",
             compared, compared_strict, after_update, after_clear);
    $display("%0d window reads, %0d of them in the issue slot of a dump, %0d cycles with dumps held back",
             window_reads, window_beside_dump, held_back);
    $display("%0d histogram updates, dump reads issued in different cycles by the forms in %0d cycles",
             updates, issue_apart);
    if (errors == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
