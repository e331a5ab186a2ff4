`timescale 1ns / 1ps

module tb_wave_builder_pair;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // inputs chosen at the end of each cycle
  logic              rst = 1'b1;
  logic              abort = 1'b0;
  logic              peer_down = 1'b0;
  logic              clear = 1'b0;
  logic              event_empty = 1'b1;
  logic [95:0]       event_data = '0;
  logic [15:0]       record_ready = '0;
  logic [15:0][11:0] record_words = '0;
  logic [15:0]       record_match = '0;
  logic [15:0]       record_cut = '0;
  logic [15:0]       channel_valid = '0;
  logic [15:0][31:0] channel_data = '0;
  logic              prod_grant = 1'b0;
  logic              prod_refuse = 1'b0;
  logic              prod_ready = 1'b0;

  // inputs as the forms see them, applied just after each clock edge
  logic              port_rst;
  logic              port_abort;
  logic              port_peer_down;
  logic              port_clear;
  logic              port_event_empty;
  logic [95:0]       port_event_data;
  logic [15:0]       port_record_ready;
  logic [15:0][11:0] port_record_words;
  logic [15:0]       port_record_match;
  logic [15:0]       port_record_cut;
  logic [15:0]       port_channel_valid;
  logic [15:0][31:0] port_channel_data;
  logic              port_prod_grant;
  logic              port_prod_refuse;
  logic              port_prod_ready;

  always @(posedge clk) begin
    #1;
    port_rst           = rst;
    port_abort         = abort;
    port_peer_down     = peer_down;
    port_clear         = clear;
    port_event_empty   = event_empty;
    port_event_data    = event_data;
    port_record_ready  = record_ready;
    port_record_words  = record_words;
    port_record_match  = record_match;
    port_record_cut    = record_cut;
    port_channel_valid = channel_valid;
    port_channel_data  = channel_data;
    port_prod_grant    = prod_grant;
    port_prod_refuse   = prod_refuse;
    port_prod_ready    = prod_ready;
  end

  // outputs, present form
  logic             event_pop;
  logic [1:0][15:0] event_time_low;
  logic [15:0]      read_advance;
  logic [15:0]      read_release;
  logic             prod_req;
  logic [23:0]      prod_req_words;
  logic             prod_valid;
  logic [31:0]      prod_data;
  logic             prod_abort;
  logic [3:0]       state_code;
  logic [31:0]      written;
  logic [31:0]      refused;
  logic [31:0]      aborted;
  logic [31:0]      mismatched;

  // outputs, earlier form
  logic             earlier_event_pop;
  logic [1:0][15:0] earlier_event_time_low;
  logic [15:0]      earlier_read_advance;
  logic [15:0]      earlier_read_release;
  logic             earlier_prod_req;
  logic [23:0]      earlier_prod_req_words;
  logic             earlier_prod_valid;
  logic [31:0]      earlier_prod_data;
  logic             earlier_prod_abort;
  logic [3:0]       earlier_state_code;
  logic [31:0]      earlier_written;
  logic [31:0]      earlier_refused;
  logic [31:0]      earlier_aborted;
  logic [31:0]      earlier_mismatched;

  wave_builder present (
    .clk            (clk),
    .rst            (port_rst),
    .abort          (port_abort),
    .peer_down      (port_peer_down),
    .clear          (port_clear),
    .event_empty    (port_event_empty),
    .event_data     (port_event_data),
    .event_pop      (event_pop),
    .record_ready   (port_record_ready),
    .record_words   (port_record_words),
    .record_match   (port_record_match),
    .record_cut     (port_record_cut),
    .event_time_low (event_time_low),
    .read_advance   (read_advance),
    .read_release   (read_release),
    .channel_valid  (port_channel_valid),
    .channel_data   (port_channel_data),
    .prod_req       (prod_req),
    .prod_req_words (prod_req_words),
    .prod_grant     (port_prod_grant),
    .prod_refuse    (port_prod_refuse),
    .prod_valid     (prod_valid),
    .prod_data      (prod_data),
    .prod_ready     (port_prod_ready),
    .prod_abort     (prod_abort),
    .state_code     (state_code),
    .written        (written),
    .refused        (refused),
    .aborted        (aborted),
    .mismatched     (mismatched)
  );

  wave_builder_before earlier (
    .clk            (clk),
    .rst            (port_rst),
    .abort          (port_abort),
    .peer_down      (port_peer_down),
    .clear          (port_clear),
    .event_empty    (port_event_empty),
    .event_data     (port_event_data),
    .event_pop      (earlier_event_pop),
    .record_ready   (port_record_ready),
    .record_words   (port_record_words),
    .record_match   (port_record_match),
    .record_cut     (port_record_cut),
    .event_time_low (earlier_event_time_low),
    .read_advance   (earlier_read_advance),
    .read_release   (earlier_read_release),
    .channel_valid  (port_channel_valid),
    .channel_data   (port_channel_data),
    .prod_req       (earlier_prod_req),
    .prod_req_words (earlier_prod_req_words),
    .prod_grant     (port_prod_grant),
    .prod_refuse    (port_prod_refuse),
    .prod_valid     (earlier_prod_valid),
    .prod_data      (earlier_prod_data),
    .prod_ready     (port_prod_ready),
    .prod_abort     (earlier_prod_abort),
    .state_code     (earlier_state_code),
    .written        (earlier_written),
    .refused        (earlier_refused),
    .aborted        (earlier_aborted),
    .mismatched     (earlier_mismatched)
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

  logic [63:0] state = 64'h2545f4914f6cdd1d;

  function automatic logic [31:0] random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // event queue
  logic [95:0] events [$];
  logic [31:0] event_number = '0;

  // channels, each with the records it owes, answering a read three cycles later
  int         owed [16];
  int         ready_in [16];
  logic [1:0] pipe [16];

  // producer port
  typedef enum {IDLE, WAITING, DATA} port_state_t;
  port_state_t port_state = IDLE;
  int          port_delay = 0;
  int          words_left = 0;
  logic [23:0] asked = '0;

  // the counts of written as each form must give them, from the ends seen at the port
  logic [31:0] expect_earlier = '0;
  logic [31:0] expect_present = '0;
  logic        clear_seen = 1'b0;
  logic        ended_before = 1'b0;
  logic [31:0] written_before = '0;
  logic        settled_before = 1'b0;

  // stimulus episodes and coverage
  int reset_left = 0;
  int peer_left = 0;
  int abort_left = 0;
  int ends = 0;
  int refusals = 0;
  int aborts = 0;
  int mismatches = 0;
  int clears = 0;
  int clears_at_end = 0;
  int stops_at_end = 0;
  int resets = 0;
  int peer_episodes = 0;
  int empty_sets = 0;
  int cut_records = 0;
  int apart = 0;
  longint apart_first = -1;
  longint clear_at_end_cycle = -1;

  always @(negedge clk) begin
    logic stop;
    logic ends_now;
    logic clear_acts;
    logic aim_clear;
    logic aim_stop;

    #4;
    cycle++;

    `COMPARE(event_pop)
    `COMPARE(event_time_low)
    `COMPARE(read_advance)
    `COMPARE(read_release)
    `COMPARE(prod_req)
    `COMPARE(prod_req_words)
    `COMPARE(prod_valid)
    `COMPARE(prod_data)
    `COMPARE(prod_abort)
    `COMPARE(state_code)
    `COMPARE(refused)
    `COMPARE(aborted)
    `COMPARE(mismatched)

    // the count of written events, the present form a cycle after the earlier one
    if (earlier_written !== expect_earlier)
      fault($sformatf("mismatch at cycle %0d: the earlier form counts %0d written, its ends give %0d",
                      cycle, earlier_written, expect_earlier));
    if (written !== expect_present)
      fault($sformatf("mismatch at cycle %0d: written is %0d, the ends of the earlier form a cycle before give %0d",
                      cycle, written, expect_present));

    stop       = abort || peer_down;
    ends_now   = port_state == DATA && prod_valid && prod_ready && words_left == 1 && !stop
                 && (state_code == 4'd4 || state_code == 4'd5);
    clear_acts = clear != clear_seen;

    if (ends_now) ends++;
    if (ends_now && clear_acts && !rst) begin
      clears_at_end++;
      clear_at_end_cycle = cycle;
    end
    if (port_state == DATA && prod_valid && prod_ready && words_left == 1 && stop) stops_at_end++;
    if (prod_abort) aborts++;
    if (clear_acts && !rst) clears++;

    if (rst) begin
      expect_earlier = '0;
      expect_present = '0;
    end else if (clear_acts) begin
      expect_earlier = '0;
      expect_present = '0;
    end else begin
      if (ends_now) expect_earlier++;
      if (ended_before) expect_present++;
    end
    ended_before = ends_now && !rst;
    clear_seen   = rst ? 1'b0 : clear;

    // where the present count is not the earlier one of the cycle before
    if (settled_before && written != written_before) begin
      apart++;
      if (apart_first < 0) begin
        apart_first = cycle;
        $display("written is %0d at cycle %0d, the earlier form gave %0d a cycle before, the last count clear in the cycle of an end was at cycle %0d",
                 written, cycle, written_before, clear_at_end_cycle);
      end
    end
    written_before = earlier_written;
    settled_before = !rst && !clear_acts;

    // producer port: grant or refuse after up to eight cycles, words taken at random
    aim_clear = 1'b0;
    aim_stop  = 1'b0;
    prod_grant  = 1'b0;
    prod_refuse = 1'b0;
    case (port_state)
      IDLE:
        if (prod_req && !port_prod_grant && !port_prod_refuse) begin
          port_state = WAITING;
          port_delay = below(8);
          asked      = prod_req_words;
        end
      WAITING:
        if (port_delay > 0) begin
          port_delay--;
        end else if (below(8) == 0) begin
          prod_refuse = 1'b1;
          refusals++;
          port_state  = IDLE;
        end else begin
          prod_grant = 1'b1;
          words_left = int'(asked);
          port_state = DATA;
        end
      DATA: begin
        if (prod_valid && prod_ready) begin
          words_left--;
          if (words_left == 0) port_state = IDLE;
        end
        if (prod_abort) port_state = IDLE;
      end
    endcase
    prod_ready = below(4) != 0;

    // A last word held by the port is taken in the next cycle, sometimes with a
    // count clear or a stop in that cycle.
    if (port_state == DATA && words_left == 1 && prod_valid && !port_prod_ready && !rst) begin
      prod_ready = 1'b1;
      aim_clear  = below(3) == 0;
      aim_stop   = below(6) == 0;
    end

    // channels
    for (int c = 0; c < 16; c++) begin
      channel_valid[c] = pipe[c][1];
      channel_data[c]  = pipe[c][1] ? random32() | 32'd1 : '0;
      pipe[c]          = {pipe[c][0], read_advance[c] && record_ready[c]};
      if (read_release[c]) begin
        record_ready[c] = 1'b0;
        if (owed[c] > 0) owed[c]--;
        ready_in[c] = 1 + below(40);
      end else if (!record_ready[c] && owed[c] > 0) begin
        if (ready_in[c] > 0) begin
          ready_in[c]--;
        end else begin
          record_ready[c] = 1'b1;
          record_words[c] = below(8) == 0 ? 12'(3 + below(80)) : 12'(3 + below(10));
          record_match[c] = below(12) != 0;
          record_cut[c]   = below(80) == 0;
          if (record_cut[c]) cut_records++;
          if (!record_match[c]) mismatches++;
        end
      end
    end

    // events, the set of each owed by its channels
    if (event_pop && events.size() > 0) void'(events.pop_front());
    if (events.size() < 6 && below(40) == 0) begin
      logic [15:0] set;
      int choice;
      set    = '0;
      choice = below(60);
      if (choice == 0) begin
        empty_sets++;
      end else if (choice < 4) begin
        set = 16'(random32());
      end else begin
        repeat (1 + below(4)) set[below(16)] = 1'b1;
      end
      for (int c = 0; c < 16; c++)
        if (set[c]) owed[c]++;
      event_number++;
      events.push_back({event_number, set, random32(), 16'(random32())});
    end
    event_empty = events.size() == 0;
    event_data  = events.size() > 0 ? events[0] : '0;

    // count clears, stops and resets
    if (aim_clear || below(400) == 0) clear = !clear;

    abort = 1'b0;
    if (abort_left > 0) begin
      abort_left--;
      abort = 1'b1;
    end else if (aim_stop || below(3000) == 0) begin
      abort_left = below(3);
      abort      = 1'b1;
    end

    if (peer_left > 0) begin
      peer_left--;
      peer_down = peer_left != 0;
    end else if (below(20000) == 0) begin
      peer_left = 1 + below(200);
      peer_down = 1'b1;
      peer_episodes++;
    end

    // a reset ends every transfer, so the queue, the channels and the port start afresh
    if (reset_left > 0) begin
      reset_left--;
      rst = reset_left != 0;
    end else if (cycle > 20 && below(80000) == 0) begin
      reset_left = 1 + below(5);
      rst        = 1'b1;
      resets++;
    end else if (cycle == 10) begin
      rst = 1'b0;
    end
    if (rst) begin
      events.delete();
      event_empty  = 1'b1;
      event_data   = '0;
      record_ready = '0;
      channel_valid = '0;
      channel_data  = '0;
      prod_grant   = 1'b0;
      prod_refuse  = 1'b0;
      port_state   = IDLE;
      for (int c = 0; c < 16; c++) begin
        owed[c] = 0;
        pipe[c] = '0;
      end
    end
  end

  initial begin
    longint cycles;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000000;
    wait (cycle >= cycles);

    if (ends < 2000) fault($sformatf("%0d events written", ends));
    if (refusals < 100) fault($sformatf("%0d refusals", refusals));
    if (aborts < 50) fault($sformatf("%0d aborts", aborts));
    if (mismatches < 100) fault($sformatf("%0d records that do not match", mismatches));
    if (cut_records < 20) fault($sformatf("%0d cut records", cut_records));
    if (clears < 100) fault($sformatf("%0d count clears", clears));
    if (clears_at_end < 5) fault($sformatf("%0d count clears in the cycle of an end", clears_at_end));
    if (stops_at_end < 5) fault($sformatf("%0d stops in the cycle of a last word", stops_at_end));
    if (resets < 5) fault($sformatf("%0d resets", resets));
    if (peer_episodes < 5) fault($sformatf("%0d processing resets", peer_episodes));
    if (empty_sets < 10) fault($sformatf("%0d events with no channel", empty_sets));

    $display("%0d events written, %0d refused, %0d aborted, %0d records that do not match, %0d cut",
             ends, refusals, aborts, mismatches, cut_records);
    $display("%0d count clears, %0d of them in the cycle of an end, %0d stops in the cycle of a last word",
             clears, clears_at_end, stops_at_end);
    $display("%0d resets, %0d processing resets, %0d events with no channel in %0d cycles",
             resets, peer_episodes, empty_sets, cycle);
    $display("written differs from the earlier form's count of the cycle before in %0d cycles, first at %0d",
             apart, apart_first);
    if (errors == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
