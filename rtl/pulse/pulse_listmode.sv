module pulse_listmode #(
  parameter int EVENT_LOG2 = 11
) (
  input  logic               proc_clk,
  input  logic               proc_rst,
  input  logic               merge_clear,
  input  logic [1:0]         side_valid,
  input  logic [1:0][31:0]   side_word,
  output logic [1:0]         side_full,
  output logic [31:0]        merged,
  output logic [31:0]        merge_lost,
  input  logic               channels_drained,
  output logic               quiet,

  output logic [15:0]        dump_start,
  output logic               dump_allow,
  input  logic               dump_result_valid,
  input  logic [31:0]        dump_result_data,

  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               peer_down,
  input  logic               abort,
  input  logic               clear,
  input  logic [15:0]        dump_command,
  output logic [15:0]        dump_request,

  output logic               prod_req,
  output logic [23:0]        prod_req_words,
  input  logic               prod_grant,
  input  logic               prod_refuse,
  output logic               prod_valid,
  output logic [31:0]        prod_data,
  input  logic               prod_ready,
  output logic               prod_abort,

  input  logic               count_read,
  input  logic [2:0]         count_select,
  output logic [31:0]        count_value,
  output logic               producer_idle
);

  localparam logic [23:0] DUMP_WORDS = 24'd2050;

  // Words of each side land in a register and then in a queue of 16 words.
  // The side stops taking events while its full flag is set, which it sees
  // two cycles late, so with one event on its way and one taken in that time
  // the queue must have room for eight words when the flag falls.
  logic [1:0]       landed;
  logic [1:0][31:0] landed_word;
  logic [1:0][4:0]  queued;
  logic [1:0][3:0]  queue_write;
  logic [1:0][3:0]  queue_read;
  logic [1:0]       queue_pop;
  logic [1:0][31:0] queue_head;

  for (genvar s = 0; s < 2; s++) begin : side
    logic [31:0] queue [16];

    always_ff @(posedge proc_clk)
      if (proc_rst) landed[s] <= 1'b0;
      else          landed[s] <= side_valid[s];

    always_ff @(posedge proc_clk)
      landed_word[s] <= side_word[s];

    always_ff @(posedge proc_clk)
      if (landed[s])
        queue[queue_write[s]] <= landed_word[s];

    assign queue_head[s] = queue[queue_read[s]];

    always_ff @(posedge proc_clk)
      if (proc_rst) begin
        queue_write[s] <= '0;
        queue_read[s]  <= '0;
        queued[s]      <= '0;
        side_full[s]   <= 1'b1;
      end else begin
        if (landed[s])
          queue_write[s] <= queue_write[s] + 1'b1;
        if (queue_pop[s])
          queue_read[s] <= queue_read[s] + 1'b1;
        queued[s]    <= queued[s] + 5'(landed[s]) - 5'(queue_pop[s]);
        side_full[s] <= queued[s] >= 5'd8;
      end

