`timescale 1ns / 1ps

module tb_capture #(
  parameter int OBSERVE_WORDS = 32
);

  import regmap_pkg::*;

  localparam real PERIOD = 12.5;

  // sample clock, each converter gets its own copy so one can be stopped alone
  logic clk_sample = 1'b0;
  logic sample_on = 1'b1;
  logic adc_b_on = 1'b1;
  real  proc_phase = 3.0;
  logic proc_clk = 1'b0;
  logic sys_clk = 1'b0;

  initial forever begin
    #(PERIOD / 2);
    if (sample_on) clk_sample = !clk_sample;
  end

  // with proc_free set the read clock runs alone at a slightly longer period
  bit proc_free = 1'b0;

  initial forever begin
    #6.3;
    if (proc_free) proc_clk = !proc_clk;
  end

  // the read clock follows the sample clock at a phase, as the sample PLL does
  always @(clk_sample) if (!proc_free) begin : follow
    automatic logic level = clk_sample;
    automatic real wait_ns = proc_phase;
    fork
      begin
        #(wait_ns);
        proc_clk = level;
      end
    join_none
  end

  initial begin
    #1.7;
    forever #5.0 sys_clk = !sys_clk;
  end

  // with +phase converter A's clock runs behind the sample clock at phase_a, which can be stepped
  bit   phase_on = 1'b0;
  real  phase_a = 4.0;
  logic clk_adc_a_late = 1'b0;

  always @(clk_sample) clk_adc_a_late <= #(phase_a) clk_sample;

  wire clk_adc_a = phase_on ? clk_adc_a_late : clk_sample;
  wire clk_adc_b = clk_sample & adc_b_on;

  // converters and their spi
  wire        sclk;
  wire        sdio;
  wire        csb_a;
  wire        csb_b;
  wire        pdwn;
  wire        dco_a, fco_a, dco_b, fco_b;
  wire [15:0] lanes_a, lanes_b;

  pullup (sdio);

  adc_model #(.NAME("adc_a"), .SEED(3)) adc_a (
    .clk_sample(clk_adc_a), .pdwn(pdwn), .sclk(sclk), .csb(csb_a), .sdio(sdio),
    .dco(dco_a), .fco(fco_a), .lanes(lanes_a)
  );

  adc_model #(.NAME("adc_b"), .SEED(4), .PATTERN(1)) adc_b (
    .clk_sample(clk_adc_b), .pdwn(pdwn), .sclk(sclk), .csb(csb_b), .sdio(sdio),
    .dco(dco_b), .fco(fco_b), .lanes(lanes_b)
  );

  // resets, the testbench acts as the supervisor
  logic sys_rst = 1'b1;
  logic capture_hold = 1'b1;
  logic proc_hold = 1'b1;
  logic cap_l_clk, cap_r_clk;
  logic cap_l_rst, cap_r_rst, proc_rst;

  reset_sync left_reset (.clk(cap_l_clk), .arst_in(sys_rst | capture_hold), .rst_out(cap_l_rst));
  reset_sync right_reset (.clk(cap_r_clk), .arst_in(sys_rst | capture_hold), .rst_out(cap_r_rst));
  reset_sync proc_reset (.clk(proc_clk), .arst_in(sys_rst | proc_hold), .rst_out(proc_rst));

  // register page
  logic        pg_valid = 1'b0;
  logic        pg_write = 1'b0;
  logic [8:0]  pg_addr = '0;
  logic [31:0] pg_wdata = '0;
  logic        pg_ready;
  logic        pg_error;
  logic [31:0] pg_rdata;
  logic        align_request = 1'b0;
  logic        capture_ready;

  logic        left_start, right_start, left_aligned, right_aligned;
  logic        left_valid, left_write, left_ready, left_error;
  logic [7:0]  left_addr;
  logic [31:0] left_wdata, left_rdata;
  logic        right_valid, right_write, right_ready, right_error;
  logic [7:0]  right_addr;
  logic [31:0] right_wdata, right_rdata;

  // the side windows from offset 0x100 are pages of their own on the bus, routed here by offset
  logic        left_window, right_window;
  logic        own_ready, own_error;
  logic [31:0] own_rdata;

  assign left_window  = pg_addr >= 9'h100 && pg_addr < 9'h180;
  assign right_window = pg_addr >= 9'h180;
  assign left_valid   = pg_valid & left_window;
  assign left_write   = pg_write;
  assign left_addr    = {1'b0, pg_addr[6:0]};
  assign left_wdata   = pg_wdata;
  assign right_valid  = pg_valid & right_window;
  assign right_write  = pg_write;
  assign right_addr   = {1'b0, pg_addr[6:0]};
  assign right_wdata  = pg_wdata;
  assign pg_ready     = own_ready | left_ready | right_ready;
  assign pg_error     = left_ready ? left_error : right_ready ? right_error : own_error;
  assign pg_rdata     = left_ready ? left_rdata : right_ready ? right_rdata : own_rdata;

  capture_regs page (
    .sys_clk(sys_clk), .sys_rst(sys_rst),
    .pg_valid(pg_valid & !left_window & !right_window), .pg_write(pg_write), .pg_addr(pg_addr),
    .pg_wdata(pg_wdata), .pg_ready(own_ready), .pg_error(own_error), .pg_rdata(own_rdata),
    .adc_sclk(sclk), .adc_sdio(sdio), .adc_a_csb(csb_a), .adc_b_csb(csb_b), .adc_pdwn(pdwn),
    .capture_hold(capture_hold), .align_request(align_request), .capture_ready(capture_ready),
    .left_align_start(left_start), .right_align_start(right_start),
    .left_aligned(left_aligned), .right_aligned(right_aligned)
  );

  logic [111:0] samples_l, samples_r;
  logic         valid_l, valid_r;
  logic         frame_error_l, frame_error_r;
  logic         underflow_l, underflow_r;
  logic         overflow_l, overflow_r;

  lane_side #(.SIDE(0), .OBSERVE_WORDS(OBSERVE_WORDS)) left (
    .dco(dco_a), .fco(fco_a), .lanes(lanes_a), .cap_clk(cap_l_clk), .cap_rst(cap_l_rst),
    .sys_clk(sys_clk), .sys_rst(sys_rst), .capture_hold(capture_hold), .proc_clk(proc_clk), .proc_rst(proc_rst),
    .samples(samples_l), .samples_valid(valid_l),
    .align_start(left_start), .aligned(left_aligned), .frame_error(frame_error_l),
    .fifo_underflow(underflow_l), .fifo_overflow(overflow_l),
    .reg_valid(left_valid), .reg_write(left_write), .reg_addr(left_addr), .reg_wdata(left_wdata),
    .reg_ready(left_ready), .reg_error(left_error), .reg_rdata(left_rdata)
  );

  logic right_aligned_side;

  lane_side #(.SIDE(1), .OBSERVE_WORDS(OBSERVE_WORDS)) right (
    .dco(dco_b), .fco(fco_b), .lanes(lanes_b), .cap_clk(cap_r_clk), .cap_rst(cap_r_rst),
    .sys_clk(sys_clk), .sys_rst(sys_rst), .capture_hold(capture_hold), .proc_clk(proc_clk), .proc_rst(proc_rst),
    .samples(samples_r), .samples_valid(valid_r),
    .align_start(right_start), .aligned(right_aligned_side), .frame_error(frame_error_r),
    .fifo_underflow(underflow_r), .fifo_overflow(overflow_r),
    .reg_valid(right_valid), .reg_write(right_write), .reg_addr(right_addr), .reg_wdata(right_wdata),
    .reg_ready(right_ready), .reg_error(right_error), .reg_rdata(right_rdata)
  );

  // with +one_side converter B gets no clock and the page sees the right side aligned
  // as soon as it is told to start, which halves the simulation
  bit   one_side = 1'b0;
  logic started = 1'b0;

  always @(posedge sys_clk)
    if (sys_rst) started <= 1'b0;
    else if (right_start) started <= 1'b1;

  assign right_aligned = one_side ? started : right_aligned_side;

  int errors = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR at %0t ns: %s", $realtime, what);
  endfunction

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] answer, output logic failed);
    int cycles = 0;
    @(posedge sys_clk);
    pg_valid <= 1'b1;
    pg_write <= write;
    pg_addr  <= address[10:2];
    pg_wdata <= data;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!pg_ready && cycles < 5000);
    answer = pg_rdata;
    failed = pg_error;
    if (!pg_ready) fault($sformatf("no answer from offset 0x%03x", address));
    pg_valid <= 1'b0;
    pg_write <= 1'b0;
  endtask

  function automatic logic [31:0] field(input logic [31:0] word, input int lsb, input int width);
    return (word >> lsb) & ((32'd1 << width) - 1);
  endfunction

  // sample checker of one side, locked to the converter's sample index
  typedef struct {
    bit      locked;
    longint  next;
    int      latency;
    int      checked;
    int      wrong;
    int      ambiguous;
    realtime offset;
  } side_check_t;

  side_check_t check [2];
  bit          checking = 1'b0;

  function automatic logic signed [13:0] expected_code(input int side, input int channel, input longint index);
    return side == 0 ? adc_a.sample_code(channel, index) : adc_b.sample_code(channel, index);
  endfunction

  function automatic realtime pin_time(input int side, input longint index);
    return side == 0 ? adc_a.first_bit_time(index) : adc_b.first_bit_time(index);
  endfunction

  function automatic longint on_pins(input int side);
    return side == 0 ? adc_a.sample_at($realtime) : adc_b.sample_at($realtime);
  endfunction

  function automatic bit agrees(input int side, input logic [111:0] bus, input longint index);
    for (int c = 0; c < 8; c++)
      if (bus[14*c +: 14] != expected_code(side, c, index)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic observe(input int side, input logic valid, input logic [111:0] bus);
    longint now;
    if (!checking || !valid) return;
    if (!check[side].locked) begin
      // lock only to a sample that no other sample nearby equals
      int found = -1;
      int matches_seen = 0;
      now = on_pins(side);
      for (int lag = 2; lag < 40; lag++)
        if (now - lag >= 0 && agrees(side, bus, now - lag)) begin
          found = lag;
          matches_seen++;
        end
      if (matches_seen == 1) begin
        check[side].locked = 1'b1;
        check[side].next = now - found + 1;
        check[side].offset = $realtime - pin_time(side, now - found);
        check[side].latency = int'(check[side].offset / PERIOD);
      end else if (matches_seen == 0) begin
        fault($sformatf("side %0d: no converter sample matches the output %028x", side, bus));
        check[side].wrong++;
      end else if (++check[side].ambiguous == 200) begin
        fault($sformatf("side %0d: the output matches %0d converter samples", side, matches_seen));
      end
    end else begin
      check[side].checked++;
      if (!agrees(side, bus, check[side].next)) begin
        check[side].wrong++;
        if (check[side].wrong <= 5)
          for (int c = 0; c < 8; c++)
            if (bus[14*c +: 14] != expected_code(side, c, check[side].next))
              fault($sformatf("side %0d channel %0d sample %0d: %04x, converter sent %04x", side, c,
                              check[side].next, bus[14*c +: 14], expected_code(side, c, check[side].next)));
      end
      check[side].next++;
    end
  endtask

  always @(posedge proc_clk) begin
    #0.001;
    observe(0, valid_l, samples_l);
    observe(1, valid_r, samples_r);
  end

  function automatic void restart_checks();
    for (int side = 0; side < 2; side++) begin
      check[side].locked = 1'b0;
      check[side].checked = 0;
      check[side].wrong = 0;
      check[side].ambiguous = 0;
    end
  endfunction

  // alignment as the supervisor runs it
  task automatic align(input string reason, output bit ready);
    int waited = 0;
    checking = 1'b0;
    @(posedge sys_clk);
    align_request <= 1'b1;
    @(posedge sys_clk);
    align_request <= 1'b0;
    repeat (4) @(posedge sys_clk);
    while (!capture_ready && waited < 300000) begin
      @(posedge sys_clk);
      waited++;
    end
    ready = capture_ready;
    if (!ready) fault($sformatf("no alignment after %s", reason));
    else $display("aligned after %s in %0d us", reason, waited / 100);
    repeat (40) @(posedge sys_clk);
    restart_checks();
    checking = 1'b1;
  endtask

  task automatic hold_domains(input int cycles);
    capture_hold = 1'b1;
    proc_hold = 1'b1;
    repeat (cycles) @(posedge sys_clk);
    capture_hold = 1'b0;
    repeat (64) @(posedge sys_clk);
    proc_hold = 1'b0;
    repeat (20) @(posedge sys_clk);
  endtask

  // a stretch of bit-exact samples, then the latency and the registers of both sides
  int latencies [$];

  task automatic confirm(input string what, input int count);
    logic [31:0] value;
    logic failed;
    repeat (count) @(posedge proc_clk);
    for (int side = 0; side < (one_side ? 1 : 2); side++) begin
      logic [11:0] base = side == 0 ? 12'h400 : 12'h600;
      if (!check[side].locked || check[side].checked < count - 20)
        fault($sformatf("%s: side %0d delivered %0d samples of %0d", what, side, check[side].checked, count));
      if (check[side].wrong != 0)
        fault($sformatf("%s: side %0d delivered %0d wrong samples", what, side, check[side].wrong));
      latencies.push_back(check[side].latency);
      $display("%s: side %0d pins to samples %0.2f ns, %0d sample periods, %0d samples compared", what,
               side, check[side].offset, check[side].latency, check[side].checked);
      access(1'b0, base + 12'h014, 0, value, failed);
      $display("%s: side %0d capture fifo lowest %0d highest %0d start %0d", what, side,
               field(value, 0, 5), field(value, 8, 5), field(value, 16, 5));
      if (field(value, 16, 5) != 3) fault($sformatf("%s: side %0d start level %0d", what, side, field(value, 16, 5)));
      if (field(value, 0, 5) == 0 || field(value, 8, 5) >= 16)
        fault($sformatf("%s: side %0d fill %0d to %0d", what, side, field(value, 0, 5), field(value, 8, 5)));
      access(1'b0, base, 0, value, failed);
      if (value[2:0] != 3'b110 || value[7:4] != 0 || field(value, 8, 17) != 17'h1FFFF)
        fault($sformatf("%s: side %0d status 0x%08x", what, side, value));
    end
    if (frame_error_l || underflow_l || overflow_l || (!one_side && (frame_error_r || underflow_r || overflow_r)))
      fault($sformatf("%s: an error flag is set", what));
  endtask

  // one write through the page to both converters
  logic [111:0] samples_l_last = '0;

  task automatic spi_write(input logic [12:0] address, input logic [7:0] data);
    logic [31:0] value;
    logic failed;
    access(1'b1, 12'h000, 32'h0300_0000 | {address, data}, value, failed);
    do access(1'b0, 12'h004, 0, value, failed); while (value[0]);
  endtask

  // waits for a flag of side A and returns whether it came
  task automatic expect_flag(input string what, input int which, input int limit);
    int waited = 0;
    bit seen = 1'b0;
    while (!seen && waited < limit) begin
      @(posedge sys_clk);
      waited++;
      seen = which == 0 ? frame_error_l : which == 1 ? underflow_l : overflow_l;
    end
    if (!seen) fault($sformatf("%s was not flagged", what));
    else $display("%s flagged after %0d ns", what, waited * 10);
  endtask

  // pins of every DELAYF of side A while a lane is overridden
  bit watching = 1'b0;
  int watch_lane;
  int watch_low;
  int watch_high;
  bit watch_down;
  int moves_seen;
  int lane_taps [17];
  bit [6:0] reported;

  // each kind of fault is reported once per override
  function automatic void watch_fault(input int kind, input string what);
    if (!reported[kind]) fault($sformatf("override of lane %0d: %s", watch_lane, what));
    reported[kind] = 1'b1;
  endfunction

  for (genvar i = 0; i < 17; i++) begin : watch
    always @(negedge left.input_cell[i].delay.LOADN)
      if (watching) watch_fault(0, $sformatf("LOADN fell on lane %0d", i));

    always @(posedge left.input_cell[i].delay.MOVE)
      if (watching) begin
        if (i != watch_lane)
          watch_fault(1, $sformatf("MOVE on lane %0d", i));
        else if (left.input_cell[i].delay.DIRECTION != watch_down)
          watch_fault(2, $sformatf("DIRECTION %0d at the rise of MOVE", left.input_cell[i].delay.DIRECTION));
      end

    always @(negedge left.input_cell[i].delay.MOVE)
      if (watching && i == watch_lane) begin
        moves_seen++;
        if (left.input_cell[i].delay.DIRECTION != watch_down)
          watch_fault(2, $sformatf("DIRECTION %0d at the fall of MOVE", left.input_cell[i].delay.DIRECTION));
      end

    always @(left.input_cell[i].delay.DIRECTION)
      if (watching && left.input_cell[i].delay.MOVE)
        watch_fault(3, $sformatf("DIRECTION of lane %0d changed while MOVE was high", i));

    always @(left.input_cell[i].delay.taps) begin
      lane_taps[i] = left.input_cell[i].delay.taps;
      if (watching && (i != watch_lane || int'(left.input_cell[i].delay.taps) < watch_low
                       || int'(left.input_cell[i].delay.taps) > watch_high))
        watch_fault(4, $sformatf("lane %0d at %0d taps, outside %0d to %0d", i, left.input_cell[i].delay.taps,
                                 watch_low, watch_high));
    end
  end

  always @(posedge left.gear_slip)
    if (watching) watch_fault(5, "gearbox slip");

  always @(posedge left.trainer.write_slip)
    if (watching) watch_fault(6, "slip written, although the override keeps it");

  int overrides_started = 0;

  always @(posedge cap_l_clk)
    if (left.trainer.start_override) overrides_started++;

  // one override of side A through the page, watched at the pins
  task automatic override(input int lane, input int delay);
    logic [31:0] value;
    logic failed;
    int old_delay;
    int slip;
    int waited = 0;
    int started = overrides_started;
    access(1'b1, 12'h404, lane, value, failed);
    access(1'b0, 12'h408, 0, value, failed);
    old_delay = field(value, 0, 7);
    slip = field(value, 8, 3);
    if (old_delay != lane_taps[lane])
      fault($sformatf("lane %0d reads %0d taps, its DELAYF holds %0d", lane, old_delay, lane_taps[lane]));
    watch_lane = lane;
    watch_low  = old_delay < delay ? old_delay : delay;
    watch_high = old_delay < delay ? delay : old_delay;
    watch_down = delay < old_delay;
    moves_seen = 0;
    reported   = '0;
    watching   = 1'b1;
    access(1'b1, 12'h40C, (slip << 8) | delay, value, failed);
    access(1'b1, 12'h410, 1, value, failed);
    while (waited < 2000 && overrides_started == started) begin
      @(posedge sys_clk);
      waited++;
    end
    @(posedge cap_l_clk);
    while (waited < 2000 && left.trainer.state != 0) begin
      @(posedge sys_clk);
      waited++;
    end
    if (waited == 2000) fault($sformatf("override of lane %0d did not end", lane));
    repeat (40) @(posedge sys_clk);
    watching = 1'b0;
    access(1'b0, 12'h408, 0, value, failed);
    $display("override of lane %0d from %0d to %0d taps: %0d moves, lane reads delay %0d slip %0d ok %0d", lane,
             old_delay, delay, moves_seen, field(value, 0, 7), field(value, 8, 3), value[16]);
    if (moves_seen != watch_high - watch_low)
      fault($sformatf("override of lane %0d from %0d to %0d: %0d moves", lane, old_delay, delay, moves_seen));
    if (lane_taps[lane] != delay || field(value, 0, 7) != delay || field(value, 8, 3) != slip || !value[16])
      fault($sformatf("override of lane %0d: DELAYF at %0d taps, lane reads 0x%08x", lane, lane_taps[lane],
                      value));
  endtask

  real skews_a [17];
  real skews_b [17];

  initial begin
    string scenario;
    int realigns = 4;
    int seed = 1;
    string text;
    bit coarse;
    bit ready;
    logic [31:0] value;
    logic failed;

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "align";
    coarse = $test$plusargs("coarse");
    one_side = $test$plusargs("one_side");
    phase_on = $test$plusargs("phase");
    adc_b_on = !one_side;
    if (coarse) begin
      adc_a.jitter_ps = 0;
      adc_b.jitter_ps = 0;
    end
    void'($value$plusargs("realigns=%d", realigns));
    void'($value$plusargs("seed=%d", seed));

    // lane skew up to a third of a bit either way, the bit clock a little late; with
    // +coarse the skews take four values only, which keeps the simulation fast
    for (int i = 0; i < 17; i++) begin
      skews_a[i] = real'(($urandom(seed * 31 + i) % 1200)) - 600.0;
      skews_b[i] = real'(($urandom(seed * 57 + i) % 1200)) - 600.0;
      if (coarse) begin
        skews_a[i] = 400.0 * $floor(skews_a[i] / 400.0) + 100.0;
        skews_b[i] = 400.0 * $floor(skews_b[i] / 400.0) + 100.0;
      end
      adc_a.set_skew(i, skews_a[i]);
      adc_b.set_skew(i, skews_b[i]);
    end
    adc_a.set_skew(17, 150.0);
    adc_b.set_skew(17, -200.0);

    if ($value$plusargs("samples_a=%s", text)) begin
      void'($value$plusargs("sample_count=%d", value));
      adc_a.load_samples(text, value);
    end

    repeat (20) @(posedge sys_clk);
    sys_rst = 1'b0;
    repeat (40) @(posedge sys_clk);
    hold_domains(10);
    align("power-up", ready);
    confirm("power-up", 3000);

    // direct converter access: a write to both, then a read of each
    access(1'b1, 12'h000, 32'h0300_1A5C, value, failed);
    do access(1'b0, 12'h004, 0, value, failed); while (value[0]);
    for (int chip = 0; chip < (one_side ? 1 : 2); chip++) begin
      access(1'b1, 12'h000, 32'h8000_1A00 | (32'h0100_0000 << chip), value, failed);
      do access(1'b0, 12'h004, 0, value, failed); while (value[0]);
      if (value[15:8] != 8'h5C) fault($sformatf("converter %0d register 0x1A read 0x%02x", chip, value[15:8]));
      access(1'b1, 12'h000, 32'h8000_0100 | (32'h0100_0000 << chip), value, failed);
      do access(1'b0, 12'h004, 0, value, failed); while (value[0]);
      if (value[15:8] != 8'hA5) fault($sformatf("converter %0d chip identifier 0x%02x", chip, value[15:8]));
    end
    if (adc_a.spi_transfers != 10 + 3 || (!one_side && adc_b.spi_transfers != 10 + 3))
      fault($sformatf("spi transfers %0d and %0d", adc_a.spi_transfers, adc_b.spi_transfers));

    // checkerboard test pattern on converter A, then normal samples again
    checking = 1'b0;
    spi_write(13'h00D, 8'h04);
    spi_write(13'h0FF, 8'h01);
    repeat (40) @(posedge proc_clk);
    for (int k = 0; k < 8; k++) begin
      @(posedge proc_clk);
      #0.001;
      for (int c = 0; c < 8; c++)
        if (samples_l[14*c +: 14] != samples_l[13:0]
            || (samples_l[14*c +: 14] != 14'h2AAA && samples_l[14*c +: 14] != 14'h1555))
          fault($sformatf("checkerboard channel %0d shows %04x", c, samples_l[14*c +: 14]));
      if (k > 0 && samples_l[13:0] == samples_l_last[13:0]) fault("checkerboard does not alternate");
      samples_l_last = samples_l;
    end
    spi_write(13'h00D, 8'h00);
    spi_write(13'h0FF, 8'h01);
    repeat (40) @(posedge proc_clk);
    restart_checks();
    checking = 1'b1;
    confirm("normal samples after a test pattern", 500);

    if (scenario != "align" && scenario != "slip" && scenario != "clock" && scenario != "faults"
        && scenario != "phase" && scenario != "override")
      fault($sformatf("unknown scenario %s", scenario));

    if (scenario == "slip" || scenario == "faults") begin
      // a bit dropped on the frame lane, then a bit repeated on every lane
      for (int k = 0; k < 2; k++) begin
        int lane;
        int bits;
        string what;
        lane = k == 0 ? 16 : -1;
        bits = k == 0 ? 1 : -1;
        what = k == 0 ? "bit dropped on the frame lane" : "bit repeated on every lane";
        adc_a.slip(lane, bits);
        expect_flag(what, 0, 2000);
        hold_domains(20);
        align(what, ready);
        confirm(what, 2000);
      end
    end

    if (scenario == "clock" || scenario == "faults") begin
      // converter A loses its clock while the sample clock runs on, and comes back 4.3 ns later
      adc_a.lose_clock();
      expect_flag("lost bit clock", 1, 2000);
      repeat (300) @(posedge sys_clk);
      adc_a.restore_clock(4.3);
      hold_domains(20);
      align("lost bit clock", ready);
      confirm("lost bit clock", 2000);

      // the sample clock stops for both, and restarts with the read clock at another phase
      for (int k = 0; k < realigns; k++) begin
        string what;
        sample_on = 1'b0;
        capture_hold = 1'b1;
        proc_hold = 1'b1;
        repeat (500) @(posedge sys_clk);
        #(1.3 + 2.9 * k);
        proc_phase = 12.5 * (k + 0.6) / realigns;
        what = $sformatf("lost sample clock %0d, read clock %0.2f ns behind", k, proc_phase);
        sample_on = 1'b1;
        repeat (200) @(posedge sys_clk);
        hold_domains(20);
        align(what, ready);
        confirm(what, 1500);
      end

      // a read clock 0.8 % slow fills the capture fifo until it overflows and drops samples
      checking = 1'b0;
      proc_free = 1'b1;
      expect_flag("capture fifo overflow", 2, 10000);
      if (underflow_l || frame_error_l) fault("the overflow raised another flag");
    end

    if (scenario == "phase") begin
      // Converter A's clock steps by 3.3 ns while the trainer works on one lane at one tap. A
      // step to an earlier phase drops bits, as a slip of every lane does, and a step back
      // only stretches one bit. A side that reports aligned must deliver its frame word and
      // exact samples whichever lanes were trained before the step.
      int  step_lanes [7] = '{16, 16, 0, 3, 7, 10, 15};
      int  step_taps [7]  = '{80, 0, 0, 0, 40, 0, 100};
      real step_to [7]    = '{0.7, 4.0, 0.7, 4.0, 0.7, 4.0, 0.7};
      foreach (step_lanes[k]) begin
        string what;
        what = $sformatf("phase step to %0.1f ns while lane %0d trains at tap %0d", step_to[k], step_lanes[k],
                         step_taps[k]);
        fork
          begin
            wait (!left.trainer.done);
            wait (left.trainer.lane == 5'(step_lanes[k]) && left.trainer.step >= 7'(step_taps[k]));
            phase_a = step_to[k];
          end
        join_none
        align(what, ready);
        access(1'b0, 12'h424, 0, value, failed);
        $display("%s: trainings %0d aligned, %0d failed", what, field(value, 0, 16), field(value, 16, 16));
        confirm(what, 1500);
      end
    end

    if (scenario == "override") begin
      // Overrides of the frame lane and of a data lane while the side delivers, each
      // up, down and to its own values, by a few taps inside the eye. Every sample of
      // the side must stay exact and no error flag may rise.
      int lanes [2] = '{16, 5};
      restart_checks();
      foreach (lanes[k]) begin
        int trained;
        access(1'b1, 12'h404, lanes[k], value, failed);
        access(1'b0, 12'h408, 0, value, failed);
        trained = field(value, 0, 7);
        override(lanes[k], trained + 4);
        override(lanes[k], trained - 4);
        override(lanes[k], trained - 4);
        override(lanes[k], trained);
      end
      confirm("overrides", 500);
    end

    begin
      int low = 1000, high = -1;
      foreach (latencies[i]) begin
        if (latencies[i] < low) low = latencies[i];
        if (latencies[i] > high) high = latencies[i];
      end
      $display("latency from the pins %0d to %0d whole sample periods over %0d alignments of a side", low,
               high, latencies.size());
    end
    if (errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
