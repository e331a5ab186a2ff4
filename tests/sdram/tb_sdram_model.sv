`timescale 1ns / 1ps

module tb_sdram_model;

  real period = 10.0;
  logic clk = 1'b0;
  always #(period / 2) clk = !clk;

  logic        cke = 1'b0;
  logic [2:0]  code = 3'b111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  wire  [31:0] dq;
  assign dq = dq_enable ? dq_out : 'z;

  int errors, refreshes, reinitializations, written, read, unwritten;

  sdram_model #(.POWER_UP_NS(1000.0)) memory (
    .clk, .cke, .ras_n(code[2]), .cas_n(code[1]), .we_n(code[0]), .ba, .a, .dqm, .dq,
    .errors, .refreshes, .reinitializations, .words_written(written), .words_read(read),
    .unwritten_reads(unwritten)
  );

  // tRAS plus tRP exceed tRC at 10 ns, so this copy checks a longer tRC that can be broken alone
  int long_errors, long_refreshes, long_reinitializations, long_written, long_read, long_unwritten;

  sdram_model #(.POWER_UP_NS(1000.0), .T_RC_NS(80.0)) long_cycle (
    .clk, .cke, .ras_n(code[2]), .cas_n(code[1]), .we_n(code[0]), .ba, .a, .dqm, .dq,
    .errors(long_errors), .refreshes(long_refreshes), .reinitializations(long_reinitializations),
    .words_written(long_written), .words_read(long_read), .unwritten_reads(long_unwritten)
  );

  localparam logic [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000;

  string name;
  int failures = 0;

  // every task starts and ends at a falling edge, so pins change half a period from the sampling edge
  task automatic issue(input logic [2:0] command, input logic [1:0] bank = 0, input logic [12:0] address = 0,
                       input int after = 1);
    code = command;
    ba = bank;
    a = address;
    @(negedge clk);
    code = NOP;
    repeat (after - 1) @(negedge clk);
  endtask

  task automatic nops(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic initialize(input logic [2:0] latency = 3);
    cke = 1'b1;
    #1097;
    @(negedge clk);
    issue(PRECHARGE, 0, 13'h0400);
    nops(2);
    issue(REFRESH);
    nops(7);
    issue(REFRESH);
    nops(7);
    issue(MODE, 0, {6'b0, latency, 4'b0});
    nops(2);
  endtask

  task automatic write_word(input logic [8:0] column, input logic [31:0] word);
    code = WRITE;
    a = {4'b0, column};
    dq_out = word;
    dq_enable = 1'b1;
    @(negedge clk);
    code = NOP;
    dq_enable = 1'b0;
  endtask

  // read data must be valid from tAC after the edge before the CAS latency edge to tOH after it
  task automatic read_word(input logic [8:0] column, input logic [31:0] word);
    code = READ;
    a = {4'b0, column};
    @(posedge clk);
    #1;
    code = NOP;
    @(posedge clk);
    @(posedge clk);
    #(5.3);
    if (dq === word)
      fail($sformatf("read word %h valid before tAC", word));
    #(0.2);
    if (dq !== word)
      fail($sformatf("read word %h, %h seen at tAC", word, dq));
    @(posedge clk);
    #(2.6);
    if (dq !== word)
      fail($sformatf("read word %h, %h seen before tOH", word, dq));
    #(0.2);
    if (dq === word)
      fail($sformatf("read word %h still held after tOH", word));
    @(negedge clk);
  endtask

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_sdram_model: %s", text);
  endtask

  initial begin
    // each case breaks one rule of the part, "good" none
    if (!$value$plusargs("case=%s", name))
      name = "good";
    @(negedge clk);
    if (name == "no_precharge") begin
      cke = 1'b1;
      #1097;
      @(negedge clk);
      issue(REFRESH);
    end else if (name == "init_refreshes" || name == "before_init") begin
      cke = 1'b1;
      #1097;
      @(negedge clk);
      issue(PRECHARGE, 0, 13'h0400);
      nops(2);
      if (name == "before_init")
        issue(ACTIVE, 0, 13'd1);
      issue(REFRESH);
      nops(7);
      issue(MODE, 0, 13'h0030);
      nops(2);
    end else if (name != "early")
      initialize(name == "latency" ? 3'd2 : 3'd3);
    // an if chain rather than a case on the name, which Icarus Verilog does not run
    if (name == "good") begin
      issue(ACTIVE, 0, 13'd77);
      nops(2);
      write_word(9'd5, 32'hCAFE_0005);
      write_word(9'd6, 32'hCAFE_0006);
      read_word(9'd5, 32'hCAFE_0005);
      read_word(9'd6, 32'hCAFE_0006);
      nops(4);
      issue(PRECHARGE, 0, 0);
      nops(2);
      repeat (3) begin
        issue(REFRESH);
        nops(700);
      end
      issue(ACTIVE, 0, 13'd77);
      nops(2);
      read_word(9'd6, 32'hCAFE_0006);
      nops(4);
      if (unwritten != 0 || written != 2 || read != 3)
        fail($sformatf("model counts %0d written, %0d read, %0d unwritten", written, read, unwritten));
    end else if (name == "early") begin
      cke = 1'b1;
      nops(5);
      issue(PRECHARGE, 0, 13'h0400);
    end else if (name == "trcd") begin
      issue(ACTIVE, 1, 13'd3);
      issue(READ, 1, 0);
    end else if (name == "trp") begin
      issue(ACTIVE, 1, 13'd3);
      nops(5);
      issue(PRECHARGE, 1, 0);
      issue(ACTIVE, 1, 13'd4);
    end else if (name == "tras") begin
      issue(ACTIVE, 2, 13'd3);
      nops(2);
      issue(PRECHARGE, 2, 0);
    end else if (name == "trc") begin
      issue(ACTIVE, 2, 13'd3, 5);
      issue(PRECHARGE, 2, 0, 2);
      issue(ACTIVE, 2, 13'd4);
    end else if (name == "trfc") begin
      issue(REFRESH);
      nops(2);
      issue(ACTIVE, 0, 13'd1);
    end else if (name == "twr") begin
      issue(ACTIVE, 0, 13'd1);
      nops(5);
      write_word(9'd0, 32'h1);
      issue(PRECHARGE, 0, 0);
    end else if (name == "refresh")
      nops(800);
    else if (name == "closed")
      issue(READ, 3, 0);
    else if (name == "open") begin
      issue(ACTIVE, 3, 13'd1);
      nops(8);
      issue(ACTIVE, 3, 13'd2);
    end else if (name == "latency")
      issue(ACTIVE, 3, 13'd1);
    else if (name == "setup") begin
      #(period / 2 - 1.0);
      code = ACTIVE;
      @(posedge clk);
      #(period / 2);
      code = NOP;
    end else if (name == "hold") begin
      issue(ACTIVE, 0, 13'd1);
      nops(3);
      @(posedge clk);
      #(0.5);
      a = 13'h1FFF;
    end else if (name == "data_setup" || name == "data_hold") begin
      issue(ACTIVE, 0, 13'd1);
      nops(3);
      code = WRITE;
      dq_enable = 1'b1;
      dq_out = 32'h1;
      if (name == "data_setup") begin
        #(period / 2 - 1.0);
        dq_out = 32'h2;
        @(posedge clk);
      end else begin
        @(posedge clk);
        #(0.5);
        dq_out = 32'h3;
      end
      @(negedge clk);
      code = NOP;
      dq_enable = 1'b0;
    end else if (name == "trrd") begin
      issue(ACTIVE, 0, 13'd1);
      issue(ACTIVE, 1, 13'd1);
    end else if (name == "tras_max") begin
      issue(ACTIVE, 0, 13'd1);
      nops(12010);
    end else if (name == "refresh_open") begin
      issue(ACTIVE, 0, 13'd1);
      nops(8);
      issue(REFRESH);
    end else if (name == "mode_open") begin
      issue(ACTIVE, 0, 13'd1);
      nops(8);
      issue(MODE, 0, 13'h0030);
    end else if (name == "mode_bits")
      issue(MODE, 0, 13'h0031);
    else if (name == "interleaved")
      issue(MODE, 0, 13'h0038);
    else if (name == "unknown_pins")
      issue(3'bxx1);
    else if (name == "undriven_write") begin
      issue(ACTIVE, 0, 13'd1);
      nops(3);
      issue(WRITE, 0, 13'd1);
    end else if (name == "reserved")
      issue(MODE, 0, 13'h0430);
    else if (name == "mode_again")
      issue(MODE, 0, 13'h0030);
    else if (name == "refresh_trc") begin
      issue(ACTIVE, 0, 13'd1, 5);
      issue(PRECHARGE, 0, 0, 2);
      issue(REFRESH);
    end else if (name == "tmrd") begin
      nops(5);
      issue(PRECHARGE, 0, 13'h0400);
      nops(2);
      issue(REFRESH);
      nops(7);
      issue(REFRESH);
      nops(7);
      issue(MODE, 0, 13'h0030);
      issue(ACTIVE, 0, 13'd1);
    end else if (name == "terminate")
      issue(3'b110);
    else if (name == "auto_precharge") begin
      issue(ACTIVE, 0, 13'd1);
      nops(3);
      issue(READ, 0, 13'h0400);
    end else if (name == "write_during_read") begin
      issue(ACTIVE, 0, 13'd1);
      nops(3);
      issue(READ, 0, 0);
      nops(2);
      issue(WRITE, 0, 13'd1);
    end else if (name == "contention") begin
      issue(ACTIVE, 0, 13'd1);
      nops(2);
      code = READ;
      @(posedge clk);
      #1;
      code = NOP;
      @(posedge clk);
      @(posedge clk);
      #(6.0);
      dq_out = 32'hFFFF_FFFF;
      dq_enable = 1'b1;
      #(2.0);
      dq_enable = 1'b0;
    end else
      fail($sformatf("unknown case %s", name));
    nops(10);
    if (failures == 0 && errors == 0 && long_errors == 0)
      $display("TEST PASSED");
    $finish;
  end

endmodule
