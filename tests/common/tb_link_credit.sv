`timescale 1ns / 1ps

module tb_link_credit #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 16,
  parameter int RELAYS = 0
);

  localparam int LATENCY    = RELAYS + 2;
  localparam int ROUND_TRIP = 2 * RELAYS + 4;
  localparam int QUIET      = 4 * RELAYS + 2 * DEPTH + 40;
  localparam int MAX_CYCLES = 1 << 20;

  int seed = 1;
  int sequences = 40;
  int throughput_cycles = 3000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sequences=%d", sequences));
    void'($value$plusargs("throughput_cycles=%d", throughput_cycles));
  end

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic             send_rst = 1'b1;
  logic             send_valid = 1'b0;
  logic [WIDTH-1:0] send_data = '0;
  logic             send_ready;
  logic             send_up;
  logic             recv_rst = 1'b1;
  logic             recv_valid;
  logic [WIDTH-1:0] recv_data;
  logic             recv_ready = 1'b0;
  logic             recv_up;

  link_credit #(.WIDTH(WIDTH), .DEPTH(DEPTH), .RELAYS(RELAYS)) link (
    .clk        (clk),
    .send_rst   (send_rst),
    .send_valid (send_valid),
    .send_data  (send_data),
    .send_ready (send_ready),
    .send_up    (send_up),
    .recv_rst   (recv_rst),
    .recv_valid (recv_valid),
    .recv_data  (recv_data),
    .recv_ready (recv_ready),
    .recv_up    (recv_up)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 30) $display("ERROR tb_link_credit cycle %0d: %s", cycle, text);
  endtask

  // random numbers from the seed of the case
  int unsigned state;

  function automatic int unsigned random_next();
    state = state * 1664525 + 1013904223;
    return state >> 8;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // what the user of each end does in a cycle
  typedef enum {TRAFFIC, IDLE, FILL, THROUGHPUT} mode_t;

  mode_t mode = IDLE;
  int    send_percent = 100;
  int    recv_percent = 100;
  bit    send_reset_next = 1'b1;
  bit    recv_reset_next = 1'b1;
  bit    fill_pop = 1'b0;

  // scoreboard, sequence numbers from 1 in the data
  int     cycle = 0;
  int     send_resets_upto [MAX_CYCLES];
  int     recv_resets_upto [MAX_CYCLES];
  int     sent_cycle [MAX_CYCLES];
  int     last_sent = 0;
  int     last_taken = 0;
  int     delivered = 0;
  int     lost = 0;
  int     sent_in_phase = 0;
  int     stalls_in_phase = 0;
  bit     offer = 1'b0;
  bit     prior_send_rst = 1'b1;
  bit     prior_recv_rst = 1'b1;
  int     send_reset_start = -1000;
  int     recv_reset_start = -1000;
  int     send_release = -1000;
  int     recv_release = -1000;
  int     head_seen = 0;
  int     recv_down_due = -1;
  int     send_down_due = -1;
  int     send_reset_count = 0;
  int     recv_reset_count = 0;
  int     probes = 0;
  int     throughput_runs = 0;
  int     first_cycle_offers = 0;

  function automatic int resets_upto(input bit receiver, input int at);
    if (at < 0) return 0;
    if (at > cycle) at = cycle;
    if (receiver) return recv_resets_upto[at];
    return send_resets_upto[at];
  endfunction

  // a reset that a word sent in cycle sent_at cannot outlive: a sender reset after the
  // send, or a receiver reset whose flush could not have reached the sender before it
  function automatic bit cut(input int sent_at, input int sender_until, input int receiver_until);
    return resets_upto(1'b0, sender_until) > resets_upto(1'b0, sent_at)
           || resets_upto(1'b1, receiver_until) > resets_upto(1'b1, sent_at - LATENCY);
  endfunction

  function automatic int live_words();
    int count = 0;
    if (last_sent - last_taken > 4096) return 4096;
    for (int s = last_taken + 1; s <= last_sent; s++)
      if (!cut(sent_cycle[s], cycle, cycle)) count++;
    return count;
  endfunction

  // one cycle: outputs of the last edge at +1, then the resets and a junk value of every
  // other input, the real inputs at +4, and the outputs again with the handshakes at +9
  logic [3:0]       outputs_early;
  logic [WIDTH-1:0] data_early;

  task automatic step();
    bit take;
    @(posedge clk);
    #1;
    outputs_early = {send_ready, send_up, recv_valid, recv_up};
    data_early = recv_data;
    send_rst = send_reset_next;
    recv_rst = recv_reset_next;
    send_valid = random_next() % 2;
    send_data = random_next();
    recv_ready = random_next() % 2;
    #3;
    drive();
    #5;
    if ({send_ready, send_up, recv_valid, recv_up} !== outputs_early
        || (recv_valid && recv_data !== data_early))
      fail($sformatf("an output changed within the cycle, from %b to %b (send_ready, send_up, recv_valid, recv_up)",
                     outputs_early, {send_ready, send_up, recv_valid, recv_up}));
    evaluate();
    cycle++;
  endtask

  task automatic drive();
    case (mode)
      TRAFFIC: begin
        if (!offer) offer = chance(send_percent);
        recv_ready = chance(recv_percent);
      end
      IDLE: begin
        offer = 1'b0;
        recv_ready = 1'b1;
      end
      FILL: begin
        offer = 1'b1;
        recv_ready = fill_pop;
      end
      THROUGHPUT: begin
        offer = 1'b1;
        recv_ready = 1'b1;
      end
    endcase
    if (send_rst) offer = 1'b0;
    if (recv_rst) recv_ready = 1'b0;

    // an offer and a take in the first cycle after each reset ends
    if (!send_rst && prior_send_rst) begin
      offer = 1'b1;
      first_cycle_offers++;
    end
    if (!recv_rst && prior_recv_rst) recv_ready = 1'b1;
    send_valid = offer;
    send_data = WIDTH'(last_sent + 1);
  endtask

  task automatic evaluate();
    int taken;
    if (cycle >= MAX_CYCLES - 1) begin
      fail("the run is longer than the testbench's tables");
      $finish;
    end
    send_resets_upto[cycle] = resets_upto(1'b0, cycle - 1) + int'(send_rst);
    recv_resets_upto[cycle] = resets_upto(1'b1, cycle - 1) + int'(recv_rst);
    if (send_rst && !prior_send_rst) begin
      send_reset_start = cycle;
      send_reset_count++;
    end
    if (recv_rst && !prior_recv_rst) begin
      recv_reset_start = cycle;
      recv_reset_count++;
    end
    if (!send_rst && prior_send_rst) send_release = cycle;
    if (!recv_rst && prior_recv_rst) recv_release = cycle;

    // ports while their end is in reset, and in the first cycle after
    if (send_rst && cycle > send_reset_start && (send_ready || send_up))
      fail("send_ready or send_up high while the sender is in reset");
    if (recv_rst && cycle > recv_reset_start && (recv_valid || recv_up))
      fail("recv_valid or recv_up high while the receiver is in reset");
    if (cycle == send_release && send_ready) fail("send_ready high in the first cycle after the sender's reset");
    if (cycle == recv_release && recv_valid) fail("recv_valid high in the first cycle after the receiver's reset");
    if (send_ready && !send_up) fail("send_ready high while send_up is low");

    // a reset is seen at the far end through the relays
    if (cycle == send_reset_start) recv_down_due = cycle + LATENCY + 1;
    if (cycle == recv_reset_start) send_down_due = cycle + LATENCY + 1;
    if (!recv_up) recv_down_due = -1;
    if (!send_up) send_down_due = -1;
    if (cycle == recv_down_due) fail($sformatf("recv_up not low within %0d cycles of a sender reset", LATENCY + 1));
    if (cycle == send_down_due) fail($sformatf("send_up not low within %0d cycles of a receiver reset", LATENCY + 1));

    // head of the fifo no earlier than the latency
    if (recv_valid && int'(recv_data) != head_seen) begin
      if (recv_data > WIDTH'(last_sent) || recv_data == '0)
        fail($sformatf("word %0d at the head was never sent (last sent %0d)", recv_data, last_sent));
      else if (cycle < sent_cycle[int'(recv_data)] + LATENCY)
        fail($sformatf("word %0d at the head %0d cycles after it was sent", recv_data,
                       cycle - sent_cycle[int'(recv_data)]));
      head_seen = int'(recv_data);
    end

    // words leaving the receiver
    if (recv_valid && recv_ready) begin
      taken = int'(recv_data);
      if (taken > last_sent || taken == 0) fail($sformatf("word %0d delivered but never sent", taken));
      else if (taken <= last_taken) fail($sformatf("word %0d delivered after word %0d", taken, last_taken));
      else begin
        if (cut(sent_cycle[taken], cycle - LATENCY, cycle))
          fail($sformatf("word %0d, sent in cycle %0d, delivered after a flush", taken, sent_cycle[taken]));
        for (int s = last_taken + 1; s < taken; s++) begin
          if (!cut(sent_cycle[s], cycle, cycle)) fail($sformatf("word %0d lost without a reset", s));
          lost++;
        end
        if (mode == THROUGHPUT && cycle != sent_cycle[taken] + LATENCY)
          fail($sformatf("word %0d delivered %0d cycles after it was sent at full rate", taken,
                         cycle - sent_cycle[taken]));
        last_taken = taken;
        delivered++;
      end
      head_seen = 0;
    end

    // words entering the sender
    if (send_valid && send_ready) begin
      if (send_rst) fail("a word moved while the sender is in reset");
      last_sent++;
      sent_cycle[last_sent] = cycle;
      sent_in_phase++;
      offer = 1'b0;
    end else if (mode == THROUGHPUT)
      stalls_in_phase++;

    if (live_words() > DEPTH)
      fail($sformatf("%0d words in the link hold a credit each, more than DEPTH", live_words()));
    prior_send_rst = send_rst;
    prior_recv_rst = recv_rst;
  endtask

  // phases

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic settle();
    mode = IDLE;
    run(QUIET);
    if (!send_up || !recv_up) fail($sformatf("link not up %0d cycles after the last reset", QUIET));
    if (recv_valid) fail("words left in the receiver's fifo when idle");
  endtask

  // with every word returned, the sender holds exactly DEPTH credits
  task automatic probe();
    int released;
    settle();
    probes++;
    mode = FILL;
    fill_pop = 1'b0;
    sent_in_phase = 0;
    run(ROUND_TRIP + DEPTH + 8);
    if (sent_in_phase != DEPTH)
      fail($sformatf("the sender moved %0d words with the receiver stopped, DEPTH is %0d", sent_in_phase, DEPTH));

    // one word taken, its credit back after the latency
    if (DEPTH == sent_in_phase) begin
      fill_pop = 1'b1;
      step();
      fill_pop = 1'b0;
      released = cycle - 1;
      while (!send_ready && cycle < released + 4 * LATENCY + 8) step();
      if (cycle - 1 != released + LATENCY)
        fail($sformatf("a credit freed in cycle %0d reached the sender in cycle %0d", released, cycle - 1));
    end
    settle();
  endtask

  task automatic throughput();
    settle();
    throughput_runs++;
    mode = THROUGHPUT;
    stalls_in_phase = 0;
    sent_in_phase = 0;
    run(throughput_cycles);
    if (stalls_in_phase != 0)
      fail($sformatf("%0d of %0d cycles moved no word at full rate", stalls_in_phase, throughput_cycles));
    settle();
  endtask

  task automatic traffic(input int cycles);
    mode = TRAFFIC;
    run(cycles);
  endtask

  task automatic reset_end(input bit sender, input bit receiver, input int cycles);
    if (sender) send_reset_next = 1'b1;
    if (receiver) recv_reset_next = 1'b1;
    run(cycles);
    if (sender) send_reset_next = 1'b0;
    if (receiver) recv_reset_next = 1'b0;
  endtask

  // two resets in a row in mid-traffic, the second often before the credits are back
  task automatic reset_sequence(input int kind);
    bit first_sender = kind == 0 || kind == 2 || kind == 4;
    bit first_receiver = kind == 1 || kind == 3 || kind == 4;
    bit second_sender = kind == 0 || kind == 3;
    bit second_receiver = kind == 1 || kind == 2 || kind == 4;
    traffic(random_range(ROUND_TRIP + DEPTH, 400));
    reset_end(first_sender, first_receiver, random_range(1, ROUND_TRIP + 2));
    traffic(random_range(1, 2 * ROUND_TRIP + 4));
    reset_end(second_sender, second_receiver, random_range(1, ROUND_TRIP + 2));
    traffic(random_range(0, 3 * ROUND_TRIP));
  endtask

  initial begin
    state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    mode = IDLE;
    run(4);
    send_reset_next = 1'b0;
    recv_reset_next = 1'b0;
    run(1);
    probe();
    throughput();
    for (int n = 0; n < sequences; n++) begin
      send_percent = (n % 4 == 0) ? 100 : random_range(20, 100);
      recv_percent = (n % 4 == 1) ? 100 : random_range(20, 100);
      reset_sequence(n % 5);
      probe();
      if (n % 10 == 9) throughput();
    end
    settle();

    // every word that no reset cut is delivered
    for (int s = last_taken + 1; s <= last_sent; s++) begin
      if (!cut(sent_cycle[s], cycle, cycle)) fail($sformatf("word %0d never delivered", s));
      lost++;
    end
    $display("summary sent %0d delivered %0d lost %0d send_resets %0d recv_resets %0d probes %0d throughput %0d first_offers %0d cycles %0d",
             last_sent, delivered, lost, send_reset_count, recv_reset_count, probes, throughput_runs,
             first_cycle_offers, cycle);
    if (failures == 0) $display("TEST PASSED");
    else $display("FAIL tb_link_credit: %0d failures", failures);
    $finish;
  end

endmodule
