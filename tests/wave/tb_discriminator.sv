`timescale 1ns / 1ps

module tb_discriminator;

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

  logic               crossing;
  logic               above;
  logic signed [15:0] fast;
  logic signed [13:0] sample_out;
  logic               live;
  logic signed [15:0] baseline;

  chan_discriminator dut (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .sample      (sample),
    .polarity    (polarity),
    .fast_length (fast_length),
    .bl_shift    (bl_shift),
    .holdoff     (holdoff),
    .threshold   (threshold),
    .crossing    (crossing),
    .above       (above),
    .fast        (fast),
    .sample_out  (sample_out),
    .live        (live),
    .baseline    (baseline)
  );

  // one expected line per sample: x, f, b, above, cross
  logic signed [13:0] x_list [$];
  logic signed [15:0] f_list [$];
  logic signed [15:0] b_list [$];
  logic               above_list [$];
  logic               cross_list [$];

  int errors = 0;
  int checked = 0;
  int crosses = 0;
  int latency = 6;
  int first_cross_latency = -1;

  task automatic mismatch(input string what, input int run_index, input int n, input longint got,
                          input longint want);
    errors++;
    if (errors <= 20)
      $display("ERROR run %0d sample %0d: %s is %0d, model %0d", run_index, n, what, got, want);
  endtask

  task automatic check_idle(input int run_index, input int n);
    if (crossing || above || live || fast != 0 || baseline != 0 || sample_out != 0)
      mismatch("an output while idle", run_index, n, {crossing, above, live}, 0);
  endtask

  task automatic play(input int run_index);
    int count = x_list.size();
    for (int k = 0; k < count + latency + 3; k++) begin
      @(negedge clk);
      if (k >= latency && k - latency < count) begin
        int n = k - latency;
        checked++;
        if (!live) mismatch("live", run_index, n, live, 1);
        if (sample_out != x_list[n]) mismatch("sample_out", run_index, n, sample_out, x_list[n]);
        if (fast != f_list[n]) mismatch("fast", run_index, n, fast, f_list[n]);
        if (baseline != b_list[n]) mismatch("baseline", run_index, n, baseline, b_list[n]);
        if (above != above_list[n]) mismatch("above", run_index, n, above, above_list[n]);
        if (crossing != cross_list[n]) mismatch("cross", run_index, n, crossing, cross_list[n]);
        if (cross_list[n]) crosses++;
      end else if (k < latency) begin
        if (crossing || above) mismatch("an output in the pipeline fill", run_index, k, 1, 0);
      end else if (k >= count + latency + 1) begin
        check_idle(run_index, k);
      end
      if (crossing && first_cross_latency < 0)
        for (int n = 0; n < count; n++)
          if (cross_list[n]) begin
            first_cross_latency = k - n;
            break;
          end
      run    = k < count;
      sample = k < count ? x_list[k] : 14'sd0;
    end
  endtask

  initial begin
    string path;
    int file;
    int runs = 0;
    int count, p, l, k, h, t;
    int x, f, b, a, c;

    if (!$value$plusargs("vectors=%s", path)) path = "discriminator.txt";
    void'($value$plusargs("latency=%d", latency));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while ($fscanf(file, "run %d %d %d %d %d %d\n", count, p, l, k, h, t) == 6) begin
      x_list.delete(); f_list.delete(); b_list.delete(); above_list.delete(); cross_list.delete();
      for (int n = 0; n < count; n++) begin
        if ($fscanf(file, "%d %d %d %d %d\n", x, f, b, a, c) != 5) begin
          $display("ERROR short vector file at run %0d sample %0d", runs, n);
          $finish;
        end
        x_list.push_back(14'(x));
        f_list.push_back(16'(f));
        b_list.push_back(16'(b));
        above_list.push_back(a != 0);
        cross_list.push_back(c != 0);
      end

      // settings change with the channel idle
      @(negedge clk);
      polarity    = p[0];
      fast_length = l[1:0];
      bl_shift    = k[3:0];
      holdoff     = h[11:0];
      threshold   = t[15:0];
      repeat (3) @(negedge clk);
      play(runs);
      runs++;
    end

    $display("runs %0d, samples compared %0d, crosses %0d, first cross after %0d cycles", runs, checked,
             crosses, first_cross_latency);
    if (runs == 0) $display("ERROR no run in %s", path);
    if (crosses == 0) $display("ERROR no cross in any run");
    if (first_cross_latency != 6) $display("ERROR cross latency %0d cycles, the specification gives 6",
                                          first_cross_latency);
    if (errors == 0 && runs > 0) $display("TEST PASSED");
    else $display("FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
