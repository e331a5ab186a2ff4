`timescale 1ns / 1ps

module tb_pulse_channel #(
  parameter logic [3:0] CHANNEL = 4'd11
);

  logic proc_clk = 1'b0;
  always #6.25 proc_clk = !proc_clk;

  logic               proc_rst = 1'b1;
  logic               run = 1'b0;
  logic signed [13:0] sample = '0;
  logic [47:0]        timestamp = '0;
  logic               armed = 1'b0;

  logic               polarity = 1'b0;
  logic [1:0]         fast_length = 2'd2;
  logic [3:0]         bl_shift = 4'd8;
  logic [11:0]        holdoff = 12'd64;
  logic signed [15:0] threshold = 16'sd100;
  logic [10:0]        rise = 11'd100;
  logic [10:0]        flat = 11'd20;
  logic [23:0]        pole_zero = '0;
  logic [4:0]         energy_shift = '0;
  logic [16:0]        gain = 17'd65536;
  logic [10:0]        peak = 11'd110;
  logic [10:0]        pileup = 11'd120;
  logic signed [15:0] pulse_threshold = 16'sd100;
  logic [11:0]        bl_holdoff = 12'd256;
  logic [15:0]        bl_weight = 16'd256;
  logic [3:0]         cfd_delay = 4'd2;
  logic [7:0]         cfd_fraction = 8'd128;
  logic               hist_pileup = 1'b0;

  // formed by pulse_settings in the core
  logic [10:0]        length2;
  logic [10:0]        window;
  logic [11:0]        completion;
  logic [15:0]        fit_mask;

  assign length2  = rise + flat;
  assign window   = pileup > 11'd17 ? pileup : 11'd17;
  assign completion = peak >= window ? 12'(peak) + 1'b1 : 12'(window);
  assign fit_mask = energy_shift[4] ? '0 : 16'hffff << energy_shift[3:0];

  logic               crossing;
  logic               above;
  logic               offer;
  logic               take = 1'b0;
  logic               word_valid;
  logic [31:0]        word;
  logic               hist_valid;
  logic [10:0]        hist_bin;
  logic [3:0]         increments;
  logic               drained;
  logic [1:0]         status_select = '0;
  logic [31:0]        status_data;

  pulse_channel dut (.*);

  // the channel's counts, which pulse_core keeps for four channels at a time
  pulse_counts #(.CHANNELS(1)) counts (
    .clk        (proc_clk),
    .rst        (proc_rst),
    .increments (increments),
    .select     (status_select),
    .count      (status_data)
  );

  int errors = 0;
  int log_file;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %s", what);
  endfunction

  // ready patterns: a percentage, one cycle in a period, and one stall window per run
  int          ready_percent = 100;
  int          ready_period = 0;
  int          stall_start = -1;
  int          stall_length = 0;
  logic [31:0] random = 32'h7a3c_19e5;

  function automatic logic next_ready(input int k);
    random = random ^ (random << 13);
    random = random ^ (random >> 17);
    random = random ^ (random << 5);
    if (stall_start >= 0 && k >= stall_start && k < stall_start + stall_length) return 1'b0;
    if (ready_period > 0) return (k % ready_period) == 0;
    return (random % 100) < ready_percent;
  endfunction

  // An event leaves the channel as four words with the carry of its
  // timestamp's low bits in bit 16 of the first. The side merge adds the type
  // and channel, and pulse_listmode completes the timestamp as done here.
  function automatic logic [127:0] completed_event(input logic [31:0] first, input logic [31:0] second,
                                                   input logic [31:0] third, input logic [31:0] fourth);
    logic [47:0] stamp;
    stamp = {first[15:0], second} + (first[16] ? 48'd16 : 48'd0) - 48'd26;
    return {8'h20, CHANNEL, first[19:17], 1'b0, stamp, third, fourth};
  endfunction

  // the side merge's part: one take per offer, and the four words that follow
  // it in successive cycles, two cycles later
  logic        offer_open = 1'b0;
  int          taken_at = -1;
  int          words_seen = 0;
  logic [31:0] words [4];
  logic        last_above = 1'b0;

  task automatic observe(input int k, input bit running, input bit quiet);
    if (offer_open && !offer)
      fault($sformatf("cycle %0d: offer withdrawn before its take", k));
    if (!word_valid && word != '0)
      fault($sformatf("cycle %0d: word %08x without word_valid", k, word));
    if (quiet && (offer || word_valid || hist_valid || crossing || above))
      fault($sformatf("cycle %0d: output active with run low (offer %0b, word %0b, update %0b, cross %0b, above %0b)",
                      k, offer, word_valid, hist_valid, crossing, above));
    if (running) begin
      if (hist_valid) $fdisplay(log_file, "hist %0d %0d", k, hist_bin);
      if (crossing) $fdisplay(log_file, "cross %0d", k);
      if (above !== last_above) $fdisplay(log_file, "above %0d %0d", k, above);
    end
    last_above = above;

    if (word_valid) begin
      if (taken_at < 0 || k != taken_at + 2 + words_seen)
        fault($sformatf("cycle %0d: word %0d of an event taken at cycle %0d", k, words_seen, taken_at));
      else begin
        words[words_seen] = word;
        words_seen++;
        if (words_seen == 4) begin
          if (running)
            $fdisplay(log_file, "event %0d %032x", k, completed_event(words[0], words[1], words[2], words[3]));
          taken_at = -1;
          words_seen = 0;
        end
      end
    end else if (taken_at >= 0 && k > taken_at + 2 + words_seen) begin
      fault($sformatf("cycle %0d: %0d words of the event taken at cycle %0d", k, words_seen, taken_at));
      taken_at = -1;
      words_seen = 0;
    end

    // a take waits for the last word of the event before and for the offer
    // that follows it
    take = 1'b0;
    if (offer && taken_at < 0 && (running ? next_ready(k) : 1'b1)) begin
      take = 1'b1;
      taken_at = k;
      offer_open = 1'b0;
    end else begin
      offer_open = offer && taken_at < 0;
    end
  endtask

  // settings changed in mid-run, each with the sample of the next run that it is driven with
  int     change_at [$];
  string  change_name [$];
  longint change_value [$];

  task automatic play(input string path, input int count, input int arm, input logic [47:0] base);
    int file;
    int code;
    int drain = 64;
    file = $fopen(path, "r");
    if (file == 0) begin
      fault($sformatf("cannot open %s", path));
      return;
    end
    for (int k = 0; k < count + drain; k++) begin
      @(negedge proc_clk);
      observe(k, k < count + 16, k >= count + 16);
      // status counters read near the end of the run, one every eight cycles
      if (k >= count - 40 && k < count - 8 && (k - (count - 40)) % 8 == 0)
        status_select = 2'((k - (count - 40)) / 8);
      if (k >= count - 40 && k < count - 8 && (k - (count - 40)) % 8 == 7)
        $fdisplay(log_file, "status %0d %0d", status_select, status_data);
      if (k < count) begin
        if ($fscanf(file, "%h\n", code) != 1) begin
          fault($sformatf("%s ends at sample %0d of %0d", path, k, count));
          break;
        end
        run       = 1'b1;
        sample    = 14'(code);
        armed     = k >= arm;
        timestamp = base + 48'(k - arm);
        while (change_at.size() != 0 && change_at[0] == k) begin
          set(change_name.pop_front(), change_value.pop_front());
          void'(change_at.pop_front());
        end
      end else begin
        run       = 1'b0;
        sample    = '0;
        armed     = 1'b0;
        timestamp = '0;
      end
    end
    $fclose(file);
    stall_start = -1;
    if (change_at.size() != 0) begin
      fault($sformatf("%0d settings changes were not reached, the first at sample %0d", change_at.size(),
                      change_at[0]));
      change_at.delete();
      change_name.delete();
      change_value.delete();
    end
  endtask

  task automatic idle(input int cycles, input bit reset);
    for (int k = 0; k < cycles; k++) begin
      @(negedge proc_clk);
      observe(k, 1'b0, k >= 16);
      proc_rst = reset;
    end
    proc_rst = 1'b0;
  endtask

  task automatic set(input string name, input longint value);
    case (name)
      "polarity":        polarity = value[0];
      "fast_length":     fast_length = value[1:0];
      "bl_shift":        bl_shift = value[3:0];
      "holdoff":         holdoff = value[11:0];
      "threshold":       threshold = value[15:0];
      "rise":            rise = value[10:0];
      "flat":            flat = value[10:0];
      "pole_zero":       pole_zero = value[23:0];
      "energy_shift":    energy_shift = value[4:0];
      "gain":            gain = value[16:0];
      "peak":            peak = value[10:0];
      "pileup":          pileup = value[10:0];
      "pulse_threshold": pulse_threshold = value[15:0];
      "bl_holdoff":      bl_holdoff = value[11:0];
      "bl_weight":       bl_weight = value[15:0];
      "cfd_delay":       cfd_delay = value[3:0];
      "cfd_fraction":    cfd_fraction = value[7:0];
      "hist_pileup":     hist_pileup = value[0];
      default:           fault($sformatf("unknown setting %s", name));
    endcase
  endtask

  initial begin
    string script_path, log_path, command, text;
    int script;
    int runs = 0;
    int count, arm, value;
    longint number;
    logic [47:0] base;

    if (!$value$plusargs("script=%s", script_path)) script_path = "script.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "channel_log.txt";
    script = $fopen(script_path, "r");
    log_file = $fopen(log_path, "w");
    if (script == 0 || log_file == 0) begin
      $display("ERROR cannot open %s or %s", script_path, log_path);
      $finish;
    end

    idle(8, 1'b1);
    idle(8, 1'b0);
    while ($fscanf(script, "%s", command) == 1) begin
      if (command == "set") begin
        void'($fscanf(script, "%s %d", text, number));
        set(text, number);
      end else if (command == "play") begin
        void'($fscanf(script, "%s %d %d %h", text, count, arm, base));
        $fdisplay(log_file, "play %0d", runs);
        play(text, count, arm, base);
        runs++;
      end else if (command == "gap") begin
        void'($fscanf(script, "%d", value));
        idle(value, 1'b0);
      end else if (command == "reset") begin
        void'($fscanf(script, "%d", value));
        idle(value, 1'b1);
        idle(4, 1'b0);
      end else if (command == "change") begin
        void'($fscanf(script, "%d %s %d", value, text, number));
        if (change_at.size() != 0 && value <= change_at[$])
          fault($sformatf("settings change at sample %0d after one at %0d", value, change_at[$]));
        change_at.push_back(value);
        change_name.push_back(text);
        change_value.push_back(number);
      end else if (command == "ready") begin
        void'($fscanf(script, "%d %d", ready_percent, ready_period));
      end else if (command == "stall") begin
        void'($fscanf(script, "%d %d", stall_start, stall_length));
      end else begin
        fault($sformatf("unknown command %s", command));
        break;
      end
    end

    $fclose(log_file);
    $display("runs %0d", runs);
    if (runs == 0) fault("no run was played");
    if (errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
