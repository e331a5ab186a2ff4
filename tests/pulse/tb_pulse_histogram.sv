`timescale 1ns / 1ps

module tb_pulse_histogram;

  logic clk = 1'b0;
  always #6.25 clk = !clk;

  logic        rst = 1'b1;
  logic        unit_rst = 1'b1;
  logic        loaded = 1'b0;
  logic [3:0]  clear_request = '0;
  logic [3:0]  clear_done;
  logic        settled;
  logic        update_valid = 1'b0;
  logic [10:0] update_bin = '0;
  logic        host_valid = 1'b0;
  logic [10:0] host_bin = '0;
  logic        dump_start = 1'b0;
  logic        dump_allow = 1'b0;
  logic        host_done;
  logic        dump_done;
  logic [31:0] read_data;

  pulse_histogram dut (.*);

  int errors = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %s", what);
  endfunction

  // Inputs change after the falling edge and the outputs of the rising edge are logged with it, so a trace line
  // holds the inputs that one edge takes and the outputs that it gives.
  int cycle = 0;
  int trace = 0;

  task automatic step();
    @(posedge clk);
    #1;
    $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, rst, loaded,
              clear_request, update_valid, update_bin, host_valid, host_bin, dump_start, dump_allow, host_done,
              dump_done, read_data, clear_done, settled);
    cycle++;
    @(negedge clk);
  endtask

  initial begin
    string stimulus_path, trace_path, command;
    int stimulus, value, bin, repeats, limit;
    logic [31:0] count;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
    stimulus = $fopen(stimulus_path, "r");
    trace = $fopen(trace_path, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("FAIL cannot open %s or %s", stimulus_path, trace_path);
      $finish;
    end
    @(negedge clk);

    while ($fscanf(stimulus, "%s", command) == 1) begin
      if (command == "c") begin
        // one cycle of inputs: loaded, clear request, update, host read, dump start and allow, repeated
        void'($fscanf(stimulus, "%d %d %d %d %d %d %d %d %d", value, clear_request, update_valid, update_bin,
                      host_valid, host_bin, dump_start, dump_allow, repeats));
        loaded = value[0];
        for (int i = 0; i < repeats; i++) step();
        update_valid = 1'b0;
        host_valid = 1'b0;
        dump_start = 1'b0;
      end else if (command == "reset") begin
        // a processing reset keeps the clear request count, a unit reset restarts it
        void'($fscanf(stimulus, "%d %d", repeats, value));
        rst = 1'b1;
        unit_rst = value[0];
        loaded = 1'b0;
        if (unit_rst) clear_request = '0;
        update_valid = 1'b0;
        host_valid = 1'b0;
        dump_start = 1'b0;
        for (int i = 0; i < repeats; i++) step();
        rst = 1'b0;
        unit_rst = 1'b0;
      end else if (command == "settle") begin
        // idle until the histogram has taken the settings after the release
        void'($fscanf(stimulus, "%d", limit));
        step();
        loaded = 1'b1;
        for (int i = 0; i < limit && !settled; i++) step();
        if (!settled) fault($sformatf("settled still low %0d cycles after the release", limit));
      end else if (command == "preload") begin
        // a count placed in a bin of the current epoch, which is 0 from the reset to the first clear
        void'($fscanf(stimulus, "%d %d", bin, count));
        dut.counts[bin] = {1'b0, count};
        $fdisplay(trace, "preload %0d %0d %0d", cycle, bin, count);
      end else begin
        fault($sformatf("unknown command %s", command));
        break;
      end
    end

    $fclose(trace);
    $display("%0d cycles", cycle);
    if (errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
