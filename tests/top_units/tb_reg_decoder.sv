`timescale 1ns / 1ps

// The decoder with the group and page stages of the shell and a copy of the
// variant core's boundary stages. Leaves 0 to 7 are pages 0 to 7 (page 3 its
// own registers), leaf 8 is the variant region and leaves 9 and 10 the left
// and right capture windows of page 3. Leaves 6 and 8 return their own tags.
module tb_reg_decoder;

  localparam int TIMEOUT = 4096;
  localparam int SILENT = -1;
  localparam int LEAVES = 11;
  localparam int VARIANT = 8;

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
  logic [5:0]        req_valid;
  logic [5:0]        req_write;
  logic [5:0][13:0]  req_addr;
  logic [5:0][31:0]  req_wdata;
  logic [5:0][3:0]   req_tag;
  logic [5:0]        ans_ready;
  logic [5:0]        ans_error;
  logic [5:0][31:0]  ans_rdata;
  logic [5:0][3:0]   ans_tag;
  logic [31:0]       bus_errors;
  logic [31:0]       stale_answers;

  reg_decoder #(.TIMEOUT(TIMEOUT)) dut (.*);

  // leaves as the pages see them
  logic [LEAVES-1:0]       leaf_valid;
  logic [LEAVES-1:0]       leaf_write;
  logic [LEAVES-1:0][13:0] leaf_addr;
  logic [LEAVES-1:0][31:0] leaf_wdata;
  logic [LEAVES-1:0][3:0]  leaf_tag;
  logic [LEAVES-1:0]       leaf_ready = '0;
  logic [LEAVES-1:0]       leaf_error = '0;
  logic [LEAVES-1:0][31:0] leaf_rdata = '0;
  logic [LEAVES-1:0][3:0]  leaf_answer_tag = '0;

  // centre group, pages 0, 1, 2, 3, 6 and 7
  logic [5:0]       centre_valid;
  logic [5:0]       centre_write;
  logic [5:0][8:0]  centre_addr;
  logic [5:0][31:0] centre_wdata;
  logic [5:0][3:0]  centre_tag;
  int               centre_leaf [6] = '{0, 1, 2, 3, 6, 7};
  logic [5:0]       centre_ready;
  logic [5:0]       centre_error;
  logic [5:0][31:0] centre_rdata;
  logic [5:0][3:0]  centre_answer_tag;

  reg_group #(.PAGES(6), .NUMBERS({3'd7, 3'd6, 3'd3, 3'd2, 3'd1, 3'd0}), .OWN_TAGS(6'b01_0000)) centre (
    .clk(clk), .rst(rst),
    .in_valid(req_valid[0]), .in_write(req_write[0]), .in_addr(req_addr[0]), .in_wdata(req_wdata[0]),
    .in_tag(req_tag[0]), .out_ready(ans_ready[0]), .out_error(ans_error[0]), .out_rdata(ans_rdata[0]),
    .out_tag(ans_tag[0]),
    .pg_valid(centre_valid), .pg_write(centre_write), .pg_addr(centre_addr), .pg_wdata(centre_wdata),
    .pg_tag(centre_tag), .pg_ready(centre_ready), .pg_error(centre_error), .pg_rdata(centre_rdata),
    .pg_answer_tag(centre_answer_tag)
  );

  for (genvar i = 0; i < 6; i++) begin : centre_leaves
    localparam int L = i < 4 ? i : i + 2;
    assign leaf_valid[L]        = centre_valid[i];
    assign leaf_write[L]        = centre_write[i];
    assign leaf_addr[L]         = 14'(centre_addr[i]);
    assign leaf_wdata[L]        = centre_wdata[i];
    assign leaf_tag[L]          = centre_tag[i];
    assign centre_ready[i]      = leaf_ready[L];
    assign centre_error[i]      = leaf_error[L];
    assign centre_rdata[i]      = leaf_rdata[L];
    assign centre_answer_tag[i] = leaf_answer_tag[L];
  end

  // groups of one page: network (leaf 4), buffer (leaf 5), left and right windows
  for (genvar g = 1; g < 5; g++) begin : single
    localparam int L = g == 1 ? 4 : g == 2 ? 5 : g + 6;
    localparam int BITS = g < 3 ? 9 : 7;
    logic [BITS-1:0] addr;

    reg_group #(.ADDRESS_BITS(BITS)) group (
      .clk(clk), .rst(rst),
      .in_valid(req_valid[g]), .in_write(req_write[g]), .in_addr(req_addr[g]), .in_wdata(req_wdata[g]),
      .in_tag(req_tag[g]), .out_ready(ans_ready[g]), .out_error(ans_error[g]), .out_rdata(ans_rdata[g]),
      .out_tag(ans_tag[g]),
      .pg_valid(leaf_valid[L]), .pg_write(leaf_write[L]), .pg_addr(addr), .pg_wdata(leaf_wdata[L]),
      .pg_tag(leaf_tag[L]), .pg_ready(leaf_ready[L]), .pg_error(leaf_error[L]), .pg_rdata(leaf_rdata[L]),
      .pg_answer_tag(leaf_answer_tag[L])
    );

    assign leaf_addr[L] = 14'(addr);
  end

  // the variant boundary: landing registers, page stage, answer registers
  logic        land_valid;
  logic        land_write;
  logic [13:0] land_addr;
  logic [31:0] land_wdata;
  logic [3:0]  land_tag;
  logic [3:0]  variant_tag;

  always_ff @(posedge clk) begin
    land_write    <= req_write[5];
    land_addr     <= req_addr[5];
    land_wdata    <= req_wdata[5];
    ans_error[5]  <= leaf_error[VARIANT];
    ans_rdata[5]  <= leaf_rdata[VARIANT];
    ans_tag[5]    <= variant_tag;
  end

  always_ff @(posedge clk)
    if (rst) begin
      land_valid   <= 1'b0;
      land_tag     <= '0;
      ans_ready[5] <= 1'b0;
    end else begin
      land_valid   <= req_valid[5];
      land_tag     <= req_tag[5];
      ans_ready[5] <= leaf_ready[VARIANT];
    end

  reg_page_port #(.ADDRESS_BITS(14), .OWN_TAG(1'b1)) variant_page (
    .clk(clk), .rst(rst),
    .in_valid(land_valid), .in_write(land_write), .in_addr(land_addr), .in_wdata(land_wdata), .in_tag(land_tag),
    .pg_valid(leaf_valid[VARIANT]), .pg_write(leaf_write[VARIANT]), .pg_addr(leaf_addr[VARIANT]),
    .pg_wdata(leaf_wdata[VARIANT]), .pg_tag(leaf_tag[VARIANT]), .pg_ready(leaf_ready[VARIANT]),
    .pg_answer_tag(leaf_answer_tag[VARIANT]), .answer_tag(variant_tag)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_reg_decoder at %0t: %s", $time, text);
  endtask

  // Page models. A page answers `delay` cycles after it sees its request, or
  // never (SILENT). A late page answers `late` cycles after its request fell
  // unanswered, with a wrong datum and the tag of that request; a page with
  // its own tags may do so while its next access runs.
  int delay [LEAVES];
  bit error_answer [LEAVES];
  int waited [LEAVES];
  int answers [LEAVES];
  int late [LEAVES];
  int late_count [LEAVES];
  logic [3:0] late_tag [LEAVES];
  logic [LEAVES-1:0] valid_before = '0;
  logic [LEAVES-1:0] answered = '0;
  logic [3:0] taken_tag [LEAVES];
  bit own_tags [LEAVES];

  function automatic logic [31:0] page_data(input int leaf, input logic [13:0] addr);
    return {8'(leaf), 8'hA5, 2'b00, addr};
  endfunction

  always @(posedge clk)
    for (int p = 0; p < LEAVES; p++) begin
      bit fired;
      fired = 1'b0;
      leaf_ready[p] <= 1'b0;
      leaf_error[p] <= 1'b0;
      if (valid_before[p] && !leaf_valid[p] && !answered[p] && late[p] > 0) begin
        late_count[p] = late[p];
        late_tag[p] = taken_tag[p];
      end else if (late_count[p] > 0) begin
        late_count[p]--;
        if (late_count[p] == 0) begin
          leaf_ready[p] <= 1'b1;
          leaf_rdata[p] <= 32'hBAD0_0000 + p;
          leaf_answer_tag[p] <= late_tag[p];
          fired = 1'b1;
        end
      end
      answered[p] = leaf_valid[p] ? answered[p] || leaf_ready[p] : 1'b0;
      valid_before[p] = leaf_valid[p];
      if (leaf_valid[p]) taken_tag[p] = leaf_tag[p];
      if (fired) begin
      end else if (leaf_valid[p] && !leaf_ready[p] && delay[p] != SILENT) begin
        if (waited[p] == delay[p]) begin
          leaf_ready[p] <= 1'b1;
          leaf_error[p] <= error_answer[p];
          leaf_rdata[p] <= page_data(p, leaf_addr[p]);
          leaf_answer_tag[p] <= leaf_tag[p];
          answers[p]++;
          waited[p] = 0;
        end else
          waited[p]++;
      end else if (!leaf_valid[p])
        waited[p] = 0;
    end

  // ports while and after a reset, requests without an access, one tag per access
  logic [LEAVES-1:0] valid_seen = '0;
  bit open = 1'b0;
  int closing = 0;
  bit reset_seen = 1'b0;
  int requests = 0;
  logic [3:0] last_tag = '0;

  // Icarus miscounts $countones of a concatenation, so the bits are counted here
  function automatic int ones(input logic [LEAVES-1:0] bits);
    int count = 0;
    for (int i = 0; i < LEAVES; i++)
      count += int'(bits[i] === 1'b1);
    return count;
  endfunction

  always @(posedge clk) begin
    if (reset_seen && (leaf_valid != 0 || req_valid != 0 || rb_ready))
      fail($sformatf("after a reset edge: leaf_valid %b, req_valid %b, rb_ready %b", leaf_valid, req_valid, rb_ready));
    if (!reset_seen && !open && closing == 0 && leaf_valid != 0)
      fail($sformatf("page request without an access: leaf_valid %b", leaf_valid));
    if (ones(leaf_valid) > 1)
      fail($sformatf("more than one page requested: leaf_valid %b", leaf_valid));
    for (int p = 0; p < LEAVES; p++)
      if (leaf_valid[p] && !valid_seen[p]) begin
        requests++;
        if (leaf_tag[p] != 4'(last_tag + 1))
          fail($sformatf("leaf %0d: tag %0d after a request with tag %0d", p, leaf_tag[p], last_tag));
        if (leaf_tag[p] != dut.tag)
          fail($sformatf("leaf %0d: tag %0d while the decoder's access has tag %0d", p, leaf_tag[p], dut.tag));
        last_tag = leaf_tag[p];
      end
    valid_seen = leaf_valid;
    reset_seen = rst;
    if (closing > 0)
      closing--;
    if (rst) begin
      open = 1'b0;
      closing = 0;
      last_tag = '0;
    end else if (rb_ready) begin
      open = 1'b0;
      closing = 3;
    end else if (rb_valid)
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
      check_request(write, addr, wdata);
    end
    status = rb_status;
    rdata = rb_rdata;
    #1 rb_valid = 1'b0;
  endtask

  function automatic int leaf_of(input logic [13:0] addr);
    if (addr[13:12] != 0) return VARIANT;
    if (addr[11:9] == 3 && addr[8]) return addr[7] ? 10 : 9;
    return int'(addr[11:9]);
  endfunction

  function automatic logic [13:0] offset_of(input logic [13:0] addr);
    int leaf = leaf_of(addr);
    if (leaf == VARIANT) return addr;
    if (leaf > VARIANT) return {7'd0, addr[6:0]};
    return {5'd0, addr[8:0]};
  endfunction

  // what the page sees while its request is asserted
  task automatic check_request(input logic write, input logic [13:0] addr, input logic [31:0] wdata);
    int leaf = leaf_of(addr);
    if (leaf_valid != 0 && leaf_valid != LEAVES'(1) << leaf)
      fail($sformatf("access to leaf %0d raised leaf_valid %b", leaf, leaf_valid));
    if (leaf_valid[leaf] && (leaf_write[leaf] != write || leaf_addr[leaf] != offset_of(addr)
                             || leaf_wdata[leaf] != wdata))
      fail($sformatf("leaf %0d sees write %b addr %h data %h", leaf, leaf_write[leaf], leaf_addr[leaf],
                     leaf_wdata[leaf]));
  endtask

  task automatic expect_access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                               input logic [1:0] wanted, input string label);
    logic [1:0] status;
    logic [31:0] rdata;
    int cycles, leaf, answers_before, errors_before;
    leaf = leaf_of(addr);
    answers_before = answers[leaf];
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
      if (answers[leaf] != answers_before)
        fail($sformatf("%s: the page answered and the access still timed out", label));
    end else begin
      if (answers[leaf] != answers_before + 1)
        fail($sformatf("%s: status %0d without an answer of the page", label, status));
      if (cycles > TIMEOUT)
        fail($sformatf("%s: ended after %0d cycles", label, cycles));
      if (wanted == 0 && !write && rdata != page_data(leaf, offset_of(addr)))
        fail($sformatf("%s: read %h", label, rdata));
    end
    @(posedge clk);
    if (bus_errors != errors_before + int'(wanted == 1))
      fail($sformatf("%s: bus_errors %0d after %0d", label, bus_errors, errors_before));
  endtask

  function automatic logic [13:0] address_of(input int leaf, input int offset);
    if (leaf == VARIANT) return 14'h1000 + 14'(offset);
    if (leaf > VARIANT) return {2'b00, 3'd3, 2'b10 | 2'(leaf - 9), 7'(offset)};
    return {2'b00, 3'(leaf), 9'(offset)};
  endfunction

  initial begin
    logic [1:0] status;
    logic [31:0] rdata;
    int cycles, last_answer, stale_before, answers_before;

    for (int p = 0; p < LEAVES; p++) begin
      delay[p] = p;
      error_answer[p] = 1'b0;
      waited[p] = 0;
      answers[p] = 0;
      late[p] = 0;
      late_count[p] = 0;
      own_tags[p] = p == 6 || p == VARIANT;
    end
    delay[7] = SILENT;

    // idle after reset: no request until the first access
    reset(5);
    repeat (40) @(posedge clk);
    if (requests != 0 || bus_errors != 0 || stale_answers != 0)
      fail($sformatf("idle after reset: %0d requests, bus_errors %0d, stale_answers %0d", requests, bus_errors,
                     stale_answers));

    // every leaf
    for (int p = 0; p < LEAVES; p++)
      if (p != 7) begin
        expect_access(1'b0, address_of(p, 37 * p + 5), 32'h0, 2'd0, $sformatf("read leaf %0d", p));
        expect_access(1'b1, address_of(p, 127 - p), 32'hC0DE_0000 + p, 2'd0, $sformatf("write leaf %0d", p));
      end
    expect_access(1'b1, 14'h3FFF, 32'h1234_5678, 2'd0, "write page 31");

    // a page that answers at once ends the access in the same number of cycles on every leaf
    for (int p = 0; p < LEAVES; p++)
      if (p != 7) begin
        delay[p] = 0;
        access(1'b0, address_of(p, 3), 32'h0, status, rdata, cycles);
        if (status != 0 || cycles != 8)
          fail($sformatf("leaf %0d answering at once: status %0d after %0d cycles, expected 0 after 8",
                         p, status, cycles));
        delay[p] = p;
      end

    // peer in reset, not a timeout
    error_answer[6] = 1'b1;
    expect_access(1'b0, address_of(6, 2), 32'h0, 2'd2, "status read of a domain in reset");
    error_answer[6] = 1'b0;

    // timeouts, counted once each
    expect_access(1'b0, address_of(7, 0), 32'h0, 2'd1, "first timeout");
    expect_access(1'b1, address_of(7, 1), 32'hFFFF_FFFF, 2'd1, "second timeout");
    delay[VARIANT] = SILENT;
    expect_access(1'b0, 14'h2345, 32'h0, 2'd1, "variant timeout");
    if (bus_errors != 3)
      fail($sformatf("bus_errors %0d after three timeouts", bus_errors));
    if (stale_answers != 0)
      fail($sformatf("stale_answers %0d before any late answer", stale_answers));

    // An answer after the timeout carries the tag of the access that timed out.
    // It ends neither the next access, which times out here, nor one that a
    // page answers after it.
    for (int gap = 1; gap <= 8; gap++) begin
      delay[5] = SILENT;
      late[5] = gap;
      stale_before = stale_answers;
      expect_access(1'b0, address_of(5, 3), 32'h0, 2'd1, $sformatf("timeout of a page that answers %0d late", gap));
      expect_access(1'b0, address_of(7, 4), 32'h0, 2'd1, $sformatf("timeout behind a late answer %0d", gap));
      if (stale_answers != stale_before + 1)
        fail($sformatf("late answer %0d: stale_answers %0d after %0d", gap, stale_answers, stale_before));
      stale_before = stale_answers;
      expect_access(1'b0, address_of(5, 6), 32'h0, 2'd1, $sformatf("second timeout of a late page %0d", gap));
      delay[1] = 12;
      expect_access(1'b0, address_of(1, 8), 32'h0, 2'd0, $sformatf("read behind a late answer %0d", gap));
      delay[1] = 1;
      if (stale_answers != stale_before + 1)
        fail($sformatf("late answer %0d before a read: stale_answers %0d after %0d", gap, stale_answers,
                       stale_before));
    end
    late[5] = 0;
    delay[5] = 5;

    // a page with its own tags answers the access that timed out while its next access runs
    for (int gap = 1; gap <= 16; gap++) begin
      delay[VARIANT] = SILENT;
      late[VARIANT] = gap;
      stale_before = stale_answers;
      expect_access(1'b0, 14'h1234, 32'h0, 2'd1, $sformatf("variant timeout, answer %0d late", gap));
      late[VARIANT] = 0;
      delay[VARIANT] = 20;
      expect_access(1'b0, 14'h1235, 32'h0, 2'd0, $sformatf("variant read behind its late answer %0d", gap));
      if (stale_answers != stale_before + 1)
        fail($sformatf("variant late answer %0d: stale_answers %0d after %0d", gap, stale_answers, stale_before));
    end
    delay[VARIANT] = VARIANT;
    if (bus_errors != 3 + 8 * 3 + 16)
      fail($sformatf("bus_errors %0d after %0d timeouts", bus_errors, 3 + 8 * 3 + 16));

    // a page that answers at the last moment wins, one cycle later it is too late
    last_answer = -1;
    for (int d = TIMEOUT - 12; d <= TIMEOUT; d++) begin
      delay[VARIANT] = d;
      requests = 0;
      stale_before = stale_answers;
      answers_before = answers[VARIANT];
      access(1'b0, 14'h1800, 32'h0, status, rdata, cycles);
      if (cycles > TIMEOUT)
        fail($sformatf("page delay %0d: access took %0d cycles", d, cycles));
      if (status == 0) begin
        if (last_answer != d - 1 && last_answer != -1)
          fail($sformatf("page delay %0d answered after a timeout at a shorter delay", d));
        last_answer = d;
        if (rdata != page_data(VARIANT, 14'h1800))
          fail($sformatf("page delay %0d: read %h", d, rdata));
      end else if (status != 1 || cycles != TIMEOUT)
        fail($sformatf("page delay %0d: status %0d after %0d cycles", d, status, cycles));
      repeat (8) @(posedge clk);
      if (stale_answers != stale_before + int'(status == 1 && answers[VARIANT] != answers_before))
        fail($sformatf("page delay %0d: stale_answers %0d after %0d", d, stale_answers, stale_before));
    end
    if (last_answer == -1 || last_answer == TIMEOUT)
      fail($sformatf("no boundary between answers and timeouts (last answer at delay %0d)", last_answer));
    delay[VARIANT] = last_answer;
    access(1'b0, 14'h1801, 32'h0, status, rdata, cycles);
    if (status != 0 || cycles != TIMEOUT)
      fail($sformatf("the latest answer ended in cycle %0d with status %0d, expected %0d and 0",
                     cycles, status, TIMEOUT));
    @(posedge clk);
    $display("latest answer: page delay %0d", last_answer);

    // reset in the middle of an access, then an access in the first cycle after release
    delay[VARIANT] = SILENT;
    @(negedge clk);
    rb_valid = 1'b1;
    rb_addr = 14'h2000;
    rb_write = 1'b0;
    repeat (100) @(posedge clk);
    #1 rst = 1'b1;
    rb_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (bus_errors != 0 || stale_answers != 0)
      fail($sformatf("bus_errors %0d, stale_answers %0d after a reset", bus_errors, stale_answers));
    #1 rst = 1'b0;
    delay[VARIANT] = 2;
    expect_access(1'b0, 14'h2001, 32'h0, 2'd0, "access in the first cycle after a reset");
    repeat (20) @(posedge clk);

    // reset while a page answers, then idle
    delay[2] = 1;
    @(negedge clk);
    rb_valid = 1'b1;
    rb_addr = {2'b00, 3'd2, 9'd9};
    repeat (5) @(posedge clk);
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