`ifndef SYNTHESIS
    always_ff @(posedge proc_clk)
      if (!proc_rst && landed[s] && queued[s] == 5'd16 && !queue_pop[s])
        $error("pulse_listmode: side %0d queue overrun", s);
`endif
  end

  // 2:1 merge of whole events into the crossing. A side is served once its
  // queue holds a whole event, which its four words follow in successive
  // cycles, and only while the crossing has room for all four.
  logic                event_full;
  logic [EVENT_LOG2:0] event_level;
  logic                moving;
  logic                source;
  logic                cut;
  logic [1:0]          moved;
  logic                push;
  logic [1:0]          ready;
  logic                room;

  assign ready = {queued[1] >= 5'd4, queued[0] >= 5'd4};
  assign room  = !event_full && event_level <= EVENT_LOG2'(2 ** EVENT_LOG2 - 4);
  assign queue_pop = moving ? (source ? 2'b10 : 2'b01) : 2'b00;
  assign push      = moving && !cut && !event_full;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      moving <= 1'b0;
      source <= 1'b0;
      cut    <= 1'b0;
      moved  <= '0;
    end else if (moving) begin
      moved <= moved + 1'b1;
      if (event_full)
        cut <= 1'b1;
      if (moved == 2'd3) begin
        moving <= 1'b0;
        cut    <= 1'b0;
      end
    end else if (ready != '0 && room) begin
      moving <= 1'b1;
      source <= ready == 2'b11 ? !source : ready[1];
    end

  // merge counts
  logic clear_seen;
  logic finished;

  assign finished = moving && moved == 2'd3;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      merged     <= '0;
      merge_lost <= '0;
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= merge_clear;
      if (merge_clear != clear_seen) begin
        merged     <= '0;
        merge_lost <= '0;
      end else if (finished && !cut && !event_full && merged != '1) begin
        merged <= merged + 1'b1;
      end else if (finished && (cut || event_full) && merge_lost != '1) begin
        merge_lost <= merge_lost + 1'b1;
      end
    end

  // events cross to sys_clk in block RAM, 512 events of four words
  logic         event_empty;
  logic         event_pop;
  logic [31:0]  event_head;

  async_fifo_ebr #(.W(32), .DEPTH_LOG2(EVENT_LOG2)) events (
    .wr_clk   (proc_clk),
    .wr_rst   (proc_rst),
    .wr_en    (push),
    .wr_data  (queue_head[source]),
    .wr_full  (event_full),
    .wr_level (event_level),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_rst),
    .rd_en    (event_pop),
    .rd_data  (event_head),
    .rd_empty (event_empty),
    .rd_level ()
  );

  // Nothing of the armed time is left once the channels, the side queues and
  // the crossing have stayed empty for 32 cycles, which is longer than an
  // event takes from a channel through its side merge into a queue here.
  logic       quiet_now;
  logic [5:0] quiet_for;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      quiet_now <= 1'b1;
      quiet_for <= 6'd32;
    end else begin
      quiet_now <= channels_drained && queued == '0 && landed == '0 && !moving && event_level == '0;
      if (!quiet_now)
        quiet_for <= '0;
      else if (!quiet_for[5])
        quiet_for <= quiet_for + 1'b1;
    end

  assign quiet = quiet_for[5];

  // dump start, from sys_clk to the reader in proc_clk
  logic       start_valid;
  logic       start_ready;
  logic [3:0] start_channel;
  logic       started;
  logic [3:0] started_channel;

  toggle_xfer #(.W(4)) start_transfer (
    .src_clk   (sys_clk),
    .src_rst   (sys_rst),
    .src_valid (start_valid),
    .src_data  (start_channel),
    .src_ready (start_ready),
    .dst_clk   (proc_clk),
    .dst_rst   (proc_rst),
    .dst_valid (started),
    .dst_data  (started_channel)
  );

  // The histogram reads its bins in order while dump_allow is set. Up to about
  // nine reads are still on their way when it falls, so it falls at 12 words
  // in a crossing of 32.
  logic [5:0] dump_level;
  logic       dump_push_full;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      dump_start <= '0;
      dump_allow <= 1'b0;
    end else begin
      dump_start <= started ? 16'd1 << started_channel : '0;
      dump_allow <= dump_level < 6'd12;
    end

  logic        bin_empty;
  logic        bin_pop;
  logic [31:0] bin_word;

  async_fifo #(.W(32), .DEPTH_LOG2(5)) dump_words (
    .wr_clk   (proc_clk),
    .wr_rst   (proc_rst),
    .wr_en    (dump_result_valid),
    .wr_data  (dump_result_data),
    .wr_full  (dump_push_full),
    .wr_level (dump_level),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_rst),
    .rd_en    (bin_pop),
    .rd_data  (bin_word),
    .rd_empty (bin_empty),
    .rd_level ()
  );

