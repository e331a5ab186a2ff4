module event_dma #(
  parameter int PRODUCERS = 2,
  parameter int RING_LOG2 = 24,
  parameter int WRITE_FIFO_LOG2 = 9,
  parameter int READ_FIFO_LOG2 = 10,
  parameter int FRAME_WORDS = 364,
  parameter int FLUSH_IDLE = 32,
  parameter int ENDS_LOG2 = 4
) (
  input  logic                       sys_clk,
  input  logic                       sys_rst,

  input  logic [PRODUCERS-1:0]       prod_req,
  input  logic [PRODUCERS-1:0][23:0] prod_req_words,
  output logic [PRODUCERS-1:0]       prod_grant,
  output logic [PRODUCERS-1:0]       prod_refuse,
  input  logic [PRODUCERS-1:0]       prod_valid,
  input  logic [PRODUCERS-1:0][31:0] prod_data,
  output logic [PRODUCERS-1:0]       prod_ready,
  input  logic [PRODUCERS-1:0]       prod_abort,

  output logic                       stream_valid,
  output logic [31:0]                stream_data,
  input  logic                       stream_ready,
  input  logic                       stream_up,

  output logic                       cmd_valid,
  input  logic                       cmd_ready,
  output logic                       cmd_write,
  output logic [23:0]                cmd_addr,
  output logic [7:0]                 cmd_len,
  input  logic                       wr_req,
  output logic [31:0]                wr_data,
  input  logic                       rd_valid,
  input  logic [31:0]                rd_data,
  input  logic                       sdram_init_done,
  input  logic                       refresh_strobe,

  input  logic                       pg_valid,
  input  logic                       pg_write,
  input  logic [8:0]                 pg_addr,
  input  logic [31:0]                pg_wdata,
  output logic                       pg_ready,
  output logic                       pg_error,
  output logic [31:0]                pg_rdata,

  output logic [31:0]                lost_events
);

  localparam int PW = RING_LOG2 + 1;
  localparam int WW = WRITE_FIFO_LOG2 + 1;
  localparam int RW = READ_FIFO_LOG2 + 1;
  localparam int SELECT = PRODUCERS > 1 ? $clog2(PRODUCERS) : 1;
  localparam int IDLE_WIDTH = $clog2(FLUSH_IDLE + 1);
  localparam logic [ENDS_LOG2:0] ENDS = (ENDS_LOG2 + 1)'(2 ** ENDS_LOG2);

  // Ring pointers carry one wrap bit above the word address. In ring order
  // freed <= read <= commit <= done <= issue <= stage <= grant_end <= freed + ring size.
  logic [PW-1:0] freed_pointer;   // next word to return from the SDRAM
  logic [PW-1:0] read_pointer;    // next word to go into a read command
  logic [PW-1:0] commit_pointer;  // end of the last committed record
  logic [PW-1:0] done_pointer;    // next word the controller takes for a write
  logic [PW-1:0] issue_pointer;   // next word to go into a write command
  logic [PW-1:0] stage_pointer;   // next word a producer pushes
  logic [PW-1:0] grant_end;       // end of the open or last grant

  typedef enum logic [1:0] {ARB_IDLE, ARB_DECIDE, ARB_BUSY, ARB_SETTLE} arb_state_t;
  arb_state_t arb_state;
  logic [SELECT-1:0] pick, owner;
  logic [23:0] request_words, grant_words, remaining;
  logic [PW-1:0] free_words;
  logic [RING_LOG2-1:0] grant_start;
  logic granted, room, push, abort, close_record, fits, last_word;
  logic [PRODUCERS-1:0] abort_waiting;

  logic skip_pending, skip_issued, header_phase, header_command;
  logic [PW-1:0] skip_at, skip_end;
  logic [RING_LOG2-1:0] skip_start;
  logic [23:0] skip_words;

  logic [PW-1:0] end_address [2 ** ENDS_LOG2];
  logic [15:0] end_records [2 ** ENDS_LOG2];
  logic [ENDS_LOG2-1:0] end_head, end_tail, end_last;
  logic [ENDS_LOG2:0] end_count;
  logic [15:0] tail_records;
  logic [PW-1:0] head_end, head_distance;
  logic commit, merge, head_reached, commit_hold, committed, record_closed;
  logic [PW-1:0] closed_end;
  logic [15:0] committed_records;

  logic [31:0] write_head;
  logic write_head_valid;
  logic [WW-1:0] write_level;
  logic [RW-1:0] read_level, read_reserved;
  logic stream_pop, stream_drop, pop_reserved;
  logic stream_cut, record_start, record_last, record_ending, stream_taken;
  logic fixed_type, sized_type, head_single, head_double;
  logic [23:0] record_left, head_length;
  logic [IDLE_WIDTH-1:0] idle_count;

  logic [PW-1:0] unissued, unread;
  logic [7:0] write_room, read_room, write_length, read_length;
  logic unissued_any, unread_any, write_full_chunk, read_full_chunk;
  logic flush_due, frame_buffered, header_ready;
  logic write_ready, read_ready, read_fits, last_was_write;
  logic [1:0] cooldown;

  logic [PRODUCERS-1:0] grant_pulse, refuse_pulse;
  logic command_valid, stream_head_valid;
  logic [31:0] records_count, grants_count, refusals_count, skips_count;
  logic [31:0] words_written_count, words_read_count, refreshes_count;
  logic [32:0] records_total;
  logic skip_seen, write_seen, pop_seen, refresh_seen;
  logic [PW-1:0] fill_words, unread_words;
  logic ring_empty;

  // round robin from the producer after the last one picked
  always_comb begin
    pick = owner;
    for (int step = PRODUCERS; step >= 1; step--)
      if (prod_req[(int'(owner) + step) % PRODUCERS])
        pick = SELECT'((int'(owner) + step) % PRODUCERS);
  end

  // Space is freed only by words read out of the SDRAM. The free count lags
  // by a cycle, which only understates it.
  always_ff @(posedge sys_clk)
    if (sys_rst)
      freed_pointer <= '0;
    else if (rd_valid)
      freed_pointer <= freed_pointer + 1'b1;

  always_ff @(posedge sys_clk)
    free_words <= PW'(2 ** RING_LOG2) - (grant_end - freed_pointer);

  assign fits = request_words != 0 && PW'(request_words) <= free_words;

  // one grant at a time
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      arb_state <= ARB_IDLE;
      owner <= SELECT'(PRODUCERS - 1);
      request_words <= '0;
      grant_pulse <= '0;
      refuse_pulse <= '0;
      granted <= 1'b0;
      grant_start <= '0;
      grant_end <= '0;
      grant_words <= '0;
      remaining <= '0;
      last_word <= 1'b0;
    end else begin
      grant_pulse <= '0;
      refuse_pulse <= '0;
      case (arb_state)
        ARB_IDLE:
          if (prod_req != 0 && !skip_pending) begin
            owner <= pick;
            request_words <= prod_req_words[pick];
            arb_state <= ARB_DECIDE;
          end
        ARB_DECIDE:
          // a request withdrawn before its answer gets none
          if (!prod_req[owner])
            arb_state <= ARB_IDLE;
          else if (!fits) begin
            refuse_pulse[owner] <= 1'b1;
            arb_state <= ARB_SETTLE;
          end else begin
            grant_pulse[owner] <= 1'b1;
            granted <= 1'b1;
            grant_start <= grant_end[RING_LOG2-1:0];
            grant_end <= grant_end + PW'(request_words);
            grant_words <= request_words;
            remaining <= request_words;
            arb_state <= ARB_BUSY;
          end
        ARB_BUSY:
          if (close_record) begin
            granted <= 1'b0;
            arb_state <= ARB_SETTLE;
          end
        default:
          arb_state <= ARB_IDLE;
      endcase
      if (push)
        remaining <= remaining - 1'b1;
      if (arb_state == ARB_DECIDE)
        last_word <= request_words == 1;
      else if (push)
        last_word <= remaining == 2;
    end

  // producer data
  always_ff @(posedge sys_clk)
    room <= write_level < WW'(2 ** WRITE_FIFO_LOG2 - 2);

  // The ready is held low in the cycle a reset begins. A word pushed in that
  // cycle is never seen, because every pointer and count resets with it, so
  // the push itself stays off the reset.
  always_comb
    for (int p = 0; p < PRODUCERS; p++)
      prod_ready[p] = granted && owner == SELECT'(p) && room && !sys_rst;

  assign push = granted && prod_valid[owner] && room;

  // An abort never withdraws a pending request. It is held until the answer,
  // and a grant that then arrives is abandoned in its first cycle.
  always_ff @(posedge sys_clk)
    if (sys_rst)
      abort_waiting <= '0;
    else
      for (int p = 0; p < PRODUCERS; p++)
        abort_waiting[p] <= (abort_waiting[p] || prod_abort[p]) && prod_req[p] && !refuse_pulse[p]
          && !(granted && owner == SELECT'(p));

  // a record closes with its last word or with an abort by its owner
  assign abort = granted && (prod_abort[owner] || abort_waiting[owner]) && !(push && last_word);
  assign close_record = (push && last_word) || abort;

  // an aborted span keeps its words, and its first word is rewritten with a skip
  // header once every staged word of the span has been written
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      stage_pointer <= '0;
      skip_pending <= 1'b0;
      skip_at <= '0;
      skip_start <= '0;
      skip_end <= '0;
      skip_words <= '0;
    end else begin
      if (abort) begin
        skip_pending <= 1'b1;
        skip_at <= stage_pointer + PW'(push);
        skip_start <= grant_start;
        skip_end <= grant_end;
        skip_words <= grant_words;
        stage_pointer <= grant_end;
      end else if (push)
        stage_pointer <= stage_pointer + 1'b1;
      if (wr_req && header_phase)
        skip_pending <= 1'b0;
    end

  // Record ends wait here for their commit. When the queue is full the newest
  // entry moves to the new end, which only delays the commit of the records it covers.
  assign head_end = end_address[end_head];
  assign head_distance = done_pointer - head_end;
  assign commit = head_reached && !commit_hold;
  assign merge = end_count == ENDS && !commit;
  assign end_last = end_tail - 1'b1;

  // a closed record joins the queue a cycle later, which only delays its commit
  always_ff @(posedge sys_clk)
    if (sys_rst)
      record_closed <= 1'b0;
    else
      record_closed <= close_record;

  always_ff @(posedge sys_clk)
    if (close_record)
      closed_end <= grant_end;

  always_ff @(posedge sys_clk)
    if (record_closed) begin
      end_address[merge ? end_last : end_tail] <= closed_end;
      end_records[merge ? end_last : end_tail] <= merge ? tail_records + 1'b1 : 16'd1;
    end

  // the head is compared one cycle ahead, so a commit waits a cycle for the next head
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      head_reached <= 1'b0;
      commit_hold <= 1'b0;
      committed <= 1'b0;
    end else begin
      head_reached <= end_count != 0 && !head_distance[PW-1];
      commit_hold <= commit;
      committed <= commit;
    end

  always_ff @(posedge sys_clk)
    if (commit)
      committed_records <= end_records[end_head];

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      end_head <= '0;
      end_tail <= '0;
      end_count <= '0;
      tail_records <= '0;
      commit_pointer <= '0;
    end else begin
      if (record_closed) begin
        tail_records <= merge ? tail_records + 1'b1 : 16'd1;
        if (!merge)
          end_tail <= end_tail + 1'b1;
      end
      if (commit) begin
        commit_pointer <= head_end;
        end_head <= end_head + 1'b1;
      end
      end_count <= end_count + (ENDS_LOG2 + 1)'(record_closed && !merge) - (ENDS_LOG2 + 1)'(commit);
    end

  // write staging
  dma_fifo #(.WIDTH(32), .DEPTH_LOG2(WRITE_FIFO_LOG2)) write_fifo (
    .clk(sys_clk), .rst(sys_rst),
    .push(push), .push_data(prod_data[owner]),
    .pop(wr_req && !header_phase), .head(write_head), .head_valid(write_head_valid),
    .level(write_level)
  );

  assign wr_data = header_phase ? {8'h01, skip_words} : write_head;

  always_ff @(posedge sys_clk)
    if (sys_rst)
      done_pointer <= '0;
    else if (wr_req)
      done_pointer <= header_phase ? skip_end : done_pointer + 1'b1;

  always_ff @(posedge sys_clk)
    if (sys_rst || push)
      idle_count <= '0;
    else if (idle_count != IDLE_WIDTH'(FLUSH_IDLE))
      idle_count <= idle_count + 1'b1;

  // read staging
  dma_fifo #(.WIDTH(32), .DEPTH_LOG2(READ_FIFO_LOG2), .OUTPUT_REGISTER(1)) read_fifo (
    .clk(sys_clk), .rst(sys_rst),
    .push(rd_valid), .push_data(rd_data),
    .pop(stream_taken), .head(stream_data), .head_valid(stream_head_valid),
    .level(read_level)
  );

  assign stream_pop = stream_valid && stream_ready;

  // A pop returns its reserved place a cycle later, which only understates the room.
  always_ff @(posedge sys_clk)
    if (sys_rst) pop_reserved <= 1'b0;
    else         pop_reserved <= stream_taken;

  // record length by type, an unknown type is taken as a one-word record
  assign fixed_type = stream_data[31:24] == 8'h02 || stream_data[31:24] == 8'h20;
  assign sized_type = stream_data[31:24] == 8'h01 || stream_data[31:24] == 8'h10 || stream_data[31:24] == 8'h21;
  assign head_length = fixed_type ? 24'd4 : sized_type && stream_data[23:0] != '0 ? stream_data[23:0] : 24'd1;
  assign head_single = !fixed_type && (!sized_type || stream_data[23:1] == '0);
  assign head_double = sized_type && stream_data[23:0] == 24'd2;

  // The network unit starts a new record after every cut of the stream link, so
  // the rest of a record cut by the link is read out of the ring and dropped.
  // The end of a record is decided from flags, and the word count only loads them.
  assign stream_taken = stream_pop || stream_drop;
  assign record_ending = record_start ? head_single : record_last;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      record_left <= '0;
      record_start <= 1'b1;
      record_last <= 1'b0;
      stream_cut <= 1'b0;
    end else begin
      if (stream_taken) begin
        record_left <= record_start ? head_length - 1'b1 : record_left - 1'b1;
        record_start <= record_ending;
        record_last <= record_start ? head_double : record_left == 24'd2;
      end
      stream_cut <= (stream_cut || !stream_up) && !(stream_taken ? record_ending : record_start);
    end

  // no port takes a transfer in the cycle a reset begins
  assign stream_valid = stream_head_valid && !stream_cut && !sys_rst;
  assign stream_drop = stream_head_valid && stream_cut && !sys_rst;
  assign prod_grant = sys_rst ? '0 : grant_pulse;
  assign prod_refuse = sys_rst ? '0 : refuse_pulse;
  assign cmd_valid = command_valid && !sys_rst;

  // Burst candidates take two register stages from the pointers. A command waits
  // three cycles after the previous one, so it never sees pointers older than that command.
  always_ff @(posedge sys_clk) begin
    unissued <= (skip_pending && !skip_issued ? skip_at : stage_pointer) - issue_pointer;
    write_room <= 8'd128 - {1'b0, issue_pointer[6:0]};
    unread <= commit_pointer - read_pointer;
    read_room <= 8'd128 - {1'b0, read_pointer[6:0]};
    flush_due <= idle_count == IDLE_WIDTH'(FLUSH_IDLE) || skip_pending;
    frame_buffered <= read_level >= RW'(FRAME_WORDS);
    header_ready <= skip_pending && !skip_issued && !header_phase && done_pointer == issue_pointer
      && issue_pointer == skip_at;
  end

  always_ff @(posedge sys_clk) begin
    unissued_any <= unissued != 0;
    unread_any <= unread != 0;
    write_full_chunk <= unissued >= PW'(write_room);
    read_full_chunk <= unread >= PW'(read_room);
    write_length <= unissued >= PW'(write_room) ? write_room : unissued[7:0];
    read_length <= unread >= PW'(read_room) ? read_room : unread[7:0];
    read_fits <= RW'(2 ** READ_FIFO_LOG2) - read_reserved
      >= RW'(unread >= PW'(read_room) ? read_room : unread[7:0]);
  end

  // reads wait for a whole burst of room, and for a whole chunk while a frame is buffered
  assign write_ready = unissued_any && (write_full_chunk || flush_due);
  assign read_ready = unread_any && read_fits && (read_full_chunk || !frame_buffered);

  // commands, producer writes first while the read FIFO holds a frame, else alternating
  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      command_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_len <= '0;
      header_command <= 1'b0;
      header_phase <= 1'b0;
      skip_issued <= 1'b0;
      cooldown <= 2'd3;
      last_was_write <= 1'b0;
      issue_pointer <= '0;
      read_pointer <= '0;
      read_reserved <= '0;
    end else begin
      if (cooldown != 0)
        cooldown <= cooldown - 1'b1;
      if (wr_req && header_phase) begin
        header_phase <= 1'b0;
        skip_issued <= 1'b0;
      end
      read_reserved <= read_reserved - RW'(pop_reserved);
      if (command_valid && cmd_ready) begin
        command_valid <= 1'b0;
        cooldown <= 2'd3;
        if (header_command) begin
          header_phase <= 1'b1;
          issue_pointer <= skip_end;
        end else if (cmd_write)
          issue_pointer <= issue_pointer + PW'(cmd_len);
        else begin
          read_pointer <= read_pointer + PW'(cmd_len);
          read_reserved <= read_reserved + RW'(cmd_len) - RW'(pop_reserved);
        end
      end else if (!command_valid && cooldown == 0) begin
        header_command <= 1'b0;
        if (header_ready) begin
          command_valid <= 1'b1;
          cmd_write <= 1'b1;
          cmd_addr <= 24'(skip_start);
          cmd_len <= 8'd1;
          header_command <= 1'b1;
          skip_issued <= 1'b1;
        end else if (write_ready && (!read_ready || frame_buffered || !last_was_write)) begin
          command_valid <= 1'b1;
          cmd_write <= 1'b1;
          cmd_addr <= 24'(issue_pointer[RING_LOG2-1:0]);
          cmd_len <= write_length;
          last_was_write <= 1'b1;
        end else if (read_ready) begin
          command_valid <= 1'b1;
          cmd_write <= 1'b0;
          cmd_addr <= 24'(read_pointer[RING_LOG2-1:0]);
          cmd_len <= read_length;
          last_was_write <= 1'b0;
        end
      end
    end

  // page 5 counters, each a cycle behind its event
  function automatic logic [31:0] saturate(input logic [31:0] count, input logic event_seen);
    return count + 32'(event_seen && count != 32'hFFFF_FFFF);
  endfunction

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      skip_seen <= 1'b0;
      write_seen <= 1'b0;
      pop_seen <= 1'b0;
      refresh_seen <= 1'b0;
    end else begin
      skip_seen <= abort;
      write_seen <= wr_req;
      pop_seen <= stream_pop;
      refresh_seen <= refresh_strobe;
    end

  always_ff @(posedge sys_clk) begin
    fill_words <= grant_end - freed_pointer;
    unread_words <= commit_pointer - freed_pointer;
    ring_empty <= grant_end == freed_pointer;
  end

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      records_count <= '0;
      grants_count <= '0;
      refusals_count <= '0;
      skips_count <= '0;
      words_written_count <= '0;
      words_read_count <= '0;
      refreshes_count <= '0;
    end else begin
      records_count <= records_total[32] ? 32'hFFFF_FFFF : records_total[31:0];
      grants_count <= saturate(grants_count, grant_pulse != 0);
      refusals_count <= saturate(refusals_count, refuse_pulse != 0);
      skips_count <= saturate(skips_count, skip_seen);
      words_written_count <= words_written_count + 32'(write_seen);
      words_read_count <= words_read_count + 32'(pop_seen);
      refreshes_count <= refreshes_count + 32'(refresh_seen);
    end

  assign records_total = {1'b0, records_count} + 33'(committed ? committed_records : 16'd0);
  assign lost_events = refusals_count;

  dma_registers registers (
    .clk(sys_clk), .rst(sys_rst),
    .pg_valid, .pg_write, .pg_addr, .pg_wdata, .pg_ready, .pg_error, .pg_rdata,
    .fill(32'(fill_words)),
    .unread(32'(unread_words)),
    .records(records_count),
    .grants(grants_count),
    .refusals(refusals_count),
    .skips(skips_count),
    .words_written(words_written_count),
    .words_read(words_read_count),
    .init_done(sdram_init_done),
    .granted(granted),
    .skip_pending(skip_pending),
    .empty(ring_empty),
    .refreshes(refreshes_count)
  );

endmodule
