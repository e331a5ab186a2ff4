`timescale 1ns / 1ps

module tb_channel_forms;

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

  // derived settings, as pulse_settings forms them in each form
  logic [10:0]        length2;
  logic [10:0]        window;
  logic [11:0]        completion;
  logic [15:0]        fit_mask;

  assign length2    = rise + flat;
  assign window     = pileup > 11'd17 ? pileup : 11'd17;
  assign completion = peak >= window ? 12'(peak) + 1'b1 : 12'(window);
  assign fit_mask   = energy_shift[4] ? '0 : 16'hffff << energy_shift[3:0];

  logic take = 1'b0;

  // outputs of both forms
  logic        crossing [2];
  logic        above [2];
  logic        offer [2];
  logic        word_valid [2];
  logic [31:0] word [2];
  logic        hist_valid [2];
  logic [10:0] hist_bin [2];
  logic [3:0]  increments [2];
  logic        drained [2];

  pulse_channel present (
    .*,
    .crossing   (crossing[0]),
    .above      (above[0]),
    .offer      (offer[0]),
    .word_valid (word_valid[0]),
    .word       (word[0]),
    .hist_valid (hist_valid[0]),
    .hist_bin   (hist_bin[0]),
    .increments (increments[0]),
    .drained    (drained[0])
  );

  pulse_channel_before previous (
    .*,
    .crossing   (crossing[1]),
    .above      (above[1]),
    .offer      (offer[1]),
    .word_valid (word_valid[1]),
    .word       (word[1]),
    .hist_valid (hist_valid[1]),
    .hist_bin   (hist_bin[1]),
    .increments (increments[1]),
    .drained    (drained[1])
  );

  // cycle by cycle comparison
  int cycle = 0;
  int run_index = -1;
  int run_sample = -1;
  int mismatches = 0;
  int first_mismatch = -1;

  int words_seen = 0;
  int crossings_seen = 0;
  int updates_seen = 0;
  int pulses_seen = 0;
  int piled_seen = 0;
  int lost_seen = 0;

  function automatic string place();
    if (run_sample >= 0) return $sformatf("cycle %0d (run %0d, sample %0d)", cycle, run_index, run_sample);
    return $sformatf("cycle %0d (idle after run %0d)", cycle, run_index);
  endfunction

  int field_mismatches [string];
  int field_first [string];

  task automatic differ(input string name, input longint now, input longint then);
    mismatches++;
    if (first_mismatch < 0) first_mismatch = cycle;
    if (!field_mismatches.exists(name)) begin
      field_mismatches[name] = 0;
      field_first[name] = cycle;
    end
    field_mismatches[name]++;
    if (mismatches <= 20)
      $display("ERROR %s: %s is %0h, the ddffc44 form gives %0h", place(), name, now, then);
  endtask

  task automatic compare();
    if (crossing[0] !== crossing[1]) differ("crossing", crossing[0], crossing[1]);
    if (above[0] !== above[1]) differ("above", above[0], above[1]);
    if (offer[0] !== offer[1]) differ("offer", offer[0], offer[1]);
    if (word_valid[0] !== word_valid[1]) differ("word_valid", word_valid[0], word_valid[1]);
    if (word[0] !== word[1]) differ("word", word[0], word[1]);
    if (hist_valid[0] !== hist_valid[1]) differ("hist_valid", hist_valid[0], hist_valid[1]);
    if (hist_bin[0] !== hist_bin[1]) differ("hist_bin", hist_bin[0], hist_bin[1]);
    if (increments[0] !== increments[1]) differ("increments", increments[0], increments[1]);
    if (drained[0] !== drained[1]) differ("drained", drained[0], drained[1]);

    words_seen     += int'(word_valid[0]);
    crossings_seen += int'(crossing[0]);
    updates_seen   += int'(hist_valid[0]);
    pulses_seen    += int'(increments[0][0]);
    piled_seen     += int'(increments[0][2]);
    lost_seen      += int'(increments[0][3]);
  endtask

  // The side merge takes one offer at a time and no other until the four
  // words of the event have left, so take is held off for six cycles.
  int          ready_percent = 100;
  int          busy = 0;
  logic [31:0] random = 32'h5c2e_91a7;

  function automatic logic draw_ready();
    random = random ^ (random << 13);
    random = random ^ (random >> 17);
    random = random ^ (random << 5);
    return (random % 100) < ready_percent;
  endfunction

  // compare, then drive the next inputs
  int reset_left = 0;

  task automatic step();
    @(negedge proc_clk);
    compare();
    cycle++;
    timestamp = timestamp + 1'b1;

    if (busy > 0) busy--;
    take = 1'b0;
    if (offer[0] && busy == 0 && draw_ready()) begin
      take = 1'b1;
      busy = 6;
    end

    if (reset_left > 0) begin
      proc_rst = 1'b1;
      reset_left--;
    end else begin
      proc_rst = 1'b0;
    end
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
      "armed":           armed = value[0];
      "ready":           ready_percent = int'(value);
      "timestamp":       timestamp = value[47:0];
      "reset":           reset_left = int'(value);
      default:           $display("ERROR unknown setting %s", name);
    endcase
  endtask

  // changes of the next run, by sample
  int     change_at [$];
  string  change_name [$];
  longint change_value [$];

  task automatic play(input string path, input int count);
    int file;
    int code;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      return;
    end
    run_index++;
    for (int k = 0; k < count; k++) begin
      if ($fscanf(file, "%h\n", code) != 1) begin
        $display("ERROR %s ends at sample %0d of %0d", path, k, count);
        break;
      end
      run        = 1'b1;
      run_sample = k;
      sample     = 14'(code);
      while (change_at.size() != 0 && change_at[0] == k) begin
        set(change_name.pop_front(), change_value.pop_front());
        void'(change_at.pop_front());
      end
      step();
    end
    $fclose(file);
    $display("run %0d played, %0d words, %0d crossings, %0d updates, %0d pulses so far", run_index, words_seen,
             crossings_seen, updates_seen, pulses_seen);
    run        = 1'b0;
    run_sample = -1;
    sample     = '0;
    if (change_at.size() != 0) begin
      $display("ERROR %0d changes of run %0d were not reached", change_at.size(), run_index);
      change_at.delete();
      change_name.delete();
      change_value.delete();
    end
  endtask

  initial begin
    string script_path, command, text;
    int script;
    int count, value;
    longint number;

    if (!$value$plusargs("script=%s", script_path)) script_path = "script.txt";
    script = $fopen(script_path, "r");
    if (script == 0) begin
      $display("ERROR cannot open %s", script_path);
      $finish;
    end

    proc_rst = 1'b1;
    repeat (8) @(negedge proc_clk);
    proc_rst = 1'b0;

    while ($fscanf(script, "%s", command) == 1) begin
      if (command == "set") begin
        void'($fscanf(script, "%s %d", text, number));
        set(text, number);
      end else if (command == "change") begin
        void'($fscanf(script, "%d %s %d", value, text, number));
        if (change_at.size() != 0 && value < change_at[$])
          $display("ERROR change at sample %0d after one at %0d", value, change_at[$]);
        change_at.push_back(value);
        change_name.push_back(text);
        change_value.push_back(number);
      end else if (command == "play") begin
        void'($fscanf(script, "%s %d", text, count));
        play(text, count);
      end else if (command == "gap") begin
        void'($fscanf(script, "%d", value));
        repeat (value) step();
      end else begin
        $display("ERROR unknown command %s", command);
        break;
      end
    end
    $fclose(script);

    $display("runs %0d cycles %0d words %0d crossings %0d updates %0d pulses %0d piled %0d lost %0d",
             run_index + 1, cycle, words_seen, crossings_seen, updates_seen, pulses_seen, piled_seen, lost_seen);
    foreach (field_mismatches[name])
      $display("ERROR %s differs in %0d cycles, the first at cycle %0d", name, field_mismatches[name],
               field_first[name]);
    if (mismatches == 0) $display("TEST PASSED");
    else $display("FAIL %0d mismatches, the first at cycle %0d", mismatches, first_mismatch);
    $finish;
  end

endmodule
