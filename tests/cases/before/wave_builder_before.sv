// rtl/waveform/wave_builder.sv at ddffc44, module renamed
module wave_builder_before (
  input  logic              clk,
  input  logic              rst,
  input  logic              abort,
  input  logic              peer_down,
  input  logic              clear,

  input  logic              event_empty,
  input  logic [95:0]       event_data,
  output logic              event_pop,

  input  logic [15:0]       record_ready,
  input  logic [15:0][11:0] record_words,
  input  logic [15:0]       record_match,
  input  logic [15:0]       record_cut,
  output logic [1:0][15:0]  event_time_low,
  output logic [15:0]       read_advance,
  output logic [15:0]       read_release,
  input  logic [15:0]       channel_valid,
  input  logic [15:0][31:0] channel_data,

  output logic              prod_req,
  output logic [23:0]       prod_req_words,
  input  logic              prod_grant,
  input  logic              prod_refuse,
  output logic              prod_valid,
  output logic [31:0]       prod_data,
  input  logic              prod_ready,
  output logic              prod_abort,

  output logic [3:0]        state_code,
  output logic [31:0]       written,
  output logic [31:0]       refused,
  output logic [31:0]       aborted,
  output logic [31:0]       mismatched
);

  localparam int DEPTH_LOG2 = 4;

  typedef enum logic [3:0] {IDLE, WAIT, SIZE, REQUEST, HEADER, RECORDS, FLUSH, DROP} state_t;
  state_t state;

  assign state_code = state;

  // event in progress
  logic [31:0] event_number;
  logic [47:0] event_timestamp;
  logic [15:0] event_set;
  logic [15:0] unread;
  logic [15:0] unreleased;
  logic [23:0] event_words;
  logic [23:0] words_left;
  logic [1:0]  header_index;
  logic        size_valid;
  logic [11:0] size_words;
  logic        abort_pending;
  logic        cut_seen;

  // The channels compare their record time with the event time two cycles
  // after it changes, so the sizes are taken from the second cycle of WAIT on.
  logic        match_settled;

  // channel being read
  logic        reading;
  logic [3:0]  read_channel;
  logic [11:0] read_left;
  logic [15:0] lowest_unread;
  logic [3:0]  lowest_index;

  // Lowest set bit through the carry chain and its number, registered, then
  // its size from the registered bit. The size is two cycles behind unread,
  // so every step that uses them waits while lowest_fresh is low, which it is
  // for two cycles after each change of unread.
  logic [15:0] lowest_next;
  logic [3:0]  index_next;
  logic [11:0] words_next;
  logic [11:0] lowest_words;
  logic        index_fresh;
  logic        index_settled;
  logic        lowest_fresh;

  assign lowest_fresh = index_fresh && index_settled;

  assign lowest_next = unread & (~unread + 16'd1);

  // Each bit is an OR over the 16 channels, written as a reduction, because
  // the running OR of a loop was mapped as a chain of 8 LUTs after the carry
  // chain.
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : size_bit
    logic [15:0] column;

    for (genvar i = 0; i < 16; i++) begin : source
      assign column[i] = record_words[i][bit_index];
    end

    assign words_next[bit_index] = |(lowest_unread & column);
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : index_bit
    logic [15:0] column;

    for (genvar i = 0; i < 16; i++) begin : source
      assign column[i] = 1'((i >> bit_index) & 1);
    end

    assign index_next[bit_index] = |(lowest_next & column);
  end

  always_ff @(posedge clk) begin
    lowest_unread <= lowest_next;
    lowest_index  <= index_next;
    lowest_words  <= words_next;
    index_settled <= !rst && index_fresh;
  end

  // Read commands and the event time reach the channels through one register
  // per side, the same tree that the read data return through.
  logic [15:0] advance;
  logic [15:0] releasing;

  always_ff @(posedge clk) begin
    read_advance <= advance;
    read_release <= releasing;
  end

  for (genvar side = 0; side < 2; side++) begin : time_side
    (* keep *) always_ff @(posedge clk)
      event_time_low[side] <= event_timestamp[15:0];
  end

  // read data from the channels, one 8:1 stage per side and a 2:1 stage
  logic        left_valid;
  logic [31:0] left_data;
  logic        right_valid;
  logic [31:0] right_data;
  logic        joined_valid;
  logic [31:0] joined_data;

  always_ff @(posedge clk)
    if (rst) begin
      left_valid   <= 1'b0;
      right_valid  <= 1'b0;
      joined_valid <= 1'b0;
      left_data    <= '0;
      right_data   <= '0;
      joined_data  <= '0;
    end else begin
      left_valid   <= |channel_valid[7:0];
      right_valid  <= |channel_valid[15:8];
      left_data    <= channel_data[0] | channel_data[1] | channel_data[2] | channel_data[3]
                    | channel_data[4] | channel_data[5] | channel_data[6] | channel_data[7];
      right_data   <= channel_data[8] | channel_data[9] | channel_data[10] | channel_data[11]
                    | channel_data[12] | channel_data[13] | channel_data[14] | channel_data[15];
      joined_valid <= left_valid | right_valid;
      joined_data  <= left_data | right_data;
    end

  // words in flight and queued, never more than the queue holds
  logic [31:0]         queue [2**DEPTH_LOG2];
  logic [DEPTH_LOG2:0] queue_write;
  logic [DEPTH_LOG2:0] queue_read;
  logic [DEPTH_LOG2:0] credit_used;
  logic                queue_empty;
  logic                issue;
  logic                take_word;
  logic                flush_queue;

  assign queue_empty = queue_write == queue_read;
  assign issue       = reading && !credit_used[DEPTH_LOG2] && state != FLUSH;

  always_ff @(posedge clk)
    if (joined_valid)
      queue[queue_write[DEPTH_LOG2-1:0]] <= joined_data;

  always_ff @(posedge clk)
    if (rst || flush_queue) begin
      queue_write <= '0;
      queue_read  <= '0;
      credit_used <= '0;
    end else begin
      if (joined_valid)
        queue_write <= queue_write + 1'b1;
      if (take_word)
        queue_read <= queue_read + 1'b1;
      credit_used <= credit_used + (DEPTH_LOG2 + 1)'(issue) - (DEPTH_LOG2 + 1)'(take_word);
    end

  // The queue's empty flag comes from a pointer compare in the queue, so it is
  // registered. It is cleared after every pop, because the pointer that the
  // pop moves reaches the flag a cycle later.
  logic event_waiting;

  always_ff @(posedge clk)
    if (rst) event_waiting <= 1'b0;
    else     event_waiting <= !event_empty && !event_pop;

  // producer port
  logic       transfer;
  logic       last_word;
  logic       stop;
  logic [3:0] drain;

  logic [31:0] header_word;
  logic [15:0] time_high;
  logic [31:0] time_low;

  assign time_high = event_timestamp[47:32];
  assign time_low  = event_timestamp[31:0];

  always_comb
    case (header_index)
      2'd0:    header_word = {8'h10, event_words};
      2'd1:    header_word = event_number;
      2'd2:    header_word = {event_set, time_high};
      default: header_word = time_low;
    endcase

  assign prod_valid = (state == HEADER) || (state == RECORDS && !queue_empty);
  assign prod_data  = state == HEADER ? header_word : queue[queue_read[DEPTH_LOG2-1:0]];
  assign take_word  = state == RECORDS && !queue_empty && prod_ready;
  assign event_pop  = state == IDLE && event_waiting && !stop;


  assign transfer       = prod_valid && prod_ready;
  assign last_word      = transfer && words_left == 24'd1;
  assign stop           = abort || peer_down;

  // An event with a record cut by a stop of the run is granted and abandoned
  // as a skip record, since part of that record's window was never written.
  // The flag settles in WAIT, where every record of the set is ready.
  always_ff @(posedge clk)
    cut_seen <= (record_cut & record_ready & event_set) != '0;

  assign prod_req_words = event_words;

  always_ff @(posedge clk)
    if (rst) begin
      state           <= IDLE;
      event_number    <= '0;
      event_set       <= '0;
      event_timestamp <= '0;
      unread          <= '0;
      unreleased      <= '0;
      event_words     <= '0;
      words_left      <= '0;
      header_index    <= '0;
      size_valid      <= 1'b0;
      size_words      <= '0;
      abort_pending   <= 1'b0;
      reading         <= 1'b0;
      index_fresh     <= 1'b0;
      read_channel    <= '0;
      read_left       <= '0;
      advance         <= '0;
      releasing       <= '0;
      match_settled   <= 1'b0;
      prod_req        <= 1'b0;
      prod_abort      <= 1'b0;
      drain           <= '0;
      flush_queue     <= 1'b0;
    end else begin
      advance       <= '0;
      releasing     <= '0;
      match_settled <= state == WAIT;
      prod_abort   <= 1'b0;
      flush_queue  <= 1'b0;
      index_fresh <= 1'b1;

      // channel reads in ascending order, released after their last word
      if (issue) begin
        advance[read_channel] <= 1'b1;
        read_left                  <= read_left - 1'b1;
        if (read_left == 12'd1) begin
          reading                    <= 1'b0;
          releasing[read_channel] <= 1'b1;
          unreleased[read_channel]   <= 1'b0;
        end
      end else if (!reading && unread != '0 && lowest_fresh && (state == HEADER || state == RECORDS)) begin
        reading              <= 1'b1;
        read_channel         <= lowest_index;
        read_left            <= lowest_words;
        unread               <= unread & ~lowest_unread;
        index_fresh          <= 1'b0;
      end

      if (transfer)
        words_left <= words_left - 1'b1;

      size_valid <= state == SIZE && unread != '0 && lowest_fresh;
      size_words <= lowest_words;
      if (size_valid)
        event_words <= event_words + 24'(size_words);

      case (state)
        IDLE:
          if (event_waiting && !stop) begin
            state           <= WAIT;
            event_number    <= event_data[95:64];
            event_set       <= event_data[63:48];
            event_timestamp <= event_data[47:0];
            unread          <= event_data[63:48];
            index_fresh     <= 1'b0;
            unreleased      <= event_data[63:48];
            abort_pending   <= 1'b0;
          end

        WAIT:
          if (stop) begin
            state <= IDLE;
          end else if ((record_ready | ~event_set) == '1 && match_settled) begin
            state       <= SIZE;
            event_words <= 24'd4;
          end

        // sizes of the readout set, lowest channel first, added one cycle later
        SIZE:
          if (stop) begin
            state <= IDLE;
          end else if (unread != '0) begin
            if (lowest_fresh) begin
              unread       <= unread & ~lowest_unread;
              index_fresh  <= 1'b0;
            end
          end else if (!size_valid) begin
            unread       <= event_set;
            index_fresh  <= 1'b0;
            state    <= REQUEST;
            prod_req <= 1'b1;
          end

        REQUEST: begin
          words_left   <= event_words;
          header_index <= '0;
          if (stop || cut_seen)
            abort_pending <= 1'b1;
          if (prod_grant) begin
            prod_req <= 1'b0;
            if (stop || abort_pending || cut_seen) begin
              prod_abort <= 1'b1;
              unread     <= '0;
              index_fresh  <= 1'b0;
              drain      <= '1;
              state      <= FLUSH;
            end else begin
              state <= HEADER;
            end
          end else if (prod_refuse) begin
            prod_req <= 1'b0;
            state    <= DROP;
          end
        end

        HEADER, RECORDS:
          if (stop) begin
            prod_abort <= 1'b1;
            unread     <= '0;
            index_fresh  <= 1'b0;
            drain      <= '1;
            state      <= FLUSH;
          end else if (last_word) begin
            state <= IDLE;
          end else if (state == HEADER && prod_ready) begin
            header_index <= header_index + 1'b1;
            if (header_index == 2'd3)
              state <= RECORDS;
          end

        // reads already issued land in the queue and are thrown away
        FLUSH: begin
          reading <= 1'b0;
          drain   <= drain - 4'(drain != '0);
          if (drain == '0) begin
            releasing    <= unreleased;
            unreleased   <= '0;
            flush_queue  <= 1'b1;
            state        <= IDLE;
          end
        end

        DROP: begin
          releasing    <= unreleased;
          unreleased   <= '0;
          unread       <= '0;
          index_fresh  <= 1'b0;
          state        <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // counts
  logic clear_seen;
  logic finished;
  logic refusal;
  logic abandon;
  logic check;

  assign finished = (state == HEADER || state == RECORDS) && !stop && last_word;
  assign refusal  = state == REQUEST && !prod_grant && prod_refuse;
  assign abandon  = prod_abort;
  always_ff @(posedge clk)
    if (rst) check <= 1'b0;
    else     check <= state == SIZE && unread != '0 && lowest_fresh && (record_match & lowest_unread) == '0;

  always_ff @(posedge clk)
    if (rst) begin
      written    <= '0;
      refused    <= '0;
      aborted    <= '0;
      mismatched <= '0;
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear;
      if (clear != clear_seen) begin
        written    <= '0;
        refused    <= '0;
        aborted    <= '0;
        mismatched <= '0;
      end else begin
        if (finished && written != '1)     written    <= written + 1'b1;
        if (refusal && refused != '1)      refused    <= refused + 1'b1;
        if (abandon && aborted != '1)      aborted    <= aborted + 1'b1;
        if (check && mismatched != '1)     mismatched <= mismatched + 1'b1;
      end
    end

endmodule
