`timescale 1ns / 1ps

module tb_discriminator_forms;

  logic clk = 1'b0;
  always #6.25 clk = !clk;

  logic               rst = 1'b1;
  logic               run = 1'b0;
  logic signed [13:0] sample = '0;
  logic               polarity = 1'b0;
  logic [1:0]         fast_length = '0;
  logic [3:0]         bl_shift = 4'd4;
  logic [11:0]        holdoff = '0;
  logic signed [15:0] threshold = '0;

  // outputs of both forms
  logic               crossing [2];
  logic               above [2];
  logic signed [15:0] fast [2];
  logic signed [13:0] sample_out [2];
  logic               live [2];
  logic signed [15:0] baseline [2];
  logic signed [15:0] mean [2];

  chan_discriminator present (
    .*,
    .crossing   (crossing[0]),
    .above      (above[0]),
    .fast       (fast[0]),
    .sample_out (sample_out[0]),
    .live       (live[0]),
    .baseline   (baseline[0]),
    .mean       (mean[0])
  );

  chan_discriminator_before previous (
    .*,
    .crossing   (crossing[1]),
    .above      (above[1]),
    .fast       (fast[1]),
    .sample_out (sample_out[1]),
    .live       (live[1]),
    .baseline   (baseline[1]),
    .mean       (mean[1])
  );

  // cycle by cycle comparison
  int cycle = 0;
  int run_index = -1;
  int run_sample = -1;
  int mismatches = 0;
  int first_mismatch = -1;
  int crossings_seen = 0;
  int above_seen = 0;
  int live_seen = 0;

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
      $display("ERROR %s: %s is %0d, the ddffc44 form gives %0d", place(), name, now, then);
  endtask

  task automatic compare();
    if (crossing[0] !== crossing[1]) differ("crossing", crossing[0], crossing[1]);
    if (above[0] !== above[1]) differ("above", above[0], above[1]);
    if (fast[0] !== fast[1]) differ("fast", fast[0], fast[1]);
    if (sample_out[0] !== sample_out[1]) differ("sample_out", sample_out[0], sample_out[1]);
    if (live[0] !== live[1]) differ("live", live[0], live[1]);
    if (baseline[0] !== baseline[1]) differ("baseline", baseline[0], baseline[1]);
    if (mean[0] !== mean[1]) differ("mean", mean[0], mean[1]);

    crossings_seen += int'(crossing[0]);
    above_seen     += int'(above[0]);
    live_seen      += int'(live[0]);
  endtask

  int reset_left = 0;

  task automatic step();
    @(negedge clk);
    compare();
    cycle++;
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
    end else begin
      rst = 1'b0;
    end
  endtask

  task automatic set(input string name, input longint value);
    case (name)
      "polarity":    polarity = value[0];
      "fast_length": fast_length = value[1:0];
      "bl_shift":    bl_shift = value[3:0];
      "holdoff":     holdoff = value[11:0];
      "threshold":   threshold = value[15:0];
      "reset":       reset_left = int'(value);
      default:       $display("ERROR unknown setting %s", name);
    endcase
  endtask

  // resets of the next run, by sample
  int reset_at [$];
  int reset_length [$];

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
      while (reset_at.size() != 0 && reset_at[0] == k) begin
        reset_left = reset_length.pop_front();
        void'(reset_at.pop_front());
      end
      step();
    end
    $fclose(file);
    run        = 1'b0;
    run_sample = -1;
    sample     = '0;
    if (reset_at.size() != 0) begin
      $display("ERROR %0d resets of run %0d were not reached", reset_at.size(), run_index);
      reset_at.delete();
      reset_length.delete();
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

    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;

    while ($fscanf(script, "%s", command) == 1) begin
      if (command == "set") begin
        void'($fscanf(script, "%s %d", text, number));
        set(text, number);
      end else if (command == "reset") begin
        void'($fscanf(script, "%d %d", value, count));
        if (reset_at.size() != 0 && value < reset_at[$])
          $display("ERROR reset at sample %0d after one at %0d", value, reset_at[$]);
        reset_at.push_back(value);
        reset_length.push_back(count);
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

    $display("runs %0d cycles %0d crossings %0d above %0d live %0d", run_index + 1, cycle, crossings_seen,
             above_seen, live_seen);
    foreach (field_mismatches[name])
      $display("ERROR %s differs in %0d cycles, the first at cycle %0d", name, field_mismatches[name],
               field_first[name]);
    if (mismatches == 0) $display("TEST PASSED");
    else $display("FAIL %0d mismatches, the first at cycle %0d", mismatches, first_mismatch);
    $finish;
  end

endmodule
