module wave_channel #(
  parameter logic [3:0] CHANNEL = 4'd0,
  parameter int         TIMESTAMP_LAG = 10
) (
  input  logic               proc_clk,
  input  logic               proc_rst,
  input  logic               run,
  input  logic signed [13:0] sample,
  input  logic [15:0]        timestamp_low,

  input  logic               polarity,
  input  logic [1:0]         fast_length,
  input  logic [3:0]         bl_shift,
  input  logic [11:0]        holdoff,
  input  logic signed [15:0] threshold,
  input  logic [3:0]         cfd_delay,
  input  logic [7:0]         cfd_fraction,
  input  logic [7:0]         window,
  input  logic               clear,

  output logic               crossing,
  output logic               above,
  output logic               live,

  input  logic               cmd_write,
  input  logic               cmd_write_buffer,
  input  logic               cmd_trigger,
  input  logic               cmd_trigger_buffer,
  input  logic [12:0]        cmd_length,
  input  logic [12:0]        cmd_pretrigger,
  input  logic               cmd_done,
  input  logic               cmd_done_buffer,
  input  logic               cmd_cut,
  input  logic               cmd_lost,
  output logic               release_valid,
  output logic               release_buffer,

  input  logic [1:0]         status_select,
  output logic [31:0]        status_data,

  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               zs_enable,
  input  logic [14:0]        zs_threshold,
  input  logic [15:0]        event_time_low,
  output logic               record_ready,
  output logic [11:0]        record_words,
  output logic               record_match,
  output logic               record_cut,
  input  logic               read_advance,
  input  logic               read_release,
  output logic               out_valid,
  output logic [31:0]        out_data
);

  // block resets
  //
  // Each block takes its own copy of the channel reset, asserted with it and
  // released one cycle later. Registers that hold data only until a valid or
  // live flag takes them have no reset.
  logic discriminator_rst;
  logic pipe_rst;
  logic command_rst;
  logic ring_rst;
  logic queue_rst;
  logic status_rst;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) discriminator_rst <= 1'b1;
    else          discriminator_rst <= 1'b0;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) pipe_rst <= 1'b1;
    else          pipe_rst <= 1'b0;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) command_rst <= 1'b1;
    else          command_rst <= 1'b0;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) ring_rst <= 1'b1;
    else          ring_rst <= 1'b0;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) queue_rst <= 1'b1;
    else          queue_rst <= 1'b0;

  (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) status_rst <= 1'b1;
    else          status_rst <= 1'b0;

  // discriminator
  logic signed [15:0] fast;
  logic signed [13:0] sample_disc;
  logic signed [15:0] baseline;

  /* verilator lint_off PINCONNECTEMPTY */
  chan_discriminator discriminator (
    .clk         (proc_clk),
    .rst         (discriminator_rst),
    .run         (run),
    .sample      (sample),
    .polarity    (polarity),
    .fast_length (fast_length),
    .bl_shift    (bl_shift),
    .holdoff     (holdoff),
    .threshold   (threshold),
    .crossing    (crossing),
    .above       (above),
    .fast        (fast),
    .sample_out  (sample_disc),
    .live        (live),
    .baseline    (baseline),
    .mean        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // delayed fast filter for the cfd
  logic signed [15:0] fast_history [16];
  logic [3:0]         history_pointer;
  logic [4:0]         history_count;
  logic signed [15:0] fast_delayed;

  always_ff @(posedge proc_clk)
    if (live)
      fast_history[history_pointer] <= fast;

  // live is low through every reset, which clears the history
  always_ff @(posedge proc_clk) begin
    history_pointer <= (history_pointer + 1'b1) & {4{live}};
    history_count   <= (history_count + 5'(!history_count[4])) & {5{live}};
  end

  assign fast_delayed = (history_count < 5'(cfd_delay)) ? '0 : fast_history[history_pointer - cfd_delay];

  // cfd signal
  logic signed [15:0] fast1;
  logic signed [15:0] delayed1;
  logic signed [24:0] product2;
  logic signed [15:0] delayed2;
  logic signed [16:0] cfd3;
  logic signed [16:0] cfd4;
  logic signed [16:0] cfd_prev4;
  logic               zero4;
  logic [3:0]         live_pipe;
  logic [3:0]         idle_pipe;
  logic [3:0]         crossing_pipe;
  logic               crossing4;
  logic [3:0]         above_pipe;
  logic signed [13:0] sample_pipe [4];

  always_ff @(posedge proc_clk)
    if (pipe_rst) begin
      live_pipe     <= '0;
      idle_pipe     <= '1;
      crossing_pipe <= '0;
    end else begin
      live_pipe     <= {live_pipe[2:0], live};
      idle_pipe     <= {idle_pipe[2:0], !live};
      crossing_pipe <= {crossing_pipe[2:0], crossing};
    end

  always_ff @(posedge proc_clk) begin
    above_pipe     <= {above_pipe[2:0], above};
    sample_pipe[0] <= sample_disc;
    for (int i = 1; i < 4; i++)
      sample_pipe[i] <= sample_pipe[i-1];
  end

  assign crossing4 = crossing_pipe[3];

  always_ff @(posedge proc_clk) begin
    fast1    <= fast;
    delayed1 <= fast_delayed;
    product2 <= $signed({1'b0, cfd_fraction}) * fast1;
    delayed2 <= delayed1;
    cfd3     <= 17'(product2 >>> 8) - 17'(delayed2);
  end

  // the clears take the inverted live flag, so no gate sits in front of the
  // set/reset input
  always_ff @(posedge proc_clk)
    if (idle_pipe[2]) begin
      cfd4      <= '0;
      cfd_prev4 <= '0;
      zero4     <= 1'b0;
    end else begin
      cfd4      <= cfd3;
      cfd_prev4 <= cfd4;
      zero4     <= cfd4 > 0 && cfd3 <= 0;
    end

  // latest crossing and its zero-crossing search
  logic               search_active;
  logic               searching;
  logic [4:0]         search_left;
  logic               search_found;
  logic [4:0]         search_offset;
  logic signed [16:0] search_before;
  logic signed [16:0] search_after;
  logic [7:0]         age_ahead;
  logic               age_inside;
  logic               window_open;

  logic               next_active;
  logic               next_searching;
  logic [4:0]         next_left;
  logic               next_found;
  logic [4:0]         next_offset;
  logic signed [16:0] next_before;
  logic signed [16:0] next_after;
  logic [7:0]         next_age;
  logic [7:0]         age_step;

  always_comb begin
    next_active    = search_active;
    next_searching = searching;
    next_left      = search_left;
    next_found     = search_found;
    next_offset    = search_offset;
    next_before    = search_before;
    next_after     = search_after;
    next_age       = age_ahead;
    if (searching) begin
      if (zero4) begin
        next_searching = 1'b0;
        next_found     = 1'b1;
        next_offset    = 5'd17 - search_left;
        next_before    = cfd_prev4;
        next_after     = cfd4;
      end else begin
        next_left      = search_left - 1'b1;
        next_searching = search_left != 5'd1;
      end
    end
    if (crossing4) begin
      next_active    = 1'b1;
      next_searching = 1'b1;
      next_left      = 5'd16;
      next_found     = 1'b0;
      next_age       = '0;
    end
  end

  // The age one sample on and its comparison with the window are formed a
  // cycle ahead, so a trigger only selects registered values. The window is
  // therefore taken one cycle later, like any other setting copy.
  assign age_step = next_age + {7'd0, next_age != 8'hff};

  always_ff @(posedge proc_clk) begin
    age_inside  <= age_step < window;
    window_open <= window != '0;
  end

  always_ff @(posedge proc_clk)
    if (idle_pipe[3]) begin
      search_active <= 1'b0;
      searching     <= 1'b0;
      search_left   <= '0;
      search_found  <= 1'b0;
      search_offset <= '0;
      search_before <= '0;
      search_after  <= '0;
      age_ahead     <= 8'd1;
    end else begin
      search_active <= next_active;
      searching     <= next_searching;
      search_left   <= next_left;
      search_found  <= next_found;
      search_offset <= next_offset;
      search_before <= next_before;
      search_after  <= next_after;
      age_ahead     <= age_step;
    end

  // commands from the admission, one register from the coincidence
  logic        write5;
  logic        write_buffer5;
  logic        trigger5;
  logic        trigger_buffer5;
  logic [12:0] length5;
  logic [12:0] pretrigger5;
  logic        done5;
  logic        done_buffer5;
  logic        cut5;
  logic        lost5;

  always_ff @(posedge proc_clk)
    if (command_rst) begin
      write5   <= 1'b0;
      trigger5 <= 1'b0;
      done5    <= 1'b0;
      lost5    <= 1'b0;
    end else begin
      write5   <= cmd_write;
      trigger5 <= cmd_trigger;
      done5    <= cmd_done;
      lost5    <= cmd_lost;
    end

  always_ff @(posedge proc_clk) begin
    write_buffer5   <= cmd_write_buffer;
    trigger_buffer5 <= cmd_trigger_buffer;
    length5         <= cmd_length;
    pretrigger5     <= cmd_pretrigger;
    done_buffer5    <= cmd_done_buffer;
    cut5            <= cmd_cut;
  end

  // ring write, even samples in one memory and odd samples in the other
  logic [11:0] write_position [2];
  logic [17:0] ring_entry;
  logic [11:0] write_address;
  logic [11:0] position;

  assign position      = write_position[write_buffer5];
  assign ring_entry    = {3'b000, above_pipe[3], sample_pipe[3]};
  assign write_address = {write_buffer5, position[11:1]};

  logic [17:0] ring_even [4096];
  logic [17:0] ring_odd  [4096];

  always_ff @(posedge proc_clk)
    if (write5 && !position[0])
      ring_even[write_address] <= ring_entry;

  always_ff @(posedge proc_clk)
    if (write5 && position[0])
      ring_odd[write_address] <= ring_entry;

  always_ff @(posedge proc_clk)
    if (ring_rst) begin
      write_position[0] <= '0;
      write_position[1] <= '0;
    end else if (write5) begin
      write_position[write_buffer5] <= position + 1'b1;
    end

  // record state per buffer
  logic [15:0]        record_time [2];
  logic [12:0]        record_length [2];
  logic [12:0]        record_pretrigger [2];
  logic [11:0]        record_start [2];
  logic               record_stopped [2];
  logic               tracking [2];
  logic               timed [2];
  logic               time_valid [2];
  logic [4:0]         track_left [2];
  logic [4:0]         track_distance [2];
  logic signed [7:0]  time_offset [2];
  logic signed [16:0] time_before [2];
  logic signed [16:0] time_after [2];
  logic [15:0]        trigger_time;
  logic               in_window;

  // The offset of a trigger is formed for both outcomes of crossing4 and
  // selected last, so the crossing does not enter the subtraction.
  logic [7:0] offset_crossing;
  logic [7:0] offset_aged;

  assign offset_crossing = 8'(next_offset) - 8'd1;
  assign offset_aged     = 8'(next_offset) - 8'd1 - age_ahead;

  assign trigger_time = timestamp_low - 16'(TIMESTAMP_LAG);
  assign in_window    = crossing4 ? window_open : search_active && age_inside;

  for (genvar b = 0; b < 2; b++) begin : buffer
    logic        triggered;
    logic        finished;
    logic [11:0] end_position;
    logic [11:0] length;

    assign triggered    = trigger5 && trigger_buffer5 == 1'(b);
    assign finished     = done5 && done_buffer5 == 1'(b);
    assign end_position = write_position[b] + 12'(write5 && write_buffer5 == 1'(b));
    assign length       = 12'(triggered ? length5 : record_length[b]);

    always_ff @(posedge proc_clk) begin
      if (triggered) begin
        record_time[b]       <= trigger_time;
        record_length[b]     <= length5;
        record_pretrigger[b] <= pretrigger5;
      end
      if (finished) begin
        record_start[b]   <= end_position - length;
        record_stopped[b] <= cut5;
      end
    end

    // The stop conditions of a search enter the flag logic, not the reset,
    // so the reset of the flags stays a register of its own.
    logic record_rst;
    logic begin_tracking;
    logic stop_tracking;
    logic found_tracking;

    (* keep *) always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) record_rst <= 1'b1;
      else          record_rst <= 1'b0;

    assign begin_tracking = in_window && !next_found && next_searching;
    assign found_tracking = tracking[b] && live_pipe[3] && zero4;
    assign stop_tracking  = tracking[b] && (!live_pipe[3] || zero4 || track_left[b] == 5'd1);

    always_ff @(posedge proc_clk)
      if (record_rst) begin
        tracking[b]   <= 1'b0;
        timed[b]      <= 1'b0;
        time_valid[b] <= 1'b0;
      end else begin
        tracking[b]   <= triggered ? begin_tracking : tracking[b] && !stop_tracking;
        timed[b]      <= triggered ? !begin_tracking : timed[b] || stop_tracking;
        time_valid[b] <= triggered ? in_window && next_found : time_valid[b] || found_tracking;
      end

    // search results, taken only with a trigger
    always_ff @(posedge proc_clk)
      if (triggered) begin
        track_left[b]     <= next_left;
        track_distance[b] <= '0;
        time_before[b]    <= next_before;
        time_after[b]     <= next_after;
        time_offset[b]    <= crossing4 ? offset_crossing : offset_aged;
      end else if (tracking[b]) begin
        track_distance[b] <= track_distance[b] + 1'b1;
        if (found_tracking) begin
          time_offset[b] <= 8'(track_distance[b]);
          time_before[b] <= cfd_prev4;
          time_after[b]  <= cfd4;
        end else if (live_pipe[3]) begin
          track_left[b] <= track_left[b] - 1'b1;
        end
      end
  end

  // offer finished records in order, one at a time until released
  localparam int META = 1 + 1 + 12 + 13 + 13 + 16 + 1 + 8 + 17 + 17;

  logic            queue_valid [2];
  logic            queue_buffer [2];
  logic            outstanding;
  logic            offer_pending;
  logic            offer_take;
  logic            offer_valid;
  logic            offer_ready;
  logic            head;
  logic [META-1:0] offer_data;
  logic            released;
  logic            released_buffer;

  assign head        = queue_buffer[0];
  assign offer_valid = offer_pending;
  assign offer_take  = offer_pending && offer_ready;
  assign offer_data  = {head, record_stopped[head], record_start[head], record_length[head], record_pretrigger[head],
                        record_time[head], time_valid[head], time_offset[head],
                        time_before[head], time_after[head]};

  // queue of finished records
  logic load_head;
  logic load_second;

  assign load_head   = done5 && !queue_valid[0];
  assign load_second = done5 && queue_valid[0];

  // The queue, the offer and its outstanding flag are plain gates into
  // registers without a reset or an enable, since such registers with a
  // control set of their own were placed across the die from their logic. The
  // offer is therefore raised a cycle after the head record is complete. A
  // record stays complete until it is offered, so the registered offer never
  // outlives its record.
  always_ff @(posedge proc_clk) begin
    queue_valid[0]  <= !queue_rst && (offer_take ? queue_valid[1] || done5 : queue_valid[0] || done5);
    queue_valid[1]  <= !queue_rst && (offer_take ? queue_valid[1] && done5 : queue_valid[1] || load_second);
    queue_buffer[0] <= !queue_rst && ((offer_take && queue_valid[1] && queue_buffer[1])
                                      || (((offer_take && !queue_valid[1]) || (!offer_take && load_head))
                                          && done_buffer5)
                                      || (!offer_take && !load_head && queue_buffer[0]));
    queue_buffer[1] <= !queue_rst && (((offer_take || load_second) && done_buffer5)
                                      || (!offer_take && !load_second && queue_buffer[1]));
    offer_pending <= !queue_rst && queue_valid[0] && timed[head] && !tracking[head]
                     && !outstanding && !offer_take;
    outstanding   <= !queue_rst && !released && (outstanding || offer_take);
  end

  assign release_valid  = released;
  assign release_buffer = released_buffer;

  // status
  logic [31:0] crossings;
  logic [31:0] lost_triggers;
  logic        clear_seen;

  logic        clearing;
  logic [31:0] crossings_next;
  logic [31:0] lost_next;

  assign clearing       = clear != clear_seen;
  assign crossings_next = crossings + 32'(crossing && crossings != 32'hffff_ffff);
  assign lost_next      = lost_triggers + 32'(lost5 && lost_triggers != 32'hffff_ffff);

  // A clear masks the counts in the data path, so the reset stays the only
  // term on the set/reset input of the counters.
  always_ff @(posedge proc_clk)
    if (status_rst) begin
      crossings     <= '0;
      lost_triggers <= '0;
      clear_seen    <= 1'b0;
    end else begin
      clear_seen    <= clear;
      crossings     <= crossings_next & {32{!clearing}};
      lost_triggers <= lost_next & {32{!clearing}};
    end

  // The select is registered here first, so that synthesis cannot share its
  // decode with the other channels across the die.
  logic [1:0] status_choice;

  (* keep *) always_ff @(posedge proc_clk)
    status_choice <= status_select;

  always_ff @(posedge proc_clk)
    case (status_choice)
      2'd0:    status_data <= 32'(baseline);
      2'd1:    status_data <= crossings;
      2'd2:    status_data <= lost_triggers;
      default: status_data <= '0;
    endcase

  // crossings to sys_clk
  logic            meta_valid;
  logic [META-1:0] meta;
  logic            release_request;
  logic            release_ready;
  logic            release_buffer_sys;

  toggle_xfer #(.W(META)) offer (
    .src_clk   (proc_clk),
    .src_rst   (proc_rst),
    .src_valid (offer_valid),
    .src_data  (offer_data),
    .src_ready (offer_ready),
    .dst_clk   (sys_clk),
    .dst_rst   (sys_rst),
    .dst_valid (meta_valid),
    .dst_data  (meta)
  );

  toggle_xfer #(.W(1)) give_back (
    .src_clk   (sys_clk),
    .src_rst   (sys_rst),
    .src_valid (release_request),
    .src_data  (release_buffer_sys),
    .src_ready (release_ready),
    .dst_clk   (proc_clk),
    .dst_rst   (proc_rst),
    .dst_valid (released),
    .dst_data  (released_buffer)
  );

  // record fields in sys_clk
  logic               meta_buffer;
  logic               meta_cut;
  logic [11:0]        meta_start;
  logic [12:0]        meta_length;
  logic [12:0]        meta_pretrigger;
  logic [15:0]        meta_time;
  logic               meta_time_valid;
  logic signed [7:0]  meta_offset;
  logic signed [16:0] meta_before;
  logic signed [16:0] meta_after;

  assign {meta_buffer, meta_cut, meta_start, meta_length, meta_pretrigger, meta_time, meta_time_valid,
          meta_offset, meta_before, meta_after} = meta;

  // sys side state
  typedef enum logic [2:0] {IDLE, SCAN, SETTLE, READY, GIVE_BACK} state_t;
  state_t state;

  logic        odd_start;
  logic [11:0] address_even;
  logic [11:0] address_odd;
  logic [11:0] pairs_left;
  logic [1:0]  word_index;
  logic        reading;
  logic        scan_read;
  logic        scan_pair;
  logic        scan_data;
  logic        suppressed;
  logic signed [13:0] minimum;
  logic signed [13:0] maximum;
  logic [9:0]  fraction;
  logic        dividing;

  logic [17:0] ring_even_q;
  logic [17:0] ring_odd_q;

  logic [17:0] ring_even_r;
  logic [17:0] ring_odd_r;

  always_ff @(posedge sys_clk)
    ring_even_q <= ring_even[address_even];

  always_ff @(posedge sys_clk)
    ring_odd_q <= ring_odd[address_odd];

  // block RAM output is slow, one fabric register follows it
  always_ff @(posedge sys_clk) begin
    ring_even_r <= ring_even_q;
    ring_odd_r  <= ring_odd_q;
  end

  logic signed [13:0] first_q;
  logic signed [13:0] second_q;
  logic               first_above;
  logic               second_above;

  assign first_q      = odd_start ? ring_odd_r[13:0] : ring_even_r[13:0];
  assign second_q     = odd_start ? ring_even_r[13:0] : ring_odd_r[13:0];
  assign first_above  = odd_start ? ring_odd_r[14] : ring_even_r[14];
  assign second_above = odd_start ? ring_even_r[14] : ring_odd_r[14];

  // fraction divider, one quotient bit per cycle
  logic [16:0] divisor;
  logic [16:0] remainder;
  logic [9:0]  numerator_low;
  logic [10:0] quotient;
  logic [3:0]  divide_step;
  logic [17:0] shifted;
  logic        fits;

  assign shifted = {remainder, numerator_low[9]};
  assign fits    = shifted >= {1'b0, divisor};

  // pair minimum and maximum, then the running values
  logic signed [13:0] pair_min;
  logic signed [13:0] pair_max;
  logic               pair_valid;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state              <= IDLE;
      odd_start          <= 1'b0;
      address_even       <= '0;
      address_odd        <= '0;
      pairs_left         <= '0;
      word_index         <= '0;
      scan_read          <= 1'b0;
      scan_pair          <= 1'b0;
      scan_data          <= 1'b0;
      pair_valid         <= 1'b0;
      pair_min           <= '0;
      pair_max           <= '0;
      minimum            <= '0;
      maximum            <= '0;
      suppressed         <= 1'b0;
      dividing           <= 1'b0;
      divide_step        <= '0;
      divisor            <= '0;
      remainder          <= '0;
      numerator_low      <= '0;
      quotient           <= '0;
      fraction           <= '0;
      release_request    <= 1'b0;
      release_buffer_sys <= 1'b0;
    end else begin
      scan_pair  <= scan_read;
      scan_data  <= scan_pair;
      pair_valid <= scan_data;
      pair_min   <= first_q < second_q ? first_q : second_q;
      pair_max   <= first_q < second_q ? second_q : first_q;
      if (pair_valid) begin
        if (pair_min < minimum) minimum <= pair_min;
        if (pair_max > maximum) maximum <= pair_max;
      end

      if (dividing) begin
        divide_step   <= divide_step - 1'b1;
        numerator_low <= {numerator_low[8:0], 1'b0};
        quotient      <= {quotient[9:0], fits};
        remainder     <= fits ? 17'(shifted - {1'b0, divisor}) : shifted[16:0];
        if (divide_step == '0)
          dividing <= 1'b0;
      end

      case (state)
        IDLE:
          if (meta_valid) begin
            state        <= SCAN;
            odd_start    <= meta_start[0];
            address_odd  <= {meta_buffer, meta_start[11:1]};
            address_even <= {meta_buffer, meta_start[11:1] + 11'(meta_start[0])};
            pairs_left   <= meta_length[12:1];
            scan_read    <= 1'b1;
            minimum      <= 14'sh1fff;
            maximum      <= -14'sh2000;
            dividing      <= 1'b1;
            divide_step   <= 4'd10;
            divisor       <= 17'(meta_before) - 17'(meta_after);
            remainder     <= {1'b0, meta_before[16:1]};
            numerator_low <= {meta_before[0], 9'd0};
            quotient      <= '0;
          end

        SCAN: begin
          address_even <= {address_even[11], address_even[10:0] + 1'b1};
          address_odd  <= {address_odd[11], address_odd[10:0] + 1'b1};
          pairs_left   <= pairs_left - 1'b1;
          if (pairs_left == 12'd1) begin
            scan_read <= 1'b0;
            state     <= SETTLE;
          end
        end

        SETTLE:
          if (!scan_read && !scan_pair && !scan_data && !pair_valid && !dividing) begin
            state        <= READY;
            odd_start    <= meta_start[0];
            address_odd  <= {meta_buffer, meta_start[11:1]};
            address_even <= {meta_buffer, meta_start[11:1] + 11'(meta_start[0])};
            word_index   <= '0;
            suppressed   <= zs_enable && 15'(16'(maximum) - 16'(minimum)) < zs_threshold;
            fraction     <= quotient[10] ? 10'd1023 : quotient[9:0];
          end

        READY: begin
          if (read_advance) begin
            if (word_index != 2'd3) begin
              word_index <= word_index + 1'b1;
            end else begin
              address_even <= {address_even[11], address_even[10:0] + 1'b1};
              address_odd  <= {address_odd[11], address_odd[10:0] + 1'b1};
            end
          end
          if (read_release) begin
            state              <= GIVE_BACK;
            release_request    <= 1'b1;
            release_buffer_sys <= meta_buffer;
          end
        end

        GIVE_BACK:
          if (release_ready) begin
            release_request <= 1'b0;
            state           <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // record header and words
  logic [31:0] header [3];

  assign header[0] = {CHANNEL, suppressed, meta_time_valid, meta_pretrigger,
                      suppressed ? 13'd0 : meta_length};
  assign header[1] = meta_time_valid ? {meta_offset, fraction, 14'd0} : '0;
  assign header[2] = {16'(minimum), 16'(maximum)};

  // The size that the builder adds up is selected from registers only. The
  // record fields stay unchanged from the offer until the release.
  logic [11:0] full_words;

  always_ff @(posedge sys_clk)
    full_words <= 12'd3 + 12'(meta_length[12:1]);

  assign record_ready = state == READY;
  assign record_words = suppressed ? 12'd3 : full_words;
  assign record_cut   = meta_cut;

  always_ff @(posedge sys_clk)
    record_match <= meta_time == event_time_low;

  logic       issue1;
  logic       issue2;
  logic       sample1;
  logic       sample2;
  logic [1:0] index1;
  logic [1:0] index2;

  assign reading = state == READY && read_advance;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      issue1    <= 1'b0;
      issue2    <= 1'b0;
      sample1   <= 1'b0;
      sample2   <= 1'b0;
      index1    <= '0;
      index2    <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      issue1    <= reading;
      issue2    <= issue1;
      sample1   <= reading && word_index == 2'd3;
      sample2   <= sample1;
      index1    <= word_index;
      index2    <= index1;
      out_valid <= issue2;
      if (!issue2)
        out_data <= '0;
      else if (sample2)
        out_data <= {1'b0, first_above, first_q, 1'b0, second_above, second_q};
      else
        out_data <= header[index2];
    end

endmodule
