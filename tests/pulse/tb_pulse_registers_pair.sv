`timescale 1ns / 1ps

module tb_pulse_registers_pair;
  import regmap_pkg::*;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // inputs chosen at the end of each cycle
  logic             rst = 1'b1;
  logic             vpg_valid = 1'b0;
  logic             vpg_write = 1'b0;
  logic [13:0]      vpg_addr = '0;
  logic [31:0]      vpg_wdata = '0;
  logic [3:0]       vpg_tag = '0;
  logic             settings_ready = 1'b0;
  logic [15:0][3:0] clear_done = '0;
  logic             settled = 1'b0;
  logic             peer_down = 1'b0;
  logic [15:0]      dump_request = '0;
  logic [31:0]      count_value = '0;
  logic             status_ready = 1'b0;
  logic             status_error = 1'b0;
  logic [31:0]      status_data = '0;
  logic [3:0]       status_answer_tag = '0;

  // outputs, present form
  logic         vpg_ready;
  logic         vpg_error;
  logic [31:0]  vpg_rdata;
  logic [3:0]   vpg_answer_tag;
  logic [15:0]  dump_command;
  logic         count_clear;
  logic         settings_valid;
  logic [266:0] settings_data;
  logic         count_read;
  logic [2:0]   count_select;
  logic         status_valid;
  logic [15:0]  status_addr;
  logic [3:0]   status_tag;

  // outputs, earlier form
  logic         earlier_vpg_ready;
  logic         earlier_vpg_error;
  logic [31:0]  earlier_vpg_rdata;
  logic [3:0]   earlier_vpg_answer_tag;
  logic [15:0]  earlier_dump_command;
  logic         earlier_count_clear;
  logic         earlier_settings_valid;
  logic [266:0] earlier_settings_data;
  logic         earlier_count_read;
  logic [2:0]   earlier_count_select;
  logic         earlier_status_valid;
  logic [15:0]  earlier_status_addr;
  logic [3:0]   earlier_status_tag;

  // inputs as the forms see them, applied just after each clock edge
  logic              port_rst;
  logic              port_vpg_valid;
  logic              port_vpg_write;
  logic [13:0]       port_vpg_addr;
  logic [31:0]       port_vpg_wdata;
  logic [3:0]        port_vpg_tag;
  logic              port_settings_ready;
  logic [15:0][3:0]  port_clear_done;
  logic              port_settled;
  logic              port_peer_down;
  logic [15:0]       port_dump_request;
  logic [31:0]       port_count_value;
  logic              port_status_ready;
  logic              port_status_error;
  logic [31:0]       port_status_data;
  logic [3:0]        port_status_answer_tag;

  pulse_registers present (
    .clk               (clk),
    .rst               (port_rst),
    .vpg_valid         (port_vpg_valid),
    .vpg_write         (port_vpg_write),
    .vpg_addr          (port_vpg_addr),
    .vpg_wdata         (port_vpg_wdata),
    .vpg_tag           (port_vpg_tag),
    .vpg_ready         (vpg_ready),
    .vpg_error         (vpg_error),
    .vpg_rdata         (vpg_rdata),
    .vpg_answer_tag    (vpg_answer_tag),
    .dump_command      (dump_command),
    .count_clear       (count_clear),
    .settings_valid    (settings_valid),
    .settings_data     (settings_data),
    .settings_ready    (port_settings_ready),
    .clear_done        (port_clear_done),
    .settled           (port_settled),
    .peer_down         (port_peer_down),
    .dump_request      (port_dump_request),
    .count_read        (count_read),
    .count_select      (count_select),
    .count_value       (port_count_value),
    .status_valid      (status_valid),
    .status_addr       (status_addr),
    .status_tag        (status_tag),
    .status_ready      (port_status_ready),
    .status_error      (port_status_error),
    .status_data       (port_status_data),
    .status_answer_tag (port_status_answer_tag)
  );

  pulse_registers_before earlier (
    .clk               (clk),
    .rst               (port_rst),
    .vpg_valid         (port_vpg_valid),
    .vpg_write         (port_vpg_write),
    .vpg_addr          (port_vpg_addr),
    .vpg_wdata         (port_vpg_wdata),
    .vpg_tag           (port_vpg_tag),
    .vpg_ready         (earlier_vpg_ready),
    .vpg_error         (earlier_vpg_error),
    .vpg_rdata         (earlier_vpg_rdata),
    .vpg_answer_tag    (earlier_vpg_answer_tag),
    .dump_command      (earlier_dump_command),
    .count_clear       (earlier_count_clear),
    .settings_valid    (earlier_settings_valid),
    .settings_data     (earlier_settings_data),
    .settings_ready    (port_settings_ready),
    .clear_done        (port_clear_done),
    .settled           (port_settled),
    .peer_down         (port_peer_down),
    .dump_request      (port_dump_request),
    .count_read        (earlier_count_read),
    .count_select      (earlier_count_select),
    .count_value       (port_count_value),
    .status_valid      (earlier_status_valid),
    .status_addr       (earlier_status_addr),
    .status_tag        (earlier_status_tag),
    .status_ready      (port_status_ready),
    .status_error      (port_status_error),
    .status_data       (port_status_data),
    .status_answer_tag (port_status_answer_tag)
  );

  int     errors = 0;
  longint cycle = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 30) $display("ERROR %s", what);
  endfunction

  `define COMPARE(name) \
    if (name !== earlier_``name) \
      fault($sformatf("mismatch at cycle %0d: %s is %h, the earlier form gives %h", \
                      cycle, `"name`", name, earlier_``name));

  logic [63:0] state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // answered accesses by kind, for the coverage check
  localparam int KINDS = 40;

  int reads [KINDS];
  int nonzero [KINDS];
  int writes [KINDS];

  localparam logic [8:0] CHANNEL_OFFSETS [18] = '{
    PULSE_CHANNEL_POLARITY, PULSE_CHANNEL_FAST_LENGTH, PULSE_CHANNEL_BL_SHIFT, PULSE_CHANNEL_HOLDOFF,
    PULSE_CHANNEL_THRESHOLD, PULSE_CHANNEL_CFD, PULSE_CHANNEL_SHAPING, PULSE_CHANNEL_POLE_ZERO,
    PULSE_CHANNEL_ENERGY_SHIFT, PULSE_CHANNEL_GAIN, PULSE_CHANNEL_PEAK, PULSE_CHANNEL_PILEUP,
    PULSE_CHANNEL_PULSE_THRESHOLD, PULSE_CHANNEL_BL_HOLDOFF, PULSE_CHANNEL_BL_WEIGHT, PULSE_CHANNEL_HISTOGRAM,
    PULSE_CHANNEL_REFUSAL, PULSE_CHANNEL_REFUSALS};

  localparam logic [8:0] GLOBAL_OFFSETS [9] = '{
    PULSE_LIST_MODE[8:0], PULSE_WINDOW[8:0], PULSE_HISTOGRAM_STATUS[8:0], PULSE_WRITTEN[8:0],
    PULSE_REFUSED[8:0], PULSE_ABORTED[8:0], PULSE_DUMPS[8:0], PULSE_DUMPS_REFUSED[8:0], PULSE_CONTROL[8:0]};

  localparam int UNKNOWN_GLOBAL  = 27;
  localparam int UNKNOWN_CHANNEL = 28;
  localparam int OTHER_PAGE      = 29;
  localparam int WINDOW_BIN      = 30;
  localparam int MERGE_COUNT     = 31;
  localparam int CHANNEL_COUNT   = 32;
  localparam int CLEAR_COMMAND   = 33;
  localparam int DUMP_COMMAND    = 34;
  localparam int REFUSED_SHAPING = 35;

  // kind of an access, and its address
  function automatic int kind_of(input logic [13:0] address);
    logic [4:0] page = address[13:9];
    logic [8:0] offset = address[8:0];
    if (page == 5'(PULSE_PAGE)) begin
      for (int i = 0; i < 9; i++)
        if (offset == GLOBAL_OFFSETS[i]) return 18 + i;
      if (offset == PULSE_MERGED[8:0] || offset == PULSE_MERGE_LOST[8:0]) return MERGE_COUNT;
      if (offset == PULSE_HISTOGRAM_CLEAR[8:0]) return CLEAR_COMMAND;
      if (offset == PULSE_HISTOGRAM_DUMP[8:0]) return DUMP_COMMAND;
      return UNKNOWN_GLOBAL;
    end
    if (page >= 5'd9 && page <= 5'd12) return WINDOW_BIN;
    if (page[4]) begin
      for (int i = 0; i < 18; i++)
        if (offset == CHANNEL_OFFSETS[i]) return i;
      if (offset >= PULSE_CHANNEL_PULSES && offset <= PULSE_CHANNEL_QUEUE_LOST) return CHANNEL_COUNT;
      return UNKNOWN_CHANNEL;
    end
    return OTHER_PAGE;
  endfunction

  function automatic logic [13:0] pick_address();
    int choice = below(100);
    logic [4:0] channel_page = 5'd16 + 5'(below(16));
    if (choice < 45)
      return {channel_page, CHANNEL_OFFSETS[below(18)]};
    if (choice < 50)
      return {channel_page, PULSE_CHANNEL_PULSES + 9'(below(4))};
    if (choice < 53)
      return {channel_page, 9'(random32())};
    if (choice < 75)
      return {5'(PULSE_PAGE), GLOBAL_OFFSETS[below(9)]};
    if (choice < 82)
      return {5'(PULSE_PAGE), 9'(below(16))};
    if (choice < 86)
      return {5'(PULSE_PAGE), 9'(random32())};
    if (choice < 93)
      return 14'(PULSE_PAGE * 512) + 14'(PULSE_WINDOW_BINS) + 14'(below(2048));
    return {5'(below(16)), 9'(random32())};
  endfunction

  function automatic logic [31:0] pick_data(input logic [13:0] address);
    logic [31:0] data = random32();
    int choice = below(8);
    if (address[8:0] == PULSE_CHANNEL_SHAPING && address[13])
      case (choice)
        0:       data[10:0] = '0;
        1, 2:    begin data[10:0] = 11'(below(1025)); data[26:16] = 11'(1024 - int'(data[10:0]) + below(3)); end
        3, 4, 5: begin data[10:0] = 11'(1 + below(400)); data[26:16] = 11'(below(400)); end
        default: ;
      endcase
    if (address[8:0] == PULSE_CHANNEL_REFUSAL && address[13] && choice < 4)
      data[0] = 1'b1;
    return data;
  endfunction

  // register master and status bridge
  int          gap = 0;
  int          status_wait = -1;
  int          reset_left = 0;
  int          peer_left = 0;
  int          resets = 0;
  int          peer_episodes = 0;
  logic        answered;

  always @(posedge clk) begin
    #1;
    port_rst = rst;
    port_vpg_valid = vpg_valid;
    port_vpg_write = vpg_write;
    port_vpg_addr = vpg_addr;
    port_vpg_wdata = vpg_wdata;
    port_vpg_tag = vpg_tag;
    port_settings_ready = settings_ready;
    port_clear_done = clear_done;
    port_settled = settled;
    port_peer_down = peer_down;
    port_dump_request = dump_request;
    port_count_value = count_value;
    port_status_ready = status_ready;
    port_status_error = status_error;
    port_status_data = status_data;
    port_status_answer_tag = status_answer_tag;
  end

  // the end of each cycle: compare, count and choose the inputs of the next
  always @(negedge clk) begin
    #4;
    cycle++;

    `COMPARE(vpg_ready)
    `COMPARE(vpg_error)
    `COMPARE(vpg_rdata)
    `COMPARE(vpg_answer_tag)
    `COMPARE(dump_command)
    `COMPARE(count_clear)
    `COMPARE(settings_valid)
    `COMPARE(settings_data)
    `COMPARE(count_read)
    `COMPARE(count_select)
    `COMPARE(status_valid)
    `COMPARE(status_addr)
    `COMPARE(status_tag)

    // answer of this cycle
    answered = vpg_valid && vpg_ready;
    if (answered) begin
      int kind;
      kind = kind_of(vpg_addr);
      if (vpg_write) begin
        writes[kind]++;
        if (kind == 6 && (vpg_wdata[10:0] == '0 || 12'(vpg_wdata[10:0]) + 12'(vpg_wdata[26:16]) > 12'd1024))
          writes[REFUSED_SHAPING]++;
      end else begin
        reads[kind]++;
        if (vpg_rdata != '0) nonzero[kind]++;
      end
      vpg_valid = 1'b0;
      vpg_write = 1'b0;
      gap = below(4);
    end

    // status answers after 1 to 40 cycles, some with an error
    status_ready = 1'b0;
    if (status_wait > 0) begin
      status_wait--;
    end else if (status_wait == 0) begin
      status_wait       = -1;
      status_ready      = 1'b1;
      status_error      = below(10) == 0;
      status_data       = random32();
      status_answer_tag = vpg_tag;
    end else if (status_valid && !answered) begin
      status_wait = 1 + below(40);
    end

    // next access
    if (!vpg_valid) begin
      if (gap > 0) begin
        gap--;
      end else if (!rst) begin
        vpg_addr  = pick_address();
        vpg_write = below(100) < 45;
        vpg_wdata = pick_data(vpg_addr);
        vpg_tag   = vpg_tag + 1'b1;
        vpg_valid = 1'b1;
      end
    end

    // processing side
    settings_ready = below(3) != 0;
    count_value    = random32();
    if (below(50) == 0) clear_done[below(16)] = 4'(random32());
    if (below(200) == 0) dump_request = 16'(random32());
    settled = below(500) != 0 || !settled;

    if (peer_left > 0) begin
      peer_left--;
      peer_down = peer_left != 0;
    end else if (below(20000) == 0) begin
      peer_left = 1 + below(400);
      peer_down = 1'b1;
      peer_episodes++;
    end

    // resets in mid-traffic, the access in flight dropped with them
    if (reset_left > 0) begin
      reset_left--;
      rst = reset_left != 0;
    end else if (cycle > 20 && below(60000) == 0) begin
      reset_left  = 1 + below(8);
      rst         = 1'b1;
      vpg_valid   = 1'b0;
      vpg_write   = 1'b0;
      status_wait = -1;
      resets++;
    end else if (cycle == 10) begin
      rst = 1'b0;
    end
  end

  initial begin
    longint cycles;
    string names [KINDS];

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600000;
    for (int i = 0; i < KINDS; i++) names[i] = $sformatf("kind %0d", i);
    for (int i = 0; i < 18; i++) names[i] = $sformatf("channel offset 0x%03x", CHANNEL_OFFSETS[i]);
    for (int i = 0; i < 9; i++) names[18 + i] = $sformatf("global offset 0x%03x", GLOBAL_OFFSETS[i]);

    wait (cycle >= cycles);

    // every field read with a value other than zero, every kind of access seen
    for (int i = 0; i < 27; i++) begin
      if (nonzero[i] == 0 && i != 26) fault($sformatf("no read of %s gave a value other than zero", names[i]));
      if (reads[i] < 50) fault($sformatf("%0d reads of %s", reads[i], names[i]));
      if (writes[i] < 50) fault($sformatf("%0d writes of %s", writes[i], names[i]));
    end
    for (int i = UNKNOWN_GLOBAL; i <= CHANNEL_COUNT; i++)
      if (reads[i] < 50) fault($sformatf("%0d reads of kind %0d", reads[i], i));
    if (writes[CLEAR_COMMAND] == 0 || writes[DUMP_COMMAND] == 0) fault("no histogram command written");
    if (writes[REFUSED_SHAPING] < 20) fault($sformatf("%0d refused shaping writes", writes[REFUSED_SHAPING]));
    if (resets == 0) fault("no reset in mid-traffic");
    if (peer_episodes == 0) fault("no processing reset seen");

    for (int i = 0; i < 27; i++)
      $display("%s: %0d reads, %0d not zero, %0d writes", names[i], reads[i], nonzero[i], writes[i]);
    $display("unknown offsets read: global %0d, channel %0d, other pages %0d", reads[UNKNOWN_GLOBAL],
             reads[UNKNOWN_CHANNEL], reads[OTHER_PAGE]);
    $display("status reads: window %0d, merge counts %0d, channel counts %0d", reads[WINDOW_BIN],
             reads[MERGE_COUNT], reads[CHANNEL_COUNT]);
    $display("%0d refused shaping writes, %0d resets, %0d processing resets in %0d cycles",
             writes[REFUSED_SHAPING], resets, peer_episodes, cycle);
    if (errors == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
