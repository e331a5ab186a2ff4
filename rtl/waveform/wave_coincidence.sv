module wave_coincidence #(
  parameter int TIMESTAMP_LAG = 8
) (
  input  logic              proc_clk,
  input  logic              proc_rst,
  input  logic              armed,
  input  logic [47:0]       timestamp,
  input  logic [15:0]       crossing,
  input  logic [15:0]       live,

  input  logic [15:0]       coinc_mask,
  input  logic [4:0]        multiplicity,
  input  logic [7:0]        window,
  input  logic [15:0]       readout_mask,
  input  logic              readout_self,
  input  logic              clear,
  input  logic [15:0][12:0] record_length,
  input  logic [15:0][12:0] pretrigger,

  output logic [15:0]       cmd_write,
  output logic [15:0]       cmd_write_buffer,
  output logic [15:0]       cmd_trigger,
  output logic [15:0]       cmd_trigger_buffer,
  output logic [15:0][12:0] cmd_length,
  output logic [15:0][12:0] cmd_pretrigger,
  output logic [15:0]       cmd_done,
  output logic [15:0]       cmd_done_buffer,
  output logic [15:0]       cmd_cut,
  output logic [15:0]       cmd_lost,
  input  logic [15:0]       release_valid,
  input  logic [15:0]       release_buffer,

  input  logic              status_select,
  output logic [31:0]       status_data,

  input  logic              sys_clk,
  input  logic              sys_rst,
  input  logic              event_pop,
  output logic              event_empty,
  output logic [95:0]       event_data,
  output logic              drained
);

  // sample alignment of armed with the crossings
  logic [7:0] armed_pipe;

  always_ff @(posedge proc_clk)
    if (proc_rst) armed_pipe <= '0;
    else          armed_pipe <= {armed_pipe[6:0], armed};

  // coincidence stage
  logic [15:0] crossing1;
  logic [15:0] live1;
  logic [15:0] countdown_above_one;
  logic [7:0]  countdown [16];
  logic        fired;
  logic [15:0] taking;
  logic [15:0] part_fresh;
  logic [15:0] part_kept;
  logic [15:0] part;
  logic [4:0]  count_fresh;
  logic [4:0]  count_kept;
  logic        enough;
  logic        fire;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      crossing1 <= '0;
      live1     <= '0;
    end else begin
      crossing1 <= crossing;
      live1     <= live;
    end

  // After a fire every countdown counts as cleared, so the participants of the
  // next sample are counted both ways and the fire of this sample picks one.
  assign taking     = crossing1 & coinc_mask;
  assign part_fresh = taking;
  assign part_kept  = taking | countdown_above_one;
  assign part       = fired ? part_fresh : part_kept;

  always_comb begin
    count_fresh = '0;
    count_kept  = '0;
    for (int i = 0; i < 16; i++) begin
      count_fresh = count_fresh + 5'(part_fresh[i]);
      count_kept  = count_kept + 5'(part_kept[i]);
    end
  end

  assign enough = fired ? count_fresh >= multiplicity : count_kept >= multiplicity;
  assign fire   = armed_pipe[6] && taking != '0 && enough;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      fired               <= 1'b0;
      countdown_above_one <= '0;
      for (int i = 0; i < 16; i++)
        countdown[i] <= '0;
    end else begin
      fired <= fire;
      for (int i = 0; i < 16; i++) begin
        if (taking[i]) begin
          countdown[i]           <= window;
          countdown_above_one[i] <= window > 8'd1;
        end else if (fired) begin
          countdown[i]           <= '0;
          countdown_above_one[i] <= 1'b0;
        end else begin
          countdown[i]           <= countdown[i] - 8'(countdown[i] != '0);
          countdown_above_one[i] <= countdown[i] > 8'd2;
        end
      end
    end

  logic        fire2;
  logic [15:0] set2;
  logic [15:0] set2_next;
  logic [15:0] live2;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      fire2 <= 1'b0;
      set2  <= '0;
      live2 <= '0;
    end else begin
      fire2 <= fire;
      set2  <= set2_next;
      live2 <= live1;
    end

  // record geometry, one channel per cycle in four steps
  logic [15:0][12:0] length_use;
  logic [15:0][12:0] pretrigger_use;
  logic [15:0][12:0] pretrigger_less;
  logic [15:0][12:0] post_start;
  logic [15:0]       no_post;
  logic [15:0]       one_post;
  logic [15:0]       post_start_last;
  logic [15:0]       no_pretrigger;
  logic [15:0]       short_pretrigger;
  logic [3:0]        geometry_channel;
  logic [3:0]        channel_a;
  logic [12:0]       length_a;
  logic [12:0]       pretrigger_a;
  logic [3:0]        channel_b;
  logic [12:0]       length_b;
  logic [12:0]       pretrigger_b;
  logic [12:0]       post_b;
  logic [15:0]       select_c;
  logic [12:0]       length_c;
  logic [12:0]       pretrigger_c;
  logic [12:0]       less_c;
  logic [12:0]       post_start_c;
  logic              no_post_c;
  logic              one_post_c;
  logic              post_start_last_c;
  logic              no_pretrigger_c;
  logic              short_pretrigger_c;

  always_ff @(posedge proc_clk)
    if (proc_rst) geometry_channel <= '0;
    else          geometry_channel <= geometry_channel + 1'b1;

  always_ff @(posedge proc_clk) begin
    channel_a    <= geometry_channel;
    length_a     <= record_length[geometry_channel];
    pretrigger_a <= pretrigger[geometry_channel];
    channel_b    <= channel_a;
    length_b     <= length_a;
    pretrigger_b <= pretrigger_a > length_a ? length_a : pretrigger_a;
    post_b       <= pretrigger_a > length_a ? '0 : length_a - pretrigger_a;
  end

  // Every derived value is formed once in its own register, so the copies beside
  // the 16 channels' buffer control load flops only, under a one-hot select.
  always_ff @(posedge proc_clk)
    if (proc_rst) select_c <= '0;
    else          select_c <= 16'd1 << channel_b;

  always_ff @(posedge proc_clk) begin
    length_c           <= length_b;
    pretrigger_c       <= pretrigger_b;
    less_c             <= pretrigger_b - 13'(pretrigger_b != '0);
    post_start_c       <= post_b - 13'd2;
    no_post_c          <= post_b == '0;
    one_post_c         <= post_b == 13'd1;
    post_start_last_c  <= post_b == 13'd2;
    no_pretrigger_c    <= pretrigger_b == '0;
    short_pretrigger_c <= pretrigger_b <= 13'd1;
  end

  always_ff @(posedge proc_clk)
    for (int i = 0; i < 16; i++)
      if (proc_rst) begin
        length_use[i]       <= 13'd2;
        pretrigger_use[i]   <= '0;
        pretrigger_less[i]  <= '0;
        post_start[i]       <= '0;
        no_post[i]          <= 1'b0;
        one_post[i]         <= 1'b0;
        post_start_last[i]  <= 1'b1;
        no_pretrigger[i]    <= 1'b1;
        short_pretrigger[i] <= 1'b1;
      end else if (select_c[i]) begin
        length_use[i]       <= length_c;
        pretrigger_use[i]   <= pretrigger_c;
        pretrigger_less[i]  <= less_c;
        post_start[i]       <= post_start_c;
        no_post[i]          <= no_post_c;
        one_post[i]         <= one_post_c;
        post_start_last[i]  <= post_start_last_c;
        no_pretrigger[i]    <= no_pretrigger_c;
        short_pretrigger[i] <= short_pretrigger_c;
      end

  // buffer control and admission
  typedef struct packed {
    logic        has_live;
    logic        live_buffer;
    logic [1:0]  busy;
    logic        post;
    logic [12:0] post_left;
    // post_left is zero, kept as a bit of its own to keep its compare out of
    // the admission path
    logic        post_last;
    logic [12:0] count;
    logic        enough;
  } control_t;

  typedef struct packed {
    control_t next;
    logic     write;
    logic     write_buffer;
    logic     done;
    logic     cut;
  } step_t;

  // One sample of a channel's buffers. Both outcomes of the admission are
  // formed from registers, and the admission only selects one of them. The
  // acceptance of the next sample is kept apart in both outcomes, so the loop
  // through the 16 channels starts at a register.
  function automatic step_t advance(input control_t now, input logic take, input logic sample_live,
                                    input logic armed_now, input logic [1:0] freed,
                                    input logic no_post_now, input logic one_post_now,
                                    input logic post_start_last_now,
                                    input logic [12:0] post_start_now, input logic no_pretrigger_now,
                                    input logic short_pretrigger_now, input logic enough_after_one);
    step_t      result;
    logic [1:0] mine;
    logic [1:0] other;
    mine                     = now.live_buffer ? 2'b10 : 2'b01;
    other                    = ~mine;
    result.next              = now;
    result.next.busy         = now.busy & ~freed;
    result.write             = 1'b0;
    result.write_buffer      = now.live_buffer;
    result.done              = 1'b0;
    result.cut               = 1'b0;

    if (!sample_live) begin
      // a record cut short by a stop is offered marked as cut
      if (now.post) begin
        result.done                           = 1'b1;
        result.cut                            = 1'b1;
        result.next.busy     = result.next.busy | mine;
        result.next.post                      = 1'b0;
        if ((result.next.busy & other) == '0)
          result.next.live_buffer = !now.live_buffer;
        else
          result.next.has_live = 1'b0;
      end
      result.next.count  = '0;
      result.next.enough = no_pretrigger_now;
    end else if (now.post) begin
      result.write          = 1'b1;
      result.next.post_left = now.post_left - 1'b1;
      result.next.post_last = now.post_left == 13'd1;
      if (now.post_last) begin
        result.done                       = 1'b1;
        result.next.busy = result.next.busy | mine;
        result.next.post                  = 1'b0;
        if ((result.next.busy & other) == '0) begin
          result.next.live_buffer = !now.live_buffer;
          result.next.count       = '0;
          result.next.enough      = no_pretrigger_now;
        end else begin
          result.next.has_live = 1'b0;
        end
      end
    end else if (now.has_live && armed_now) begin
      if (take && no_post_now) begin
        result.done                       = 1'b1;
        result.next.busy = result.next.busy | mine;
        if ((result.next.busy & other) == '0) begin
          result.write            = 1'b1;
          result.write_buffer     = !now.live_buffer;
          result.next.live_buffer = !now.live_buffer;
          result.next.count       = 13'd1;
          result.next.enough      = short_pretrigger_now;
        end else begin
          result.next.has_live = 1'b0;
        end
      end else if (take && one_post_now) begin
        result.write                      = 1'b1;
        result.done                       = 1'b1;
        result.next.busy = result.next.busy | mine;
        if ((result.next.busy & other) == '0) begin
          result.next.live_buffer = !now.live_buffer;
          result.next.count       = '0;
          result.next.enough      = no_pretrigger_now;
        end else begin
          result.next.has_live = 1'b0;
        end
      end else if (take) begin
        result.write          = 1'b1;
        result.next.post      = 1'b1;
        result.next.post_left = post_start_now;
        result.next.post_last = post_start_last_now;
      end else begin
        result.write = 1'b1;
        if (!now.count[12])
          result.next.count = now.count + 1'b1;
        result.next.enough = enough_after_one;
      end
    end else if (now.has_live) begin
      result.next.count  = '0;
      result.next.enough = no_pretrigger_now;
    end

    // A switch that finds the other buffer busy leaves both busy, so only a
    // channel that was already without a live buffer can pick one up here.
    if (!now.has_live) begin
      if (!result.next.busy[0]) begin
        result.next.has_live    = 1'b1;
        result.next.live_buffer = 1'b0;
        result.next.count       = '0;
        result.next.enough      = no_pretrigger_now;
      end else if (!result.next.busy[1]) begin
        result.next.has_live    = 1'b1;
        result.next.live_buffer = 1'b1;
        result.next.count       = '0;
        result.next.enough      = no_pretrigger_now;
      end
    end
    return result;
  endfunction

  logic [15:0] settled;
  logic [15:0] settled_next;
  logic        count_loss;
  logic [15:0] lost_set;
  logic [5:0]  fifo_level;
  logic        fifo_room;
  logic        admit;

  // the queue level is registered, so two places are kept in reserve
  always_ff @(posedge proc_clk)
    if (proc_rst) fifo_room <= 1'b0;
    else          fifo_room <= fifo_level < 6'd30;

  // A channel is settled when it is ready to take the event or outside the
  // readout set. It is registered from the next values of both, so the
  // admission reduces registers without a gate in front.
  assign set2_next = readout_self ? part : readout_mask;
  assign admit     = fire2 && settled == '1 && fifo_room;

  // Each channel forms the admission again from kept copies of the settled
  // flags, so the admission that selects a channel's next state is formed
  // beside that channel and no gate at the centre drives all 16.
  logic [15:0] admit_copy;

  for (genvar i = 0; i < 16; i++) begin : admission
    logic [15:0] settled_copy;

    // The copies have no reset, so the unit's reset does not reach them. They
    // differ from settled only in the first cycle after a reset, while fire2
    // is still low.
    (* keep *) always_ff @(posedge proc_clk)
      settled_copy <= settled_next;

    assign admit_copy[i] = fire2 && settled_copy == '1 && fifo_room;
  end

  for (genvar i = 0; i < 16; i++) begin : control
    control_t   state;
    logic [1:0] freed;
    step_t      chosen;

    // Both outcomes are kept as nets, so the admission only selects between
    // them in the last gate before the state and command registers.
    (* keep *) step_t kept;
    (* keep *) step_t taken;
    logic       enough_after_one;
    logic       take;
    logic [1:0] armed_near;

    // Each channel shifts the last two stages of the armed pipe into registers
    // of its own, so the central pipe does not enter its next-state logic.
    (* keep *) always_ff @(posedge proc_clk)
      if (proc_rst) armed_near <= '0;
      else          armed_near <= armed_pipe[6:5];

    // A release comes from the channel's crossing across the die and is taken
    // into a register here first, so a buffer is freed a cycle later. A late
    // free only keeps a buffer busy for one more sample.
    always_ff @(posedge proc_clk)
      if (proc_rst) freed <= '0;
      else          freed <= release_valid[i] ? (release_buffer[i] ? 2'b10 : 2'b01) : 2'b00;

    assign kept             = advance(state, 1'b0, live2[i], armed_near[1], freed, no_post[i], one_post[i],
                                      post_start_last[i],
                                      post_start[i], no_pretrigger[i], short_pretrigger[i], enough_after_one);
    assign taken            = advance(state, 1'b1, live2[i], armed_near[1], freed, no_post[i], one_post[i],
                                      post_start_last[i],
                                      post_start[i], no_pretrigger[i], short_pretrigger[i], enough_after_one);
    assign take             = admit_copy[i] && set2[i];
    assign enough_after_one = state.count >= pretrigger_less[i];
    assign chosen           = take ? taken : kept;

    // acceptance of the next sample, registered from both outcomes
    (* keep *) logic ready_kept;
    (* keep *) logic ready_taken;

    assign ready_kept  = live1[i] && kept.next.has_live && !kept.next.post && armed_near[0] && kept.next.enough;
    assign ready_taken = live1[i] && taken.next.has_live && !taken.next.post && armed_near[0]
                         && taken.next.enough;

    always_ff @(posedge proc_clk)
      if (proc_rst) begin
        state      <= '0;
        settled[i] <= 1'b1;
      end else begin
        state      <= chosen.next;
        settled[i] <= settled_next[i];
      end

    assign settled_next[i] = (take ? ready_taken : ready_kept) | ~set2_next[i];

    always_ff @(posedge proc_clk)
      if (proc_rst) begin
        cmd_write[i]          <= 1'b0;
        cmd_write_buffer[i]   <= 1'b0;
        cmd_trigger[i]        <= 1'b0;
        cmd_trigger_buffer[i] <= 1'b0;
        cmd_length[i]         <= '0;
        cmd_pretrigger[i]     <= '0;
        cmd_done[i]           <= 1'b0;
        cmd_done_buffer[i]    <= 1'b0;
        cmd_cut[i]            <= 1'b0;
        cmd_lost[i]           <= 1'b0;
      end else begin
        cmd_write[i]          <= chosen.write;
        cmd_write_buffer[i]   <= chosen.write_buffer;
        cmd_trigger[i]        <= take;
        cmd_trigger_buffer[i] <= state.live_buffer;
        cmd_length[i]         <= length_use[i];
        cmd_pretrigger[i]     <= pretrigger_use[i];
        cmd_done[i]           <= chosen.done;
        cmd_done_buffer[i]    <= state.live_buffer;
        cmd_cut[i]            <= chosen.cut;
        cmd_lost[i]           <= count_loss && lost_set[i];
      end
  end

  // admitted events to sys_clk
  logic [31:0] event_number;
  logic [47:0] event_time;
  logic [31:0] admitted;
  logic [31:0] lost;
  logic        clear_seen;
  logic        count_admit;
  logic        count_clear;

  // registered, so the timestamp it is formed from is one sample older
  always_ff @(posedge proc_clk)
    event_time <= timestamp - 48'(TIMESTAMP_LAG - 1);

  // the status counters and their clear, and the loss reports to the
  // channels, follow one cycle behind the admission, off its path
  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      count_admit <= 1'b0;
      count_loss  <= 1'b0;
      count_clear <= 1'b0;
      lost_set    <= '0;
    end else begin
      count_admit <= admit;
      count_loss  <= fire2 && !admit;
      count_clear <= clear;
      lost_set    <= set2;
    end

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      event_number <= '0;
      admitted     <= '0;
      lost         <= '0;
      clear_seen   <= 1'b0;
    end else begin
      if (!armed_pipe[7])
        event_number <= '0;
      else if (admit)
        event_number <= event_number + 1'b1;
      clear_seen <= count_clear;
      if (count_clear != clear_seen) begin
        admitted <= '0;
        lost     <= '0;
      end else begin
        if (count_admit && admitted != 32'hffff_ffff)
          admitted <= admitted + 1'b1;
        if (count_loss && lost != 32'hffff_ffff)
          lost <= lost + 1'b1;
      end
    end

  logic status_choice;

  (* keep *) always_ff @(posedge proc_clk)
    status_choice <= status_select;

  always_ff @(posedge proc_clk)
    status_data <= status_choice ? lost : admitted;

  async_fifo #(.W(96), .DEPTH_LOG2(5)) events (
    .wr_clk   (proc_clk),
    .wr_rst   (proc_rst),
    .wr_en    (admit),
    .wr_data  ({event_number, set2, event_time}),
    .wr_full  (),
    .wr_level (fifo_level),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_rst),
    .rd_en    (event_pop),
    .rd_data  (event_data),
    .rd_empty (event_empty),
    .rd_level ()
  );

  // nothing admitted is left on this side once disarmed and the queue is empty
  always_ff @(posedge proc_clk)
    if (proc_rst) drained <= 1'b1;
    else          drained <= !armed && armed_pipe == '0 && fifo_level == '0;

endmodule
