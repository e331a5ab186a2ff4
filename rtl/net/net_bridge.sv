module net_bridge
  import net_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  replay_rst,

  input  logic                  request_start,
  input  logic [31:0]           request_ip,
  input  logic [15:0]           request_port,
  input  logic [7:0]            request_flags,
  input  logic [31:0]           request_token,
  input  logic [31:0]           request_sequence,
  input  logic [31:0]           request_crc,
  input  logic                  request_malformed,
  input  logic                  request_too_long,
  input  logic [15:0]           request_operations,
  output logic                  response_valid,
  output logic                  response_abandon,
  output logic [2:0]            response_status,
  output logic [31:0]           response_token,
  output logic                  response_cached,
  output logic [1:0]            response_slot,
  output logic [8:0]            response_words,
  input  logic [10:0]           cache_address,
  output logic [31:0]           cache_data,

  input  logic                  rx_active,
  output logic                  rx_rd_en,
  output logic                  rx_rewind,
  input  logic [31:0]           rx_rd_data,

  output logic                  rb_valid,
  output logic                  rb_write,
  output logic [13:0]           rb_addr,
  output logic [31:0]           rb_wdata,
  input  logic                  rb_ready,
  input  logic [1:0]            rb_status,
  input  logic [31:0]           rb_rdata,

  output logic                  executed,
  output logic                  resent,
  output logic [4:0]            rejected
);

  localparam int ENTRIES = 4;

  typedef enum logic [3:0] {
    IDLE, MATCH, LOOKUP, ENTRY, COMPARE, DECIDE, REWIND, SKIP, FETCH, OPERATION, ACCESS, STATUS, HEADER, FINISH, ANSWER
  } state_t;

  // replay table, cleared only at power-up

  logic        entry_used     [ENTRIES];
  logic [31:0] entry_ip       [ENTRIES];
  logic [15:0] entry_port     [ENTRIES];
  logic [31:0] entry_token    [ENTRIES];
  logic [31:0] entry_open     [ENTRIES];
  logic [31:0] entry_last     [ENTRIES];
  logic [31:0] entry_crc      [ENTRIES];
  logic        entry_cached   [ENTRIES];
  logic [8:0]  entry_words    [ENTRIES];
  logic [1:0]  entry_rank     [ENTRIES];
  logic [31:0] token_counter;
  logic [1:0]  used_index;
  logic [1:0]  used_rank;

  // request in progress

  state_t      state;
  logic        hit;
  logic [1:0]  slot;
  logic [1:0]  victim;
  logic [31:0] distance;
  logic        table_open;
  logic        table_execute;
  logic        table_touch;
  logic        table_open_next;
  logic        table_touch_next;
  logic        open_request;
  logic        reopen;
  logic        malformed;
  logic        too_long;
  logic        token_match;
  logic        same_number;
  logic        older;
  logic        repeat_hit;
  logic [31:0] new_token;
  logic [2:0]  decision;

  logic [4:0]  skip;
  logic        pending;
  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  opcode;
  logic        have_operation;
  logic [15:0] done_operations;
  logic [13:0] length;
  logic [13:0] address;
  logic [8:0]  result;
  logic [8:0]  status_index;
  logic [1:0]  status;

  logic        cache_we;
  logic [8:0]  cache_index;
  logic [31:0] cache_wd;
  logic [31:0] cache [ENTRIES * 512];

  always_ff @(posedge clk)
    if (cache_we)
      cache[{slot, cache_index}] <= cache_wd;

  always_ff @(posedge clk)
    cache_data <= cache[cache_address];

  // lookup

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;

  always_ff @(posedge clk)
    if (state == MATCH)
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] <= entry_used[i] && entry_ip[i] == request_ip && entry_port[i] == request_port;
        free[i]  <= !entry_used[i];
      end

  // an open reuses its own source's entry, else a free one, else the least
  // recently used one (rank 3)
  always_ff @(posedge clk)
    if (state == LOOKUP) begin
      hit    <= match != '0;
      slot   <= '0;
      victim <= '0;
      for (int i = 0; i < ENTRIES; i++)
        if (entry_rank[i] == 2'd3)
          victim <= 2'(i);
      for (int i = ENTRIES - 1; i >= 0; i--)
        if (free[i])
          victim <= 2'(i);
      for (int i = 0; i < ENTRIES; i++)
        if (match[i]) begin
          slot   <= 2'(i);
          victim <= 2'(i);
        end
    end

  // the entry's fields are registered before they are compared
  logic [31:0] slot_last;
  logic [31:0] slot_open;
  logic [31:0] slot_token;
  logic [31:0] slot_crc;
  logic        slot_cached;

  always_ff @(posedge clk)
    if (state == ENTRY) begin
      slot_last   <= entry_last[slot];
      slot_open   <= entry_open[slot];
      slot_token  <= entry_token[slot];
      slot_crc    <= entry_crc[slot];
      slot_cached <= entry_cached[slot];
    end

  assign distance = request_sequence - slot_last;

  // replay table updates

  always_ff @(posedge clk)
    if (replay_rst) begin
      token_counter <= 32'h1;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_used[i]   <= 1'b0;
        entry_cached[i] <= 1'b0;
        entry_rank[i]   <= 2'(i);
      end
    end else begin
      // tokens count from 1 and skip zero, so no token repeats until the
      // counter wraps, and a power-up starts it again
      if (table_open) begin
        token_counter <= token_counter == '1 ? 32'h1 : token_counter + 1'b1;
        entry_used[victim]   <= 1'b1;
        entry_ip[victim]     <= request_ip;
        entry_port[victim]   <= request_port;
        entry_token[victim]  <= new_token;
        entry_open[victim]   <= request_sequence;
        entry_last[victim]   <= request_sequence;
        entry_cached[victim] <= 1'b0;
      end

      // The number is taken when execution starts and the cached response is
      // valid only when it ends. A retry of a request cut short by a reset
      // is then refused as stale and never runs twice.
      if (state == REWIND) begin
        entry_last[slot]   <= request_sequence;
        entry_crc[slot]    <= request_crc;
        entry_cached[slot] <= 1'b0;
      end

      if (table_execute) begin
        entry_cached[slot] <= 1'b1;
        entry_words[slot]  <= result - 9'd4;
      end

      if (table_touch || table_open)
        for (int i = 0; i < ENTRIES; i++)
          if (2'(i) == used_index)
            entry_rank[i] <= 2'd0;
          else if (entry_rank[i] < used_rank)
            entry_rank[i] <= entry_rank[i] + 1'b1;
    end

  // decision, from comparisons registered in COMPARE

  assign open_request = request_flags[0];

  always_ff @(posedge clk)
    if (state == COMPARE) begin
      malformed   <= request_malformed;
      too_long    <= request_too_long;
      reopen      <= hit && slot_open == request_sequence;
      token_match <= request_token == slot_token;
      same_number <= distance == '0;
      older       <= distance[31];
      repeat_hit  <= slot_cached && slot_crc == request_crc;
      new_token   <= token_counter;
    end

  always_comb begin
    if (malformed)
      decision = 3'd1;
    else if (too_long)
      decision = 3'd2;
    else if (open_request)
      decision = 3'd0;
    else if (!hit)
      decision = 3'd3;
    else if (!token_match)
      decision = 3'd4;
    else if (same_number ? !repeat_hit : older)
      decision = 3'd5;
    else
      decision = 3'd0;
  end

  assign table_open_next = state == DECIDE && decision == 3'd0 && open_request && !reopen;
  assign table_execute = state == FINISH;
  assign table_touch_next = state == DECIDE && decision == 3'd0 && !open_request;

  // the table takes an open or a use one cycle after the decision, while
  // slot, victim and the new token still hold
  always_ff @(posedge clk)
    if (state == DECIDE) begin
      used_index <= open_request ? victim : slot;
      used_rank  <= entry_rank[open_request ? victim : slot];
    end

  always_ff @(posedge clk)
    if (rst) begin
      table_open  <= 1'b0;
      table_touch <= 1'b0;
    end else begin
      table_open  <= table_open_next;
      table_touch <= table_touch_next;
    end

  // execution

  assign rx_rewind = state == REWIND;
  assign rx_rd_en  = (state == SKIP && skip != '0) || (state == FETCH && !pending && !word_valid);

  // operation words are registered before they are decoded
  always_ff @(posedge clk) begin
    word_valid <= pending && state == FETCH && !rst;
    word       <= rx_rd_data;
  end

  assign rb_valid = state == ACCESS;
  assign rb_write = opcode == 2'd1;
  assign rb_addr  = address;

  always_comb begin
    cache_we    = 1'b0;
    cache_index = result;
    cache_wd    = rb_rdata;
    case (state)
      ACCESS:
        if (rb_ready && !rb_write) begin
          cache_we    = 1'b1;
          cache_index = result;
        end
      STATUS: begin
        cache_we    = 1'b1;
        cache_index = status_index;
        cache_wd    = {30'h0, status};
      end
      HEADER: begin
        cache_we    = 1'b1;
        cache_index = 9'(skip);
        case (skip[1:0])
          2'd0:    cache_wd = {REQUEST_MAGIC, VERSION, request_flags | 8'h80};
          2'd1:    cache_wd = request_token;
          2'd2:    cache_wd = request_sequence;
          default: cache_wd = {16'h0000, done_operations};
        endcase
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst) begin
      state          <= IDLE;
      pending        <= 1'b0;
      response_valid <= 1'b0;
      executed       <= 1'b0;
      resent         <= 1'b0;
      rejected       <= '0;
    end else begin
      response_valid <= 1'b0;
      executed       <= 1'b0;
      resent         <= 1'b0;
      rejected       <= '0;
      pending        <= rx_rd_en;

      case (state)
        IDLE:
          if (request_start)
            state <= MATCH;

        MATCH:
          state <= LOOKUP;

        LOOKUP:
          state <= ENTRY;

        ENTRY:
          state <= COMPARE;

        COMPARE:
          state <= DECIDE;

        DECIDE: begin
          response_status  <= decision;
          response_token   <= request_token;
          response_cached  <= 1'b0;
          response_slot    <= slot;
          response_words   <= entry_words[slot];
          response_abandon <= 1'b0;
          if (decision != 3'd0) begin
            rejected[decision - 3'd1] <= 1'b1;
            state <= ANSWER;
          end else if (open_request) begin
            response_token <= reopen ? slot_token : new_token;
            state          <= ANSWER;
          end else if (same_number) begin
            response_cached <= 1'b1;
            resent          <= 1'b1;
            state           <= ANSWER;
          end else
            state <= REWIND;
        end

        REWIND: begin
          skip            <= 5'(HEADER_WORDS + 3);
          done_operations <= '0;
          result          <= 9'd4;
          have_operation  <= 1'b0;
          state           <= SKIP;
        end

        SKIP: begin
          if (skip != '0)
            skip <= skip - 1'b1;
          else if (!pending)
            state <= FETCH;
          if (skip == '0 && !pending && done_operations == request_operations)
            state <= HEADER;
        end

        // a write fetches its data word after the operation word
        FETCH:
          if (word_valid) begin
            if (!have_operation) begin
              opcode         <= word[31:30];
              address        <= word[15:2];
              length         <= word[31:30] == 2'd2 ? word[29:16] : 14'd1;
              have_operation <= 1'b1;
              status         <= 2'd0;
              status_index   <= result;
              result         <= result + 1'b1;
              if (word[31:30] != 2'd1)
                state <= ACCESS;
            end else begin
              rb_wdata <= word;
              state    <= ACCESS;
            end
          end

        ACCESS:
          if (rb_ready) begin
            if (status == 2'd0)
              status <= rb_status;
            if (!rb_write)
              result <= result + 1'b1;
            address <= address + 1'b1;
            length  <= length - 1'b1;
            if (length == 14'd1)
              state <= STATUS;
          end

        STATUS: begin
          have_operation  <= 1'b0;
          done_operations <= done_operations + 1'b1;
          skip            <= '0;
          if (done_operations + 1'b1 == request_operations)
            state <= HEADER;
          else
            state <= FETCH;
        end

        HEADER: begin
          skip <= skip + 1'b1;
          if (skip == 5'd3)
            state <= FINISH;
        end

        FINISH: begin
          response_cached <= 1'b1;
          response_words  <= result - 9'd4;
          executed        <= 1'b1;
          state           <= ANSWER;
        end

        ANSWER: begin
          response_valid <= 1'b1;
          state          <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      // losing the receive fifo loses the rest of the operation list
      if (!rx_active && (state == REWIND || state == SKIP || state == FETCH)) begin
        response_abandon <= 1'b1;
        state            <= ANSWER;
      end
    end

endmodule