`ifndef SYNTHESIS
  always_ff @(posedge proc_clk)
    if (!proc_rst && dump_result_valid && dump_push_full)
      $error("pulse_listmode: dump word lost");
`endif

  // producer
  typedef enum logic [2:0] {IDLE, EVENT_REQUEST, EVENT_WORDS, DUMP_REQUEST, DUMP_HEADER, DUMP_BINS,
                            DUMP_DRAIN} state_t;

  state_t       state;
  logic [31:0]  event_word [4];
  logic [1:0]   loaded;
  logic [1:0]   owed;
  logic         whole;
  logic [47:0]  event_stamp;
  logic         event_start;
  logic [1:0]   word_index;
  logic [10:0]  bins_left;
  logic [3:0]   dump_channel;
  logic [3:0]   lowest;
  logic         stop;
  logic         abort_pending;
  logic         finished_event;
  logic         finished_dump;
  logic         refusal_event;
  logic         refusal_dump;
  logic         transfer;
  logic         dump_start_now;
  logic         bin_valid;
  logic         bin_take;
  logic [31:0]  bin_held;

  always_comb begin
    lowest = '0;
    for (int c = 15; c >= 0; c--)
      if (dump_request[c])
        lowest = 4'(c);
  end

  // List mode goes first: a dump starts only at a record boundary with no
  // event word waiting in the crossing.
  assign stop           = abort || peer_down;
  assign event_start    = state == IDLE && !stop && owed == '0 && !event_empty;
  assign dump_start_now = state == IDLE && !stop && owed == '0 && event_empty && dump_request != '0
                          && start_ready;
  assign event_pop      = event_start || (owed != '0 && !event_empty && !peer_down);
  assign transfer  = prod_valid && prod_ready;
  assign bin_take  = bin_valid && (state == DUMP_DRAIN || (state == DUMP_BINS && prod_ready));
  assign bin_pop   = !bin_empty && (!bin_valid || bin_take);

  // one word held ahead of the producer keeps the crossing's empty flag off
  // the producer's state
  always_ff @(posedge sys_clk)
    if (sys_rst || peer_down)
      bin_valid <= 1'b0;
    else if (bin_pop)
      bin_valid <= 1'b1;
    else if (bin_take)
      bin_valid <= 1'b0;

  always_ff @(posedge sys_clk)
    if (bin_pop)
      bin_held <= bin_word;

  always_comb begin
    prod_valid = 1'b0;
    prod_data  = '0;
    case (state)
      EVENT_WORDS: begin
        prod_valid = whole && !stop;
        case (word_index)
          2'd0:    prod_data = {event_word[0][31:17], 1'b0, event_stamp[47:32]};
          2'd1:    prod_data = event_stamp[31:0];
          2'd2:    prod_data = event_word[2];
          default: prod_data = event_word[3];
        endcase
      end
      DUMP_HEADER: begin
        prod_valid = 1'b1;
        prod_data  = word_index[0] ? {dump_channel, 28'd0} : {8'h21, DUMP_WORDS};
      end
      DUMP_BINS: begin
        prod_valid = bin_valid;
        prod_data  = bin_held;
      end
      default: ;
    endcase
  end

  // The four words of an event are read while its request waits for the
  // grant, and the rest of a refused event is read and dropped. A processing
  // reset empties the crossing, so the count of words still owed is dropped
  // with it.
  always_ff @(posedge sys_clk)
    if (event_pop)
      event_word[event_start ? 2'd0 : loaded] <= event_head;

  always_ff @(posedge sys_clk)
    if (sys_rst || peer_down) begin
      loaded <= '0;
      owed   <= '0;
      whole  <= 1'b0;
    end else if (event_start) begin
      loaded <= 2'd1;
      owed   <= 2'd3;
      whole  <= 1'b0;
    end else if (event_pop) begin
      loaded <= loaded + 1'b1;
      owed   <= owed - 1'b1;
      whole  <= owed == 2'd1;
    end

  // The timestamp is completed while the last words are read: the carry of
  // its low bits adds 16, and the lag of 26 samples is taken off.
  always_ff @(posedge sys_clk)
    event_stamp <= {event_word[0][15:0], event_word[1]}
                   + (event_word[0][16] ? 48'hffff_ffff_fff6 : 48'hffff_ffff_ffe6);

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state          <= IDLE;
      word_index     <= '0;
      bins_left      <= '0;
      dump_channel   <= '0;
      abort_pending  <= 1'b0;
      prod_req       <= 1'b0;
      prod_req_words <= '0;
      prod_abort     <= 1'b0;
      start_valid    <= 1'b0;
      start_channel  <= '0;
      dump_request   <= '0;
    end else begin
      prod_abort    <= 1'b0;
      start_valid   <= 1'b0;
      dump_request  <= dump_request | dump_command;
      if (transfer)
        word_index <= word_index + 1'b1;
      if (bin_take)
        bins_left <= bins_left - 1'b1;

      case (state)
        IDLE: begin
          abort_pending <= 1'b0;
          word_index    <= '0;
          if (dump_start_now) begin
            dump_channel   <= lowest;
            prod_req       <= 1'b1;
            prod_req_words <= DUMP_WORDS;
            state          <= DUMP_REQUEST;
          end else if (event_start) begin
            prod_req       <= 1'b1;
            prod_req_words <= 24'd4;
            state          <= EVENT_REQUEST;
          end
        end

        EVENT_REQUEST, DUMP_REQUEST: begin
          if (stop)
            abort_pending <= 1'b1;
          if (prod_grant) begin
            prod_req <= 1'b0;
            if (stop || abort_pending) begin
              prod_abort <= 1'b1;
              state      <= IDLE;
              if (state == DUMP_REQUEST)
                dump_request[dump_channel] <= dump_command[dump_channel];
            end else if (state == EVENT_REQUEST) begin
              state <= EVENT_WORDS;
            end else begin
              start_valid   <= 1'b1;
              start_channel <= dump_channel;
              bins_left     <= 11'd2047;
              state         <= DUMP_HEADER;
            end
          end else if (prod_refuse) begin
            prod_req <= 1'b0;
            state    <= IDLE;
            if (state == DUMP_REQUEST)
              dump_request[dump_channel] <= dump_command[dump_channel];
          end
        end

        EVENT_WORDS:
          if (transfer && word_index == 2'd3) begin
            state <= IDLE;
          end else if (stop) begin
            prod_abort <= 1'b1;
            state      <= IDLE;
          end

        DUMP_HEADER:
          if (stop) begin
            prod_abort <= 1'b1;
            state      <= DUMP_DRAIN;
          end else if (transfer && word_index[0]) begin
            state <= DUMP_BINS;
          end

        DUMP_BINS:
          if (transfer && bins_left == '0) begin
            dump_request[dump_channel] <= dump_command[dump_channel];
            state                       <= IDLE;
          end else if (stop) begin
            prod_abort <= 1'b1;
            state      <= DUMP_DRAIN;
          end

        // The reader in proc_clk sends every bin of a started dump. After an
        // abort the rest is read and thrown away, unless the processing reset
        // has emptied the crossing and stopped the reader.
        DUMP_DRAIN: begin
          if (peer_down || (bin_take && bins_left == '0)) begin
            dump_request[dump_channel] <= dump_command[dump_channel];
            state                       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // a dump in progress also holds the next epoch's marker back
  always_ff @(posedge sys_clk)
    if (sys_rst) producer_idle <= 1'b1;
    else         producer_idle <= event_empty && state == IDLE && owed == '0;

  // Producer counts, in distributed RAM with one adder. At most one count
  // steps in a cycle. Each step waits as a pending bit until no read takes the
  // RAM, is read into a register and written back a cycle later, and the next
  // step waits for that write. A count that has not been written since the
  // last clear reads zero.
  logic        count_clear_seen;
  logic        clearing_counts;
  logic [4:0]  steps;
  logic [4:0]  stepping;
  logic [4:0]  counted;
  logic [2:0]  step_index;
  logic [2:0]  count_address;
  logic [31:0] counts [8];
  logic [31:0] count_word;
  logic        step_start;
  logic        step_write;
  logic [2:0]  write_index;
  logic [31:0] count_before;

  assign finished_event = state == EVENT_WORDS && transfer && word_index == 2'd3;
  assign finished_dump  = state == DUMP_BINS && transfer && bins_left == '0;
  assign refusal_event  = state == EVENT_REQUEST && !prod_grant && prod_refuse;
  assign refusal_dump   = state == DUMP_REQUEST && !prod_grant && prod_refuse;

  assign steps = {refusal_dump, finished_dump, prod_abort, refusal_event, finished_event};

  always_comb begin
    step_index = '0;
    for (int i = 4; i >= 0; i--)
      if (stepping[i])
        step_index = 3'(i);
  end

  assign clearing_counts = clear != count_clear_seen;
  assign step_start      = stepping != '0 && !count_read && !step_write;
  assign count_address   = count_read ? count_select : step_index;
  assign count_word      = counted[count_address] ? counts[count_address] : '0;
  assign count_value     = count_word;

  always_ff @(posedge sys_clk)
    if (step_start) begin
      write_index  <= step_index;
      count_before <= count_word;
    end

  always_ff @(posedge sys_clk)
    if (step_write && !clearing_counts)
      counts[write_index] <= count_before == '1 ? count_before : count_before + 1'b1;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      stepping         <= '0;
      counted          <= '0;
      step_write       <= 1'b0;
      count_clear_seen <= 1'b0;
    end else begin
      count_clear_seen <= clear;
      if (clearing_counts) begin
        stepping   <= '0;
        counted    <= '0;
        step_write <= 1'b0;
      end else begin
        stepping   <= (stepping & ~(step_start ? 5'd1 << step_index : 5'd0)) | steps;
        step_write <= step_start;
        if (step_write)
          counted[write_index] <= 1'b1;
      end
    end

endmodule
