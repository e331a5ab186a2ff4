`timescale 1ns / 1ps

module tb_reg_decoder;

  localparam int TIMEOUT = 4096;
  localparam int SILENT = -1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic              rb_valid = 1'b0;
  logic              rb_write = 1'b0;
  logic [13:0]       rb_addr = '0;
  logic [31:0]       rb_wdata = '0;
  logic              rb_ready;
  logic [1:0]        rb_status;
  logic [31:0]       rb_rdata;
  logic [7:0]        pg_valid;
  logic              pg_write;
  logic [8:0]        pg_addr;
  logic [31:0]       pg_wdata;
  logic [7:0]        pg_ready = '0;
  logic [7:0]        pg_error = '0;
  logic [7:0][31:0]  pg_rdata = '0;
  logic              vpg_valid;
  logic              vpg_write;
  logic [13:0]       vpg_addr;
  logic [31:0]       vpg_wdata;
  logic              vpg_ready = 1'b0;
  logic              vpg_error = 1'b0;
  logic [31:0]       vpg_rdata = '0;
  logic [6:0]        page_write;
  logic [6:0][8:0]   page_addr;
  logic [6:0][31:0]  page_wdata;
  logic [31:0]       bus_errors;

  reg_decoder #(.TIMEOUT(TIMEOUT)) dut (.*);

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_reg_decoder at %0t: %s", $time, text);
  endtask

  // page models: pages 0 to 7, then the variant region as page 8
  int delay [9];
  bit error_answer [9];
  int waited [9];
  int answers [9];

  // a page that answers late, after its request fell, this many cycles later
  int late [8];
  int late_count [8];
  logic [7:0] late_valid_before = '0;
  logic [7:0] late_answered = '0;

  function automatic logic [31:0] page_data(input int page, input logic [13:0] addr);
    return {8'(page), 8'hA5, 2'b00, addr};
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      pg_ready[p] <= 1'b0;
      pg_error[p] <= 1'b0;
      if (late_valid_before[p] && !pg_valid[p] && !late_answered[p] && late[p] > 0)
        late_count[p] = late[p];
      else if (late_count[p] > 0) begin
        late_count[p]--;
        if (late_count[p] == 0) begin
          pg_ready[p] <= 1'b1;
          pg_rdata[p] <= 32'hBAD0_0000 + p;
        end
      end
      late_answered[p] = pg_valid[p] ? late_answered[p] || pg_ready[p] : 1'b0;
      late_valid_before[p] = pg_valid[p];
      if (pg_valid[p] && !pg_ready[p] && delay[p] != SILENT) begin
        if (waited[p] == delay[p]) begin
          pg_ready[p] <= 1'b1;
          pg_error[p] <= error_answer[p];
          pg_rdata[p] <= page_data(p, {2'b00, 3'(p), pg_addr});
          answers[p]++;
          waited[p] = 0;
        end else
          waited[p]++;
      end else if (!pg_valid[p])
        waited[p] = 0;
    end
    vpg_ready <= 1'b0;
    vpg_error <= 1'b0;
    if (vpg_valid && !vpg_ready && delay[8] != SILENT) begin
      if (waited[8] == delay[8]) begin
        vpg_ready <= 1'b1;
        vpg_error <= error_answer[8];
        vpg_rdata <= page_data(8, vpg_addr);
        answers[8]++;
        waited[8] = 0;
      end else
        waited[8]++;
    end else if (!vpg_valid)
      waited[8] = 0;
  end

  // ports while and after a reset, and requests without an access
  bit open = 1'b0;
  bit reset_seen = 1'b0;
  int requests = 0;
  logic [7:0] pg_valid_before = '0;
  logic vpg_valid_before = 1'b0;

  // Icarus miscounts $countones of a concatenation, so the bits are counted here
  function automatic int ones(input logic [8:0] bits);
    int count = 0;
    for (int i = 0; i < 9; i++)
      count += int'(bits[i] === 1'b1);
    return count;
  endfunction

  always @(posedge clk) begin
    if (reset_seen && (pg_valid != 0 || vpg_valid || rb_ready))
      fail($sformatf("after a reset edge: pg_valid %b, vpg_valid %b, rb_ready %b", pg_valid, vpg_valid, rb_ready));
    if (!reset_seen && !open && (pg_valid != 0 || vpg_valid))
      fail($sformatf("page request without an access: pg_valid %b, vpg_valid %b", pg_valid, vpg_valid));
    if (ones({pg_valid, vpg_valid}) > 1)
      fail($sformatf("more than one page requested: pg_valid %b, vpg_valid %b", pg_valid, vpg_valid));
    requests += ones({pg_valid & ~pg_valid_before, vpg_valid && !vpg_valid_before});
    pg_valid_before = pg_valid;
    vpg_valid_before = vpg_valid;
    reset_seen = rst;
    if (rst || rb_ready)
      open = 1'b0;
    else if (rb_valid)
      open = 1'b1;
  end

  task automatic reset(input int cycles);
    rst = 1'b1;
    rb_valid = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  // one access; the bus cycles count rb_valid from its first edge to the edge that sees rb_ready
  task automatic access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                        output logic [1:0] status, output logic [31:0] rdata, output int cycles);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (rb_ready)
        break;
      if (cycles > TIMEOUT + 10) begin
        fail($sformatf("access to %h never ended", addr));
        break;
      end
      if (cycles >= 3)
        check_request(write, addr, wdata);
    end
    status = rb_status;
    rdata = rb_rdata;
    #1 rb_valid = 1'b0;
  endtask

  // what the page sees while its request is asserted
  task automatic check_request(input logic write, input logic [13:0] addr, input logic [31:0] wdata);
    int page;
    page = addr[13:9];
    if (page < 8) begin
      if (pg_valid != 8'(1 << page) && pg_valid != 0)
        fail($sformatf("access to page %0d raised pg_valid %b", page, pg_valid));
      if (pg_valid[page] && (pg_write != write || pg_addr != addr[8:0] || pg_wdata != wdata))
        fail($sformatf("page %0d sees write %b addr %h data %h", page, pg_write, pg_addr, pg_wdata));
      if (page < 7 && pg_valid[page]
          && (page_write[page] != write || page_addr[page] != addr[8:0] || page_wdata[page] != wdata))
        fail($sformatf("copy of page %0d holds write %b addr %h data %h", page, page_write[page],
                       page_addr[page], page_wdata[page]));
    end else begin
      if (pg_valid != 0)
        fail($sformatf("variant access raised pg_valid %b", pg_valid));
      if (vpg_valid && (vpg_write != write || vpg_addr != addr || vpg_wdata != wdata))
        fail($sformatf("variant region sees write %b addr %h data %h", vpg_write, vpg_addr, vpg_wdata));
    end
  endtask

  task automatic expect_access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                               input logic [1:0] wanted, input string label);
    logic [1:0] status;
    logic [31:0] rdata;
    int cycles, page, answers_before, errors_before;
    page = addr[13:9] < 8 ? int'(addr[13:9]) : 8;
    answers_before = answers[page];
    errors_before = bus_errors;
    requests = 0;
    access(write, addr, wdata, status, rdata, cycles);
    if (status != wanted)
      fail($sformatf("%s: status %0d, expected %0d", label, status, wanted));
    if (requests != 1)
      fail($sformatf("%s: %0d page requests", label, requests));
    if (wanted == 1) begin
      if (cycles != TIMEOUT)
        fail($sformatf("%s: timeout after %0d cycles, expected %0d", label, cycles, TIMEOUT));
      if (rdata != 0)
        fail($sformatf("%s: timed-out read returned %h", label, rdata));
      if (answers[page] != answers_before)
        fail($sformatf("%s: the page answered and the access still timed out", label));
    end else begin
      if (answers[page] != answers_before + 1)
        fail($sformatf("%s: status %0d without an answer of the page", label, status));
      if (cycles > TIMEOUT)
        fail($sformatf("%s: ended after %0d cycles", label, cycles));
      if (wanted == 0 && !write && rdata != page_data(page, page < 8 ? {2'b00, 3'(page), addr[8:0]} : addr))
        fail($sformatf("%s: read %h", label, rdata));
    end
    @(posedge clk);
    if (bus_errors != errors_before + int'(wanted == 1))
      fail($sformatf("%s: bus_errors %0d after %0d", label, bus_errors, errors_before));
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] rdata;
    int cycles, last_answer;

    for (int p = 0; p < 8; p++) begin
      late[p] = 0;
      late_count[p] = 0;
    end
    for (int p = 0; p < 9; p++) begin
      delay[p] = p;
      error_answer[p] = 1'b0;
      waited[p] = 0;
      answers[p] = 0;
    end
    delay[7] = SILENT;

    // idle after reset: no request until the first access
    reset(5);
    repeat (40) @(posedge clk);
    if (requests != 0 || bus_errors != 0)
      fail($sformatf("idle after reset: %0d requests, bus_errors %0d", requests, bus_errors));

    // every shell page and the variant region
    for (int p = 0; p < 7; p++) begin
      expect_access(1'b0, {2'b00, 3'(p), 9'(37 * p + 5)}, 32'h0, 2'd0, $sformatf("read page %0d", p));
      expect_access(1'b1, {2'b00, 3'(p), 9'(511 - p)}, 32'hC0DE_0000 + p, 2'd0, $sformatf("write page %0d", p));
    end
    expect_access(1'b0, 14'h1000, 32'h0, 2'd0, "read page 8");
    expect_access(1'b1, 14'h3FFF, 32'h1234_5678, 2'd0, "write page 31");

    // peer in reset, not a timeout
    error_answer[3] = 1'b1;
    expect_access(1'b0, {2'b00, 3'd3, 9'd2}, 32'h0, 2'd2, "status read of a domain in reset");
    error_answer[3] = 1'b0;

    // timeouts, counted once each
    expect_access(1'b0, {2'b00, 3'd7, 9'd0}, 32'h0, 2'd1, "first timeout");
    expect_access(1'b1, {2'b00, 3'd7, 9'd1}, 32'hFFFF_FFFF, 2'd1, "second timeout");
    delay[8] = SILENT;
    expect_access(1'b0, 14'h2345, 32'h0, 2'd1, "variant timeout");
    if (bus_errors != 3)
      fail($sformatf("bus_errors %0d after three timeouts", bus_errors));

    // an answer after the request fell belongs to no access, even while the next one runs
    for (int gap = 1; gap <= 6; gap++) begin
      delay[5] = SILENT;
      late[5] = gap;
      expect_access(1'b0, {2'b00, 3'd5, 9'd3}, 32'h0, 2'd1, $sformatf("timeout of a page that answers %0d late", gap));
      expect_access(1'b0, {2'b00, 3'd7, 9'd4}, 32'h0, 2'd1, $sformatf("timeout behind a late answer %0d", gap));
    end
    late[5] = 0;
    delay[5] = 5;
    if (bus_errors != 15)
      fail($sformatf("bus_errors %0d after fifteen timeouts", bus_errors));

    // a page that answers at the last moment wins, one cycle later it is too late
    last_answer = -1;
    for (int d = TIMEOUT - 8; d <= TIMEOUT; d++) begin
      delay[8] = d;
      requests = 0;
      access(1'b0, 14'h1800, 32'h0, status, rdata, cycles);
      if (cycles > TIMEOUT)
        fail($sformatf("page delay %0d: access took %0d cycles", d, cycles));
      if (status == 0) begin
        if (last_answer != d - 1 && last_answer != -1)
          fail($sformatf("page delay %0d answered after a timeout at a shorter delay", d));
        last_answer = d;
        if (rdata != page_data(8, 14'h1800))
          fail($sformatf("page delay %0d: read %h", d, rdata));
      end else if (status != 1 || cycles != TIMEOUT)
        fail($sformatf("page delay %0d: status %0d after %0d cycles", d, status, cycles));
      @(posedge clk);
    end
    if (last_answer == -1 || last_answer == TIMEOUT)
      fail($sformatf("no boundary between answers and timeouts (last answer at delay %0d)", last_answer));
    delay[8] = last_answer;
    access(1'b0, 14'h1801, 32'h0, status, rdata, cycles);
    if (status != 0 || cycles != TIMEOUT)
      fail($sformatf("the latest answer ended in cycle %0d with status %0d, expected %0d and 0",
                     cycles, status, TIMEOUT));
    @(posedge clk);

    // reset in the middle of an access, then an access in the first cycle after release
    delay[8] = SILENT;
    @(negedge clk);
    rb_valid = 1'b1;
    rb_addr = 14'h2000;
    rb_write = 1'b0;
    repeat (100) @(posedge clk);
    #1 rst = 1'b1;
    rb_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (bus_errors != 0)
      fail($sformatf("bus_errors %0d after a reset", bus_errors));
    #1 rst = 1'b0;
    delay[8] = 2;
    expect_access(1'b0, 14'h2001, 32'h0, 2'd0, "access in the first cycle after a reset");
    repeat (20) @(posedge clk);

    // reset while a page answers, then idle
    delay[2] = 1;
    @(negedge clk);
    rb_valid = 1'b1;
    rb_addr = {2'b00, 3'd2, 9'd9};
    repeat (3) @(posedge clk);
    #1 rst = 1'b1;
    rb_valid = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst = 1'b0;
    requests = 0;
    repeat (50) @(posedge clk);
    if (requests != 0)
      fail($sformatf("%0d requests after a reset with no access", requests));
    expect_access(1'b0, {2'b00, 3'd2, 9'd10}, 32'h0, 2'd0, "read after a reset in mid-answer");

    if (failures == 0)
      $display("TEST PASSED");
    $finish;
  end

endmodule
