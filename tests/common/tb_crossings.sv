`timescale 1ns / 1ps

module tb_crossings;

  // Clock a drives the source, sys and writer ends, clock b the destination, far
  // and reader ends. Periods are in ns, and b drifts by up to drift_ppm around its base.
  real period_a = 10.0;
  real period_b = 10.0;
  real drift_ppm = 0.0;
  longint drift_cycles = 20000;
  longint cycles = 200000;
  longint reset_gap = 3000;
  int seed = 1;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  longint count_a = 0;
  longint count_b = 0;

  initial begin
    void'($value$plusargs("period_a=%f", period_a));
    void'($value$plusargs("period_b=%f", period_b));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_gap=%d", reset_gap));
    void'($value$plusargs("seed=%d", seed));
  end

  initial begin
    #0.1;
    forever begin
      clk_a = 1'b1;
      #(period_a / 2);
      clk_a = 1'b0;
      #(period_a / 2);
    end
  end

  initial begin
    real phase, period;
    #(period_a * 0.37);
    forever begin
      // triangular sweep of the frequency offset
      phase = real'(count_b % drift_cycles) / real'(drift_cycles);
      period = period_b * (1.0 + drift_ppm * 1.0e-6 * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase));
      clk_b = 1'b1;
      #(period / 2);
      clk_b = 1'b0;
      #(period / 2);
    end
  end

  always @(posedge clk_a) count_a <= count_a + 1;
  always @(posedge clk_b) count_b <= count_b + 1;

  // resets, asserted at any time, released on the own clock
  logic arst_a = 1'b1;
  logic arst_b = 1'b1;
  logic rst_a, rst_b;
  reset_sync reset_a (.clk(clk_a), .arst_in(arst_a), .rst_out(rst_a));
  reset_sync reset_b (.clk(clk_b), .arst_in(arst_b), .rst_out(rst_b));

  int failures = 0;
  int resets_a = 0;
  int resets_b = 0;

  task automatic fail(input string text);
    failures++;
    if (failures < 30)
      $display("ERROR tb_crossings at %0.3f ns: %s", $realtime, text);
  endtask

  logic [31:0] random_a = 32'h1, random_b = 32'h2;
  function automatic logic [31:0] next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // toggle_xfer

  logic        toggle_valid = 1'b0, toggle_ready, toggle_dst_valid;
  logic [31:0] toggle_data = '0, toggle_dst_data;
  toggle_xfer #(.W(32)) toggle (
    .src_clk(clk_a), .src_rst(rst_a), .src_valid(toggle_valid), .src_data(toggle_data), .src_ready(toggle_ready),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(toggle_dst_valid), .dst_data(toggle_dst_data)
  );

  // settings_copy

  logic [31:0] setting = 32'h0, setting_copy;
  logic        setting_loaded;
  settings_copy #(.W(32)) settings (
    .src_clk(clk_a), .src_rst(rst_a), .src_data(setting),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_data(setting_copy), .dst_loaded(setting_loaded)
  );

  // settings_tree, each copy a fixed pattern apart from the first

  logic [3:0][31:0] tree_source, tree_copy;
  logic [3:0]       tree_loaded;
  settings_tree #(.W(32), .COPIES(4)) tree (
    .src_clk(clk_a), .src_rst(rst_a), .src_data(tree_source),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_data(tree_copy), .dst_loaded(tree_loaded)
  );

  for (genvar k = 0; k < 4; k++) begin : tree_pattern
    assign tree_source[k] = setting ^ (32'(k) << 28);
  end

  // status_bridge

  logic        status_valid = 1'b0, status_ready, status_error, far_strobe;
  logic [8:0]  status_addr = '0, far_addr;
  logic [31:0] status_data, far_data;
  logic [3:0]  status_tag = '0, status_answer_tag;
  status_bridge #(.AW(9)) status (
    .sys_clk(clk_a), .sys_rst(rst_a), .req_valid(status_valid), .req_addr(status_addr), .req_tag(status_tag),
    .req_ready(status_ready), .req_error(status_error), .rsp_data(status_data), .rsp_tag(status_answer_tag),
    .far_clk(clk_b), .far_rst(rst_b), .far_addr, .far_strobe, .far_data
  );

  function automatic logic [31:0] far_value(input logic [8:0] address);
    return 32'hA500_0000 | (32'(address) * 32'd7919);
  endfunction

  always @(posedge clk_b)
    far_data <= far_value(far_addr);

  // asynchronous FIFOs

  logic        fifo_write = 1'b0, fifo_full, fifo_read = 1'b0, fifo_empty;
  logic [15:0] fifo_data = '0, fifo_out;
  logic [4:0]  fifo_wr_level, fifo_rd_level;
  async_fifo #(.W(16), .DEPTH_LOG2(4)) fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(fifo_write), .wr_data(fifo_data), .wr_full(fifo_full),
    .wr_level(fifo_wr_level),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(fifo_read), .rd_data(fifo_out), .rd_empty(fifo_empty),
    .rd_level(fifo_rd_level)
  );

  logic        ebr_write = 1'b0, ebr_full, ebr_read = 1'b0, ebr_empty;
  logic [35:0] ebr_data = '0, ebr_out;
  logic [9:0]  ebr_wr_level, ebr_rd_level;
  async_fifo_ebr #(.W(36), .DEPTH_LOG2(9)) fifo_ebr (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(ebr_write), .wr_data(ebr_data), .wr_full(ebr_full),
    .wr_level(ebr_wr_level),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(ebr_read), .rd_data(ebr_out), .rd_empty(ebr_empty),
    .rd_level(ebr_rd_level)
  );

  // Reset history seen from each side: the last cycle of each clock in which
  // the other side's reset was high. A transfer in flight at a reset may be dropped.
  longint b_reset_seen_by_a = -1000000, a_reset_seen_by_b = -1000000;
  longint a_reset_seen_by_a = -1000000, b_reset_seen_by_b = -1000000;
  longint reset_epoch = 0;

  // a reset is asserted between edges, so logic counts as held from the second edge
  // that sees it, and the far end from the fourth, past its synchronizer
  logic rst_a_held = 1'b0, rst_b_held = 1'b0, rst_b_held2 = 1'b0;
  int   b_reset_run_a = 0, a_reset_run_b = 0;

  always @(posedge clk_a) begin
    if (rst_b) b_reset_seen_by_a <= count_a;
    if (rst_a) a_reset_seen_by_a <= count_a;
    rst_a_held <= rst_a;
    b_reset_run_a <= rst_b ? b_reset_run_a + 1 : 0;
  end
  always @(posedge clk_b) begin
    if (rst_a) a_reset_seen_by_b <= count_b;
    if (rst_b) b_reset_seen_by_b <= count_b;
    rst_b_held <= rst_b;
    rst_b_held2 <= rst_b_held;
    a_reset_run_b <= rst_a ? a_reset_run_b + 1 : 0;
  end

  always @(posedge rst_a or posedge rst_b) reset_epoch++;

  // scoreboard of a stream crossing from a to b: values pushed on acceptance carry
  // the reset epoch, and a value may go missing only if a reset began after it
  typedef struct {
    longint value;
    longint epoch;
  } entry_t;

  entry_t toggle_queue [$];
  entry_t fifo_queue [$];
  entry_t ebr_queue [$];
  longint toggle_delivered = 0, fifo_delivered = 0, ebr_delivered = 0;
  longint toggle_dropped = 0, fifo_dropped = 0, ebr_dropped = 0;

  task automatic deliver(inout entry_t queue [$], input longint value, input string name, inout longint delivered,
                         inout longint dropped);
    while (queue.size() > 0 && queue[0].value != value && queue[0].epoch != reset_epoch) begin
      void'(queue.pop_front());
      dropped++;
    end
    if (queue.size() == 0)
      fail($sformatf("%s delivered %0d, which was never accepted or was delivered before", name, value));
    else if (queue[0].value != value)
      fail($sformatf("%s delivered %0d, expected %0d with no reset in between", name, value, queue[0].value));
    else begin
      void'(queue.pop_front());
      delivered++;
    end
  endtask

  // sources in clock a

  longint next_toggle = 1, next_fifo = 1, next_ebr = 1, next_setting = 1;
  int toggle_percent = 60, fifo_percent = 50, read_percent = 50;

  always @(posedge clk_a) begin
    random_a = next(random_a);

    // no transfer is taken while either end is held, and the writer itself takes part in its reset
    if (rst_a && rst_a_held && (toggle_ready || !fifo_full || !ebr_full))
      fail("a port of clock a is ready during its own reset");
    if (b_reset_run_a >= 4 && (toggle_ready || !fifo_full || !ebr_full))
      fail("a port of clock a is ready while the far end is held in reset");
    if (toggle_valid && toggle_ready && !rst_a) begin
      toggle_queue.push_back('{next_toggle, reset_epoch});
      next_toggle++;
    end
    if (fifo_write && !fifo_full && !rst_a) begin
      fifo_queue.push_back('{next_fifo & 16'hFFFF, reset_epoch});
      next_fifo++;
    end
    if (ebr_write && !ebr_full && !rst_a) begin
      ebr_queue.push_back('{next_ebr, reset_epoch});
      next_ebr++;
    end

    // valid is held until taken, and is high in the first cycle after each release
    if (!(toggle_valid && !toggle_ready))
      toggle_valid <= random_a[6:0] < 7'(toggle_percent) || rst_a || rst_b;
    toggle_data <= 32'(next_toggle);
    fifo_write <= random_a[13:7] < 7'(fifo_percent) || rst_a;
    fifo_data <= 16'(next_fifo);
    ebr_write <= random_a[20:14] < 7'(fifo_percent) || rst_a;
    ebr_data <= 36'(next_ebr);

    // a setting written every now and then, also during resets
    if (random_a[31:24] == 8'h5A) begin
      next_setting++;
      setting <= 32'(next_setting);
    end
  end

  // sinks in clock b

  longint last_copy = 0;
  longint last_tree = 0;
  longint tree_changes = 0;
  logic [31:0] tree_previous = '0;
  longint stable_since = 0;
  logic [31:0] setting_seen_by_b = '0;

  always @(posedge clk_b) begin
    random_b = next(random_b);

    if (rst_b && rst_b_held && (toggle_dst_valid || !fifo_empty || !ebr_empty || setting_loaded || far_strobe))
      fail("a port of clock b is active during its own reset");
    if (a_reset_run_b >= 4 && (toggle_dst_valid || !fifo_empty || !ebr_empty || setting_loaded))
      fail("a port of clock b is active while the writer is held in reset");
    if (toggle_dst_valid && !rst_b)
      deliver(toggle_queue, longint'(toggle_dst_data), "toggle_xfer", toggle_delivered, toggle_dropped);
    if (fifo_read && !fifo_empty && !rst_b)
      deliver(fifo_queue, longint'(fifo_out), "async_fifo", fifo_delivered, fifo_dropped);
    if (ebr_read && !ebr_empty && !rst_b)
      deliver(ebr_queue, longint'(ebr_out), "async_fifo_ebr", ebr_delivered, ebr_dropped);

    // copies only take values that the source held, in order, and settle
    if (setting_loaded) begin
      if (longint'(setting_copy) < last_copy || longint'(setting_copy) > next_setting)
        fail($sformatf("settings_copy shows %0d after %0d, the source is at %0d", setting_copy, last_copy,
                       next_setting));
      last_copy = longint'(setting_copy);
    end
    if (setting_seen_by_b != setting || rst_a || rst_b)
      stable_since = count_b;
    setting_seen_by_b = setting;
    if (count_b - stable_since > 200 && (!setting_loaded || setting_copy != setting))
      fail($sformatf("settings_copy still shows %0d (loaded %0d) with %0d written long ago", setting_copy,
                     setting_loaded, setting));

    // the tree's flag falls two cycles later than the hold, through its own register
    if (rst_b && rst_b_held && rst_b_held2 && tree_loaded != '0)
      fail("settings_tree is loaded during its own reset");
    if (a_reset_run_b >= 4 && tree_loaded != '0)
      fail("settings_tree is loaded while the writer is held in reset");

    // every copy of the tree changes in the same cycle, to values that the source held, and settles
    if (tree_loaded != '0 && tree_loaded != '1)
      fail($sformatf("settings_tree copies loaded %b", tree_loaded));
    if (tree_loaded[0]) begin
      for (int k = 1; k < 4; k++)
        if (tree_copy[k] != (tree_copy[0] ^ (32'(k) << 28)))
          fail($sformatf("settings_tree copy %0d shows %h while copy 0 shows %h", k, tree_copy[k], tree_copy[0]));
      if (longint'(tree_copy[0]) < last_tree || longint'(tree_copy[0]) > next_setting)
        fail($sformatf("settings_tree shows %0d after %0d, the source is at %0d", tree_copy[0], last_tree,
                       next_setting));
      last_tree = longint'(tree_copy[0]);
      tree_changes += longint'(tree_copy[0] != tree_previous);
      tree_previous = tree_copy[0];
    end
    if (count_b - stable_since > 200 && (tree_loaded != '1 || tree_copy[0] != setting))
      fail($sformatf("settings_tree still shows %0d (loaded %b) with %0d written long ago", tree_copy[0],
                     tree_loaded, setting));

    fifo_read <= random_b[6:0] < 7'(read_percent) || rst_b;
    ebr_read <= random_b[13:7] < 7'(read_percent) || rst_b;
  end

  // status reads from clock a

  longint reads = 0, read_errors = 0, abandoned = 0, replaced = 0;
  longint read_start = 0;
  bit     read_abandon = 1'b0;
  bit     far_reset_during = 1'b0;
  longint far_reset_since = -1;

  always @(posedge clk_a) begin
    if (rst_b) begin
      if (far_reset_since < 0)
        far_reset_since = count_a;
    end else
      far_reset_since = -1;

    // a read waits through the own reset, so it is there in the first cycle after the release
    if (rst_a) begin
      status_valid <= 1'b1;
      status_addr <= 9'(random_a[31:23]);
      status_tag <= status_tag + 1'b1;
      read_start = count_a + 1;
      read_abandon = 1'b0;
      far_reset_during = 1'b1;
    end else if (status_valid && status_ready) begin
      reads++;
      if (status_answer_tag != status_tag)
        fail($sformatf("status read with tag %0d answered with tag %0d", status_tag, status_answer_tag));
      if (status_error) begin
        read_errors++;
        if (!far_reset_during && !rst_b && count_a - b_reset_seen_by_a > 8 && count_a - a_reset_seen_by_a > 8)
          fail($sformatf("status read of %0d ended with an error, no reset near", status_addr));
      end else if (status_data != far_value(status_addr))
        fail($sformatf("status read of %0d gave %h, expected %h", status_addr, status_data,
                       far_value(status_addr)));
      if (far_reset_since >= 0 && far_reset_since + 5 < read_start && count_a - read_start > 3)
        fail("status read waited while the far end was held in reset");
      status_valid <= 1'b0;
    end else if (status_valid) begin
      if (rst_b)
        far_reset_during = 1'b1;
      if (count_a - read_start > 300)
        fail("status read not ended after 300 cycles");
      // an abandoned read is dropped, or replaced by the next read without a gap
      if (read_abandon && count_a - read_start == 2) begin
        if (random_a[20]) begin
          status_addr <= 9'(random_a[31:23]);
          status_tag <= status_tag + 1'b1;
          read_start = count_a + 1;
          read_abandon = 1'b0;
          far_reset_during = rst_b || count_a - b_reset_seen_by_a < 8;
          replaced++;
        end else begin
          status_valid <= 1'b0;
          abandoned++;
        end
      end
    end else if (random_a[27:25] != 0) begin
      status_valid <= 1'b1;
      status_addr <= 9'(random_a[31:23]);
      status_tag <= status_tag + 1'b1;
      read_start = count_a + 1;
      read_abandon = random_a[5:0] == 0;
      far_reset_during = rst_b || count_a - b_reset_seen_by_a < 8;
    end
  end

  // reset schedule: one side alone, at a random time and for a random length
  initial begin
    longint next_reset;
    int length;
    logic [31:0] random = 32'h600d;
    #1;
    random = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    repeat (5) @(posedge clk_a);
    arst_a = 1'b0;
    arst_b = 1'b0;
    next_reset = reset_gap;
    while (count_a < cycles) begin
      @(posedge clk_a);
      if (count_a >= next_reset) begin
        random = next(random);
        length = 1 + int'(random[12:8] % 40);
        #(period_a * (random[7:0] / 256.0));
        if (random[16]) begin
          arst_a = 1'b1;
          resets_a++;
          #(period_a * length);
          arst_a = 1'b0;
        end else begin
          arst_b = 1'b1;
          resets_b++;
          #(period_b * length);
          arst_b = 1'b0;
        end
        next_reset = count_a + reset_gap / 2 + longint'(random[31:20]) % reset_gap;
      end
    end

    // drain and count
    toggle_percent = 0;
    fifo_percent = 0;
    read_percent = 100;
    repeat (2000) @(posedge clk_a);
    foreach (toggle_queue[i])
      if (toggle_queue[i].epoch == reset_epoch)
        fail($sformatf("toggle_xfer lost %0d with no reset", toggle_queue[i].value));
    foreach (fifo_queue[i])
      if (fifo_queue[i].epoch == reset_epoch)
        fail($sformatf("async_fifo lost %0d with no reset", fifo_queue[i].value));
    foreach (ebr_queue[i])
      if (ebr_queue[i].epoch == reset_epoch)
        fail($sformatf("async_fifo_ebr lost %0d with no reset", ebr_queue[i].value));
    $display("resets a %0d b %0d", resets_a, resets_b);
    $display("toggle delivered %0d dropped %0d", toggle_delivered, toggle_dropped);
    $display("fifo delivered %0d dropped %0d", fifo_delivered, fifo_dropped);
    $display("ebr delivered %0d dropped %0d", ebr_delivered, ebr_dropped);
    $display("reads %0d errors %0d abandoned %0d replaced %0d", reads, read_errors, abandoned, replaced);
    $display("settings %0d", next_setting);
    $display("tree changes %0d", tree_changes);
    if (failures == 0)
      $display("TEST PASSED");
    else
      $display("ERROR tb_crossings: %0d failures", failures);
    $finish;
  end

endmodule
