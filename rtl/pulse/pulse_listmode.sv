module pulse_listmode (
  input  logic               proc_clk,
  input  logic               proc_rst,
  input  logic [15:0]        enable,
  input  logic               merge_clear,
  input  logic [15:0]        event_valid,
  input  logic [15:0][127:0] event_data,
  output logic [15:0]        event_ready,
  output logic [31:0]        merged,
  output logic [31:0]        merge_lost,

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
  output logic [31:0]        count_value
);

  localparam logic [23:0] DUMP_WORDS = 24'd2050;

  // merge, round robin from the channel after the last one taken
  logic [15:0]  grant;
  logic [15:0]  request;
  logic [15:0]  after;
  logic [15:0]  upper;
  logic [15:0]  next_grant;
  logic [15:0]  last;
  logic         take;
  logic [97:0]  taken;
  logic         fifo_full;

  // A grant is formed from the valids of the cycle before. A valid stays up
  // until its ready, so a granted channel still offers its event, and the
  // channel granted in the cycle before is left out because its valid may
  // belong to the event just taken.
  assign request = event_valid & enable & ~grant;
  assign after   = ~((last << 1) - 16'd1);
  assign upper   = request & after;

  always_comb
    if (upper != '0) next_grant = upper & (~upper + 1'b1);
    else             next_grant = request & (~request + 1'b1);

  assign event_ready = grant | ~enable;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      grant <= '0;
      last  <= 16'h8000;
      take  <= 1'b0;
    end else begin
      grant <= next_grant;
      take  <= (grant & event_valid) != '0;
      if (next_grant != '0)
        last <= next_grant;
    end

  // Only the fields that vary pass the merge and the crossing, with the channel
  // taken from the grant and the carry of the timestamp's low bits in bit 32.
  // The producer completes the timestamp and adds the record type and the bits
  // that the format fixes at zero.
  always_ff @(posedge proc_clk) begin
    logic [93:0]  selected;
    logic [3:0]   channel;
    logic [127:0] word;
    selected = '0;
    channel  = '0;
    // each row is copied first, because Icarus Verilog takes no loop variable as the index of a packed row
    for (int c = 0; c < 16; c++) begin
      word     = event_data[c];
      selected = selected | ({word[115:113], word[111:38], word[31:16], word[32]} & {94{grant[c]}});
      channel  = channel | (4'(c) & {4{grant[c]}});
    end
    taken <= {channel, selected};
  end

  // merge counts
  logic clear_seen;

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
      end else if (take && !fifo_full && merged != '1) begin
        merged <= merged + 1'b1;
      end else if (take && fifo_full && merge_lost != '1) begin
        merge_lost <= merge_lost + 1'b1;
      end
    end

  // events cross to sys_clk in block RAM, 1,024 deep
  logic         event_empty;
  logic         event_pop;
  logic [97:0]  event_head;

  async_fifo_ebr #(.W(98), .DEPTH_LOG2(10)) events (
    .wr_clk   (proc_clk),
    .wr_rst   (proc_rst),
    .wr_en    (take),
    .wr_data  (taken),
    .wr_full  (fifo_full),
    .wr_level (),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_rst),
    .rd_en    (event_pop),
    .rd_data  (event_head),
    .rd_empty (event_empty),
    .rd_level ()
  );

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
  // eight reads are still on their way when it falls, so it falls at 12 words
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
  logic [127:0] event_word;
  logic         event_carry;
  logic [47:0]  event_stamp;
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

  assign stop      = abort || peer_down;
  assign dump_start_now = state == IDLE && !stop && dump_request != '0 && start_ready;
  assign event_pop      = state == IDLE && !stop && !dump_start_now && !event_empty;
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
        prod_valid = 1'b1;
        case (word_index)
          2'd0:    prod_data = {event_word[127:112], event_stamp[47:32]};
          2'd1:    prod_data = event_stamp[31:0];
          2'd2:    prod_data = event_word[63:32];
          default: prod_data = event_word[31:0];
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

  // The timestamp is completed in the cycles that wait for the grant: the
  // carry of its low bits adds 16, and the lag of 26 samples is taken off.
  always_ff @(posedge sys_clk)
    event_stamp <= event_word[111:64] + (event_carry ? 48'hffff_ffff_fff6 : 48'hffff_ffff_ffe6);

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state          <= IDLE;
      event_word     <= '0;
      event_carry    <= 1'b0;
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
          end else if (event_pop) begin
            event_word     <= {8'h20, event_head[97:91], 1'b0, event_head[90:17], 6'd0, event_head[16:1], 16'd0};
            event_carry    <= event_head[0];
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
