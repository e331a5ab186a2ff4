`timescale 1ns / 1ps

module tb_sdram_dma #(
  parameter int RING_LOG2 = 24,
  parameter int FLUSH_IDLE = 32
);

  // clocks, the SDRAM clock leads sys_clk by 2.5 ns
  logic sys_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic sys_rst = 1'b1;
  always #5 sys_clk = !sys_clk;
  initial begin
    #2.5;
    forever begin
      sdram_clk = 1'b1;
      #5 sdram_clk = 1'b0;
      #5;
    end
  end

  logic [1:0]       prod_req = '0;
  logic [1:0][23:0] prod_req_words = '0;
  logic [1:0]       prod_grant, prod_refuse;
  logic [1:0]       prod_valid = '0;
  logic [1:0][31:0] prod_data = '0;
  logic [1:0]       prod_ready;
  logic [1:0]       prod_abort = '0;

  // the stream link stands down for a cut, and its ready falls with it
  logic        stream_valid, stream_ready, ready_draw = 1'b0;
  logic        stream_up = 1'b1;
  logic        stream_up_seen = 1'b1;
  logic [31:0] stream_data;

  assign stream_ready = ready_draw && stream_up;

  logic        dma_cmd_valid, dma_cmd_ready, cmd_valid, cmd_ready, cmd_write;
  logic [23:0] cmd_addr;
  logic [7:0]  cmd_len;
  logic        wr_req, rd_valid, init_done, refresh_strobe;
  logic [31:0] wr_data, rd_data;

  logic        pg_valid = 1'b0;
  logic [8:0]  pg_addr = '0;
  logic        pg_ready, pg_error;
  logic [31:0] pg_rdata, lost_events;

  logic        sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  int model_errors, model_refreshes, model_reinitializations, model_written, model_read, model_unwritten;

  // writes held back from the controller while stalled
  bit stall_writes = 1'b0;
  assign cmd_valid = dma_cmd_valid && !(stall_writes && cmd_write);
  assign dma_cmd_ready = cmd_ready && !(stall_writes && cmd_write);

  event_dma #(.PRODUCERS(2), .RING_LOG2(RING_LOG2), .FLUSH_IDLE(FLUSH_IDLE)) dma (
    .sys_clk, .sys_rst,
    .prod_req, .prod_req_words, .prod_grant, .prod_refuse, .prod_valid, .prod_data, .prod_ready, .prod_abort,
    .stream_valid, .stream_data, .stream_ready, .stream_up,
    .cmd_valid(dma_cmd_valid), .cmd_ready(dma_cmd_ready), .cmd_write, .cmd_addr, .cmd_len,
    .wr_req, .wr_data, .rd_valid, .rd_data,
    .sdram_init_done(init_done), .refresh_strobe,
    .pg_valid, .pg_write(1'b0), .pg_addr, .pg_wdata(32'h0), .pg_ready, .pg_error, .pg_rdata,
    .lost_events
  );

  sdram_ctrl controller (
    .sys_clk, .sys_rst,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_req, .wr_data, .rd_valid, .rd_data,
    .init_done, .refresh_strobe,
    .sdram_cke, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // read data reach the capture register 3.7 ns after tAC: the 2.5 ns clock
  // advance, 1.2 ns of output path and board, folded into the clocks above
  sdram_model #(.DQ_DELAY_NS(3.7), .RESET_EXCEPTION(1)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .errors(model_errors), .refreshes(model_refreshes), .reinitializations(model_reinitializations),
    .words_written(model_written), .words_read(model_read), .unwritten_reads(model_unwritten)
  );

  // script lines: thread (producers 0 and 1, control 2), command and two numbers
  typedef struct {
    int    thread;
    string command;
    longint a;
    longint b;
  } line_t;

  line_t script [$];
  int    log_file;
  longint cycle = 0;
  int    failures = 0;
  bit    flags [int];
  int    ready_percent = 100;
  int    valid_percent [2] = '{100, 100};
  int    resets = 0;
  bit    producer_done [2];
  longint last_stream = 0;
  logic [31:0] random = 32'h1234_5678;

  always @(posedge sys_clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_sdram_dma cycle %0d: %s", cycle, text);
  endtask

  function automatic int chance();
    random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
    return int'(random % 100);
  endfunction

  initial begin
    string path, text, command;
    int handle, thread, count;
    longint a, b;
    if (!$value$plusargs("script=%s", path)) begin
      $display("ERROR tb_sdram_dma: no +script");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR tb_sdram_dma: cannot open %s", path);
      $finish;
    end
    while ($fgets(text, handle)) begin
      a = 0;
      b = 0;
      count = $sscanf(text, "%d %s %d %d", thread, command, a, b);
      if (count >= 2)
        script.push_back('{thread, command, a, b});
    end
    $fclose(handle);
    if (!$value$plusargs("log=%s", path))
      path = "run.log";
    log_file = $fopen(path, "w");
  end

  // stream sink
  always @(posedge sys_clk) begin
    if (stream_valid && stream_ready && !sys_rst) begin
      $fdisplay(log_file, "stream %h %0d", stream_data, cycle);
      last_stream = cycle;
    end
    if (stream_up_seen && !stream_up)
      $fdisplay(log_file, "cut %0d", cycle);
    stream_up_seen = stream_up;
    ready_draw <= chance() < ready_percent;
  end

  // producer port rules
  for (genvar p = 0; p < 2; p++) begin : port_check
    always @(posedge sys_clk)
      if (!sys_rst) begin
        if ((prod_grant[p] || prod_refuse[p]) && !prod_req[p])
          fail($sformatf("producer %0d answered without a request", p));
        if (prod_grant[p] && prod_refuse[p])
          fail($sformatf("producer %0d granted and refused at once", p));
      end else if (prod_grant[p] || prod_refuse[p] || prod_ready[p])
        fail($sformatf("producer %0d port active during the reset", p));
  end

  always @(posedge sys_clk)
    if (sys_rst && cmd_ready)
      fail("command port ready during the reset");

  // producers
  // every process drives and samples 1 ns after the clock edge, as a registered circuit would
  task automatic tick();
    @(posedge sys_clk);
    #1;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) tick();
  endtask

  task automatic request(input int p, input longint words, input longint expected, input longint abort_delay,
                         input bit at_release, output bit granted, input bit retry = 1'b0);
    longint waited = 0;
    bit answered = 1'b0;
    bit aborted = 1'b0;
    granted = 1'b0;
    if (at_release)
      @(negedge sys_rst);
    prod_req[p] = 1'b1;
    prod_req_words[p] = 24'(words);
    while (!answered) begin
      tick();
      if (sys_rst) begin
        $fdisplay(log_file, "cutrequest %0d %0d", p, cycle);
        break;
      end
      if (prod_grant[p] || prod_refuse[p]) begin
        answered = 1'b1;
        granted = prod_grant[p];
        if (granted)
          $fdisplay(log_file, "grant %0d %0d %0d", p, words, cycle);
        else if (!retry)
          $fdisplay(log_file, "refuse %0d %0d %0d", p, words, cycle);
        if (expected == 1 && !granted)
          fail($sformatf("producer %0d: %0d words refused, grant expected", p, words));
        if (expected == 2 && granted)
          fail($sformatf("producer %0d: %0d words granted, refusal expected", p, words));
      end
      waited++;
      prod_abort[p] = abort_delay >= 0 && waited == abort_delay + 1 && !answered;
      if (prod_abort[p]) begin
        aborted = 1'b1;
        $fdisplay(log_file, "abort %0d %0d", p, cycle);
      end
    end
    if (answered)
      tick();
    prod_req[p] = 1'b0;
    prod_abort[p] = 1'b0;
    if (aborted && granted) begin
      $fdisplay(log_file, "abandoned %0d %0d", p, cycle);
      granted = 1'b0;
    end
  endtask

  task automatic send(input int p, input logic [31:0] word, output bit cut);
    bit accepted;
    cut = 1'b0;
    while (chance() >= valid_percent[p]) begin
      tick();
      if (sys_rst) begin
        cut = 1'b1;
        $fdisplay(log_file, "cutword %0d %0d", p, cycle);
        return;
      end
    end
    prod_valid[p] = 1'b1;
    prod_data[p] = word;
    do begin
      #1;
      accepted = prod_ready[p] && !sys_rst;
      tick();
      if (sys_rst && !accepted) begin
        cut = 1'b1;
        $fdisplay(log_file, "cutword %0d %0d", p, cycle);
        break;
      end
    end while (!accepted);
    prod_valid[p] = 1'b0;
  endtask

  task automatic producer(input int p);
    bit granted = 1'b0;
    bit cut;
    longint words = 0;
    longint sent = 0;
    line_t lines [$];
    lines = script.find(item) with (item.thread == p);
    for (int n = 0; n < lines.size(); n++) begin
      line_t line;
      line = lines[n];
      case (line.command)
        "req": begin
          request(p, line.a, line.b, -1, 1'b0, granted);
          words = line.a;
          sent = 0;
        end
        "reqretry": begin
          // a producer that waits for space, asking again after every refusal
          do begin
            request(p, line.a, 0, -1, 1'b0, granted, 1'b1);
            if (!granted) begin
              $fdisplay(log_file, "retry %0d %0d", p, cycle);
              wait_cycles(line.b);
            end
          end while (!granted && !sys_rst);
          words = line.a;
          sent = 0;
        end
        "reqabort": begin
          request(p, line.a, 0, line.b, 1'b0, granted);
          words = line.a;
          sent = 0;
        end
        "reqrelease": begin
          request(p, line.a, 0, -1, 1'b1, granted);
          words = line.a;
          sent = 0;
        end
        "record":
          // b more words of the granted record, tagged with a[15:0], going on from the last word sent
          if (granted) begin
            for (longint i = sent, last = sent + line.b; i < last; i++) begin
              send(p, i == 0 ? {8'h10, 24'(words)} : {line.a[15:0], i[15:0]}, cut);
              if (cut) begin
                granted = 1'b0;
                break;
              end
              sent++;
            end
            if (granted && sent == words) begin
              $fdisplay(log_file, "done %0d %0d", p, cycle);
              granted = 1'b0;
            end
          end
        "word":
          if (granted) begin
            send(p, line.a[31:0], cut);
            if (cut)
              granted = 1'b0;
            else begin
              $fdisplay(log_file, "word %0d %h", p, line.a[31:0]);
              sent++;
              if (sent == words) begin
                $fdisplay(log_file, "done %0d %0d", p, cycle);
                granted = 1'b0;
              end
            end
          end
        "abort": begin
          prod_abort[p] = 1'b1;
          tick();
          prod_abort[p] = 1'b0;
          $fdisplay(log_file, "abort %0d %0d", p, cycle);
          granted = 1'b0;
        end
        "gap": valid_percent[p] = int'(line.a);
        "idle": wait_cycles(line.a);
        "signal": flags[int'(line.a)] = 1'b1;
        "wait": while (!flags.exists(int'(line.a))) tick();
        default: fail($sformatf("unknown producer command %s", line.command));
      endcase
    end
    producer_done[p] = 1'b1;
  endtask

  // control
  task automatic page_read(input logic [8:0] address, input bit at_release);
    longint waited = 0;
    pg_valid = 1'b1;
    pg_addr = address;
    do begin
      tick();
      waited++;
    end while (!pg_ready && waited < 100);
    if (!pg_ready)
      fail($sformatf("page 5 offset %0d not answered", address));
    $fdisplay(log_file, "page %0d %h %0d %0d", address, pg_rdata, pg_error, waited);
    tick();
    pg_valid = 1'b0;
  endtask

  task automatic control();
    longint window, busy;
    line_t lines [$];
    lines = script.find(item) with (item.thread == 2);
    for (int n = 0; n < lines.size(); n++) begin
      line_t line;
      line = lines[n];
      case (line.command)
        "stall": stall_writes = line.a != 0;
        "ready": ready_percent = int'(line.a);
        "empty": begin
          repeat (line.a) begin
            tick();
            if (stream_valid)
              fail("stream word offered while none may be committed");
          end
        end
        "reset": begin
          tick();
          sys_rst = 1'b1;
          resets++;
          $fdisplay(log_file, "reset %0d", cycle);
          wait_cycles(line.a);
          sys_rst = 1'b0;
          // a page read in the first cycle after the release
          if (line.b > 0)
            page_read(9'(line.b - 1), 1'b0);
        end
        "cut": begin
          stream_up = 1'b0;
          wait_cycles(line.a);
          stream_up = 1'b1;
        end
        "init": while (!init_done) tick();
        "page": page_read(9'(line.a), 1'b0);
        "measure": begin
          busy = 0;
          window = line.a;
          repeat (window) begin
            @(posedge sys_clk);
            busy += longint'(wr_req) + longint'(rd_valid);
          end
          $fdisplay(log_file, "efficiency %0d %0d", busy, window);
        end
        "idle": wait_cycles(line.a);
        "signal": flags[int'(line.a)] = 1'b1;
        "wait": while (!flags.exists(int'(line.a))) tick();
        default: fail($sformatf("unknown control command %s", line.command));
      endcase
    end
  endtask

  // burst lengths seen at the controller
  longint bursts [int];
  always @(posedge sys_clk)
    if (cmd_valid && cmd_ready) begin
      if (cmd_len == 0 || cmd_len > 128 || int'(cmd_addr[6:0]) + int'(cmd_len) > 128)
        fail($sformatf("burst of %0d words at %h crosses a 128-word boundary", cmd_len, cmd_addr));
      bursts[{int'(cmd_write), 8'(cmd_len)}] = bursts.exists({int'(cmd_write), 8'(cmd_len)})
                                              ? bursts[{int'(cmd_write), 8'(cmd_len)}] + 1 : 1;
    end

  initial begin
    longint limit;
    if (!$value$plusargs("limit=%d", limit))
      limit = 2_000_000;
    repeat (20) tick();
    sys_rst = 1'b0;
    fork
      producer(0);
      producer(1);
      begin
        control();
        // drain: both producers finished and no stream word for a while
        while (!(producer_done[0] && producer_done[1] && init_done)) tick();
        last_stream = cycle;
        while (cycle - last_stream < 4000) tick();
        for (int address = 0; address < 10; address++)
          page_read(9'(address), 1'b0);
        $fdisplay(log_file, "lost %h", lost_events);
        foreach (bursts[key])
          $fdisplay(log_file, "bursts %0d %0d %0d", key >> 8, key & 255, bursts[key]);
        $fdisplay(log_file, "model %0d %0d %0d %0d %0d %0d", model_errors, model_refreshes,
                  model_reinitializations, model_written, model_read, model_unwritten);
        $fdisplay(log_file, "resets %0d", resets);
        $fclose(log_file);
        if (failures == 0 && model_errors == 0)
          $display("TEST PASSED");
        $finish;
      end
      begin
        while (cycle < limit) tick();
        $display("ERROR tb_sdram_dma: no end after %0d cycles, last stream word at cycle %0d, requests %b",
                 limit, last_stream, prod_req);
        for (int address = 0; address < 10; address++) begin
          page_read(9'(address), 1'b0);
          $display("ERROR tb_sdram_dma: page 5 offset %0d reads %h", address, pg_rdata);
        end
        $finish;
      end
    join_none
  end

endmodule
