module net_control
  import net_pkg::*;
#(
  parameter int GUARD_CYCLES = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [47:0]           mac_address,
  input  logic [31:0]           ip_address,
  input  logic [15:0]           register_port,

  input  logic                  rx_active,
  input  logic                  rx_available,
  output logic                  rx_rd_en,
  input  logic [FIFO_WIDTH-1:0] rx_rd_data,
  output logic                  rx_mark,
  output logic                  rx_rewind,
  output logic                  rx_release,

  input  logic                  tx_active,
  output logic                  tx_en,
  output logic                  tx_start,
  output logic [FIFO_WIDTH-1:0] tx_data,
  output logic                  tx_commit,
  output logic                  tx_discard,
  input  logic                  tx_consumed,

  output logic                  request_start,
  output logic [31:0]           request_ip,
  output logic [15:0]           request_port,
  output logic [7:0]            request_flags,
  output logic [31:0]           request_token,
  output logic [31:0]           request_sequence,
  output logic [31:0]           request_crc,
  output logic                  request_malformed,
  output logic                  request_too_long,
  output logic [15:0]           request_operations,
  input  logic                  response_valid,
  input  logic                  response_abandon,
  input  logic [2:0]            response_status,
  input  logic [31:0]           response_token,
  input  logic                  response_cached,
  input  logic [1:0]            response_slot,
  input  logic [8:0]            response_words,
  output logic [10:0]           cache_address,
  input  logic [31:0]           cache_data,

  output logic                  frame_received,
  output logic                  frame_dropped,
  output logic                  response_sent
);

  typedef enum logic [3:0] {
    IDLE, PARSE, SUMS, CLASSIFY, DECIDE, BRIDGE, PREPARE, CHECKSUM, HEADER, COPY, BODY, COMMIT, SENT, GUARD, DROP
  } state_t;

  typedef enum logic [1:0] {ARP, ICMP, UDP} kind_t;

  state_t      state;
  kind_t       kind;
  logic        pending;
  logic [8:0]  index;

  // parse results
  logic        to_us;
  logic        unicast;
  logic        broadcast;
  logic [47:0] peer_mac;
  logic [15:0] ethertype;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic        arp_ok;
  logic [7:0]  version_length;
  logic [15:0] total_length;
  logic        fragment;
  logic [7:0]  protocol;
  logic [19:0] header_sum;
  logic        ip_to_us;
  logic [15:0] destination_port;
  logic [15:0] icmp_type_code;
  logic [15:0] icmp_checksum;
  logic [24:0] payload_high;
  logic [24:0] payload_low;
  logic [25:0] payload_sum;
  logic        complete;
  logic        too_big;
  logic [8:0]  payload_words;
  logic        udp_short;
  logic [8:0]  payload_index;
  logic        operation_valid;
  logic [31:0] operation_word;
  logic [8:0]  operation_position;
  logic [31:0] crc;
  logic        expect_data;
  logic        malformed;
  logic        too_long;
  logic [15:0] results;
  logic [15:0] operations;
  logic [8:0]  last_index;
  logic [1:0]  last_bytes;

  // reply
  logic [15:0] ident;
  logic [15:0] reply_length;
  logic [15:0] reply_checksum;
  logic [8:0]  body_words;
  logic        body_pending;
  logic [8:0]  body_index;
  logic [8:0]  written_index;
  logic        body_valid;
  logic        body_last;
  logic [31:0] body_word;
  logic [8:0]  fetch;

  logic        fetched;
  logic        data_valid;
  logic [31:0] data;
  logic        data_last;
  logic [15:0] icmp_reply;
  logic [16:0] icmp_step;
  logic [31:0] header_word;
  logic [31:0] response_word;
  logic [19:0] reply_sum;
  logic [15:0] reply_term;
  logic [2:0]  sum_step;

  // received words are registered once, as the block RAM output is slow
  always_ff @(posedge clk) begin
    data_valid <= pending && !rst;
    data       <= rx_rd_data[31:0];
    data_last  <= rx_rd_data[34];
  end

  // receive pass

  // bytes of the ip packet in the current word, past its end they count as zero
  logic [31:0] masked;
  logic [31:0] summand;
  logic        summand_valid;
  logic        sums_done;

  always_comb begin
    masked = data;
    if (index > last_index)
      masked = '0;
    else if (index == last_index) begin
      if (last_bytes < 2'd3) masked[7:0]   = 8'h00;
      if (last_bytes < 2'd2) masked[15:8]  = 8'h00;
      if (last_bytes < 2'd1) masked[23:16] = 8'h00;
    end
  end

  always_comb begin
    rx_rd_en = 1'b0;
    if (state == IDLE)
      rx_rd_en = rx_available;
    else if (state == PARSE)
      rx_rd_en = !fetched;
    else if (state == COPY)
      rx_rd_en = fetch <= last_index;
  end

  // The parse fetches one word past the frame end, which can be a stale last
  // word of an older frame. Only the first end seen marks the frame.
  assign rx_mark    = state == PARSE && pending && rx_rd_data[34] && !fetched;
  assign rx_rewind  = state == PREPARE && kind == ICMP;
  assign rx_release = (state == DROP) || (state == COMMIT);

  always_ff @(posedge clk)
    if (rst)
      pending <= 1'b0;
    else
      pending <= rx_rd_en && rx_active;

  // request fields leave from the parse registers
  assign request_ip        = peer_ip;
  assign request_port      = peer_port;
  assign request_crc       = crc;
  assign request_malformed = malformed || payload_index < 9'd3 || expect_data
                             || udp_short || (request_flags[0] && operations != '0);
  assign request_too_long  = too_long;
  assign request_operations = operations;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      arp_ok        <= 1'b1;
      header_sum    <= '0;
      payload_high  <= '0;
      payload_low   <= '0;
      payload_index <= '0;
      expect_data   <= 1'b0;
      malformed     <= 1'b0;
      too_long      <= 1'b0;
      results       <= '0;
      operations    <= '0;
      udp_short     <= 1'b0;
      complete      <= 1'b0;
      request_flags <= '0;
      request_token <= '0;
      request_sequence <= '0;
    end

    // the last word is the trailer with the crc of the udp payload
    if (state == PARSE && data_valid && data_last)
      crc <= data;

    summand       <= masked;
    summand_valid <= state == PARSE && data_valid && !data_last && index >= 9'd9;
    if (summand_valid) begin
      payload_high <= payload_high + 25'(summand[31:16]);
      payload_low  <= payload_low + 25'(summand[15:0]);
    end

    if (state == PARSE && data_valid && !data_last) begin
      case (index)
        9'd0: begin
          unicast   <= data[15:0] == mac_address[47:32];
          broadcast <= data[15:0] == 16'hFFFF;
        end
        9'd1: begin
          unicast   <= unicast && data == mac_address[31:0];
          broadcast <= broadcast && data == 32'hFFFFFFFF;
        end
        9'd2: peer_mac[47:16] <= data;
        9'd3: begin
          peer_mac[15:0] <= data[31:16];
          ethertype      <= data[15:0];
        end
        9'd4: begin
          version_length <= data[31:24];
          total_length   <= data[15:0];
          too_big        <= data[15:0] > 16'd1500;
          // the ip packet ends in word (total_length + 15) / 4 of the padded frame
          last_index     <= 9'((17'(data[15:0]) + 17'd15) >> 2);
          last_bytes     <= 2'(data[15:0] - 16'd1);
          arp_ok         <= data == 32'h00010800;
        end
        9'd5: begin
          fragment <= data[13:0] != '0;
          arp_ok   <= arp_ok && data == 32'h06040001;
        end
        9'd6: protocol <= data[23:16];
        9'd7: peer_ip <= data;
        9'd8: begin
          ip_to_us <= data == ip_address;
        end
        9'd9: begin
          peer_port        <= data[31:16];
          destination_port <= data[15:0];
          icmp_type_code   <= data[31:16];
          icmp_checksum    <= data[15:0];
        end
        9'd10: begin
          payload_words <= 9'((data[31:16] - 16'd8) >> 2);
          udp_short     <= data[31:16] < 16'd8 || data[31:16] > total_length - 16'd20
                           || data[17:16] != 2'b00;
        end
        default: ;
      endcase

      // arp fields sit where the ip header would be
      if (index == 9'd6 && ethertype == ETHERTYPE_ARP)
        peer_mac[47:16] <= data;
      if (index == 9'd7 && ethertype == ETHERTYPE_ARP) begin
        peer_mac[15:0]  <= data[31:16];
        peer_ip[31:16]  <= data[15:0];
      end
      if (index == 9'd8 && ethertype == ETHERTYPE_ARP)
        peer_ip[15:0] <= data[31:16];
      if (index == 9'd10 && ethertype == ETHERTYPE_ARP)
        ip_to_us <= data == ip_address;

      if (index >= 9'd4 && index <= 9'd8)
        header_sum <= header_sum + 20'(data[31:16]) + 20'(data[15:0]);


      if (index == last_index)
        complete <= 1'b1;

      // register request
      if (index >= 9'd11 && payload_index < payload_words)
        payload_index <= payload_index + 1'b1;
    end

    // request words are scanned one cycle after the parse
    operation_valid    <= state == PARSE && data_valid && !data_last && index >= 9'd11
                          && payload_index < payload_words;
    operation_word     <= data;
    operation_position <= payload_index;

    if (operation_valid)
      case (operation_position)
        9'd0: begin
          request_flags <= operation_word[7:0];
          if (operation_word[31:8] != {REQUEST_MAGIC, VERSION})
            malformed <= 1'b1;
        end
        9'd1: request_token <= operation_word;
        9'd2: request_sequence <= operation_word;
        default:
          if (expect_data)
            expect_data <= 1'b0;
          else begin
            operations <= operations + 1'b1;
            if (operation_word[1:0] != 2'b00 || operation_word[31:30] == 2'd3
                || (operation_word[31:30] == 2'd2 && operation_word[29:16] == '0))
              malformed <= 1'b1;
            if (operation_word[31:30] == 2'd1)
              expect_data <= 1'b1;
            if (!too_long)
              case (operation_word[31:30])
                2'd0:    results <= results + 16'd2;
                2'd1:    results <= results + 16'd1;
                default: results <= results + 16'd1 + 16'(operation_word[29:16]);
              endcase
          end
      endcase

    if (state != IDLE && results > 16'(PAYLOAD_WORDS))
      too_long <= 1'b1;

  end

  // classification

  logic ip_ok;
  logic icmp_ok;
  logic udp_ok;
  logic arp_request;
  logic header_good;
  logic payload_good;
  logic icmp_echo;
  logic udp_request;
  logic arp_ask;

  always_ff @(posedge clk) begin
    header_good  <= fold(26'(header_sum)) == 16'hFFFF;
    payload_sum  <= 26'(payload_high) + 26'(payload_low);
    payload_good <= fold(payload_sum) == 16'hFFFF;
  end

  assign to_us = unicast || broadcast;

  assign ip_ok = to_us && ethertype == ETHERTYPE_IPV4 && version_length == 8'h45
                 && header_good && !fragment && ip_to_us && complete && !too_big
                 && total_length >= 16'd28;

  // the icmp sum is checked one cycle later, in DECIDE
  always_ff @(posedge clk)
    if (state == CLASSIFY) begin
      icmp_echo   <= ip_ok && protocol == PROTOCOL_ICMP && icmp_type_code == 16'h0800;
      udp_request <= ip_ok && protocol == PROTOCOL_UDP && destination_port == register_port;
      arp_ask     <= to_us && ethertype == ETHERTYPE_ARP && arp_ok && ip_to_us && index >= 9'd11;
    end

  assign icmp_ok     = icmp_echo && payload_good;
  assign udp_ok      = udp_request;
  assign arp_request = arp_ask;

  // reply header

  assign icmp_step = {1'b0, ~icmp_checksum} + 17'h0F7FF;

  // the header checksum adds one term per cycle
  always_comb
    case (sum_step)
      3'd0:    reply_term = 16'h4500 + 16'h4000 + 16'h4000;
      3'd1:    reply_term = {8'h00, kind == ICMP ? PROTOCOL_ICMP : PROTOCOL_UDP};
      3'd2:    reply_term = reply_length;
      3'd3:    reply_term = ident;
      3'd4:    reply_term = ip_address[31:16];
      3'd5:    reply_term = ip_address[15:0];
      3'd6:    reply_term = peer_ip[31:16];
      default: reply_term = peer_ip[15:0];
    endcase

  always_comb begin
    if (kind == ARP)
      case (index[3:0])
        4'd0:    header_word = {16'h0000, peer_mac[47:32]};
        4'd1:    header_word = peer_mac[31:0];
        4'd2:    header_word = mac_address[47:16];
        4'd3:    header_word = {mac_address[15:0], ETHERTYPE_ARP};
        4'd4:    header_word = 32'h00010800;
        4'd5:    header_word = 32'h06040002;
        4'd6:    header_word = mac_address[47:16];
        4'd7:    header_word = {mac_address[15:0], ip_address[31:16]};
        4'd8:    header_word = {ip_address[15:0], peer_mac[47:32]};
        4'd9:    header_word = peer_mac[31:0];
        default: header_word = peer_ip;
      endcase
    else
      case (index[3:0])
        4'd0:    header_word = {16'h0000, peer_mac[47:32]};
        4'd1:    header_word = peer_mac[31:0];
        4'd2:    header_word = mac_address[47:16];
        4'd3:    header_word = {mac_address[15:0], ETHERTYPE_IPV4};
        4'd4:    header_word = {16'h4500, reply_length};
        4'd5:    header_word = {ident, 16'h4000};
        4'd6:    header_word = {8'd64, kind == ICMP ? PROTOCOL_ICMP : PROTOCOL_UDP, reply_checksum};
        4'd7:    header_word = ip_address;
        4'd8:    header_word = peer_ip;
        4'd9:    header_word = kind == ICMP ? {16'h0000, icmp_reply} : {register_port, peer_port};
        default: header_word = {reply_length - 16'd20, 16'h0000};
      endcase
  end

  logic [31:0] status_word;
  assign status_word = {13'h0000, response_status, response_status == 3'd0 ? operations : 16'h0000};

  always_comb
    case (written_index[1:0])
      2'd0:    response_word = {REQUEST_MAGIC, VERSION, request_flags | 8'h80};
      2'd1:    response_word = response_token;
      2'd2:    response_word = request_sequence;
      default: response_word = status_word;
    endcase

  assign cache_address = {response_slot, body_index};

  always_comb begin
    tx_en     = 1'b0;
    tx_start  = index == '0;
    tx_data   = {1'b0, 2'd3, header_word};
    tx_commit = state == COMMIT;
    tx_discard = state == COPY && !rx_active;
    case (state)
      HEADER: begin
        tx_en   = 1'b1;
        tx_data = {kind == ARP && index == 9'd10, 2'd3, header_word};
      end
      COPY: begin
        tx_en = data_valid;
        if (index > 9'd9)
          tx_data = {index == last_index, index == last_index ? last_bytes : 2'd3, data};
      end
      BODY: begin
        tx_en   = body_valid;
        tx_data = {body_last, 2'd3, body_word};
      end
      default: ;
    endcase
  end

  // sequencing

  always_ff @(posedge clk)
    if (rst) begin
      state          <= IDLE;
      kind           <= ARP;
      ident          <= '0;
      request_start  <= 1'b0;
      frame_received <= 1'b0;
      frame_dropped  <= 1'b0;
      response_sent  <= 1'b0;
      body_pending   <= 1'b0;
    end else begin
      request_start  <= 1'b0;
      frame_received <= 1'b0;
      frame_dropped  <= 1'b0;
      response_sent  <= 1'b0;

      if (state != PREPARE) begin
        sum_step  <= '0;
        reply_sum <= '0;
      end

      case (state)
        IDLE: begin
          index     <= '0;
          fetched   <= 1'b0;
          sums_done <= 1'b0;
          if (rx_available && rx_active)
            state <= PARSE;
        end

        PARSE: begin
          if (rx_mark)
            fetched <= 1'b1;
          if (data_valid && !data_last)
            index <= index + 1'b1;
          if (data_valid && data_last) begin
            frame_received <= 1'b1;
            state          <= SUMS;
          end
        end

        // the masked words are summed one cycle after the parse
        SUMS: begin
          sums_done <= 1'b1;
          if (sums_done)
            state <= CLASSIFY;
        end

        CLASSIFY:
          state <= DECIDE;

        DECIDE: begin
          index        <= '0;
          if (arp_request) begin
            kind  <= ARP;
            state <= HEADER;
          end else if (icmp_ok) begin
            kind         <= ICMP;
            reply_length <= total_length;
            state        <= PREPARE;
          end else if (udp_ok) begin
            kind          <= UDP;
            request_start <= 1'b1;
            state         <= BRIDGE;
          end else begin
            frame_dropped <= 1'b1;
            state         <= DROP;
          end
        end

        BRIDGE:
          if (response_valid && response_abandon)
            state <= IDLE;
          else if (response_valid) begin
            body_words   <= response_cached ? response_words + 9'd4 : 9'd4;
            reply_length <= 16'd44 + {5'h00, response_cached ? response_words : 9'd0, 2'b00};
            state        <= PREPARE;
          end

        PREPARE: begin
          sum_step  <= sum_step + 1'b1;
          reply_sum <= reply_sum + 20'(reply_term);
          if (sum_step == 3'd7)
            state <= CHECKSUM;
        end

        CHECKSUM: begin
          reply_checksum <= ~fold(26'(reply_sum));
          icmp_reply     <= ~(icmp_step[15:0] + {15'h0000, icmp_step[16]});
          index          <= '0;
          fetch          <= '0;
          if (kind == ICMP)
            state <= COPY;
          else
            state <= HEADER;
        end

        HEADER: begin
          index <= index + 1'b1;
          if (kind == ARP && index == 9'd10)
            state <= COMMIT;
          if (kind == UDP && index == 9'd10) begin
            body_index   <= '0;
            body_pending <= 1'b0;
            body_valid   <= 1'b0;
            state        <= BODY;
          end
        end

        COPY: begin
          if (rx_rd_en)
            fetch <= fetch + 1'b1;
          if (data_valid) begin
            index <= index + 1'b1;
            if (index == last_index)
              state <= COMMIT;
          end
        end

        BODY: begin
          // cache words are registered once on their way to the fifo
          body_pending  <= body_index != body_words;
          written_index <= body_index;
          if (body_index != body_words)
            body_index <= body_index + 1'b1;
          body_valid <= body_pending;
          body_last  <= written_index == body_words - 9'd1;
          body_word  <= response_cached ? cache_data : response_word;
          if (body_valid && body_last)
            state <= COMMIT;
        end

        COMMIT: begin
          ident <= ident + 1'b1;
          state <= SENT;
        end

        SENT: begin
          index <= '0;
          if (tx_consumed || !tx_active) begin
            response_sent <= kind == UDP;
            if (kind == UDP)
              state <= GUARD;
            else
              state <= IDLE;
          end
        end

        // A reset or reboot that the request asked for starts within these
        // cycles after response_sent, before another request can run.
        GUARD: begin
          index <= index + 1'b1;
          if (index == 9'(GUARD_CYCLES - 1))
            state <= IDLE;
        end

        DROP:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase

      if (!rx_active && (state == PARSE || state == SUMS || state == CLASSIFY || state == DECIDE || state == COPY || state == DROP))
        state <= IDLE;
    end

endmodule
